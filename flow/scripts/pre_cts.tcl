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

# REGISTERS IN THE WEST CHANNELS
# Registers that the flow fixes or the placer puts in the channels between
# tiles 0 and 3 (link_anchor.tcl's link stages, and configuration registers
# beside them) lie 70 to 210 um from the centre's tree across the tiles,
# where a clock net has only M6 and M7. In top-r11 and top-r12 the tree
# reached the link stages between tiles 1 and 2 through one net of 94 fF
# whose route on the global route's estimate had 727 ps of slew and 242 ps
# of wire at FF: they were clocked at 1,074 ps against the tree's mean of
# 743 ps, and hold at their inputs stood at -232 ps through 480 passes of
# repair. With those 82 given a chain (6b92bb0), 45 u_regs registers in the
# same channel were still on the tree, at up to 843 ps against 664 ps for the
# strip registers that feed them (top-r12, hold -127.6 ps before repair).
# The clock pins of every register on the clk net in these channels leave
# the net here, grouped by channel, and clock_balance.tcl grows a chain for
# each group, to the tree's mean arrival.
#
# THE CONTROL STRIP
# The strip's registers, west of tile 0 beside the clk port, leave the net
# too (group 0). Left on it, they stretched the sinks' extent from the
# centre (x 280 to 480 um) to the die's west edge: the tree builder put its
# root at x 219 and both first-level buffers at x 287, the centre's west
# edge, so that the east half of the centre hung on branches 150 um longer
# than the west half's. On top-r17's tree (placement estimate, SS) the
# register tree's arrivals rose from 759 ps at x 300 to 810 at x 440 and
# spread from 720 to 851 ps, and 3,681 endpoints took 6,375 hold buffers.
# The strip's registers get leaves and a chain of their own like the
# channels', named strip_clock as before.
source [file join [file dirname [info script]] top_plan.tcl]
set pre_cts_plan [top_plan]
set pre_cts_units [[ord::get_db_tech] getDbUnitsPerMicron]
set pre_cts_east [expr {([dict get $pre_cts_plan tile_3] + [dict get $pre_cts_plan tile_width]) * $pre_cts_units}]
set pre_cts_clk [[[ord::get_db_block] findBTerm clk] getNet]
set ::detached_channel_pins [dict create]
set pre_cts_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > $pre_cts_east} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] ne $pre_cts_clk} {
    continue
  }
  # the control strip (group 0) lies west of tile 0, channel 1 east of tile 0,
  # channel 2 east of tile 1, channel 3 east of tile 2
  set channel 0
  foreach index {0 1 2} {
    if {$x > [dict get $pre_cts_plan tile_$index] * $pre_cts_units} {
      set channel [expr {$index + 1}]
    }
  }
  dict lappend ::detached_channel_pins $channel $pin
  $pin disconnect
  incr pre_cts_count
}
foreach channel [lsort [dict keys $::detached_channel_pins]] {
  set where [expr {$channel == 0 ? "the control strip" : "channel $channel"}]
  puts "pre_cts: [llength [dict get $::detached_channel_pins $channel]] register clock pins in $where detached"
}
puts "pre_cts: $pre_cts_count register clock pins in the strip and the west channels detached"
