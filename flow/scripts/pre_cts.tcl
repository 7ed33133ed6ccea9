# SRAM AND TILE CLOCK PINS
# The tree builder would put the SRAMs and tiles on a macro tree of their own
# and then delay the whole register tree to balance it against the tiles'
# insertion delay, which took it to 870 ps. Their clock pins leave the net
# here. The SRAMs join the register tree after it is built (post_cts.tcl), and
# the tiles get branches of their own (clock_balance.tcl).
set ::detached_clock_pins {}
set ::detached_tile_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master] && $master ne "vps_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {$master eq "vps_tile"} {
    lappend ::detached_tile_pins [list $pin $net]
  } else {
    lappend ::detached_clock_pins [list $pin $net]
  }
  $pin disconnect
}
puts "pre_cts: [llength $::detached_clock_pins] SRAM and [llength $::detached_tile_pins] tile clock pins detached"

# LEGALIZING THE TREE
source [file join [file dirname [info script]] legalize_reach.tcl]
