# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and join the
# register tree after it is built (post_cts.tcl).
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend ::detached_clock_pins [list $pin $net]
    $pin disconnect
  }
}
puts "sram_clock_detach: [llength $::detached_clock_pins] SRAM clock pins detached"
