# INPUTS
# One corner and one mode a session, from the hand-off's LEF, Liberty and
# mode SDC alone.
foreach name {HANDOFF CORNER MODE LIB_FILES TECH_LEF CELL_LEF PLATFORM_DIR OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "abstract_accept: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set block leman_vps
set abstract $::env(HANDOFF)/$block.lef
set model $::env(HANDOFF)/${block}_$corner.lib
set constraints $::env(HANDOFF)/${block}_$mode.sdc
foreach file [concat $::env(LIB_FILES) $::env(TECH_LEF) $::env(CELL_LEF) $abstract $model $constraints] {
  if {![file readable $file]} {
    error "abstract_accept: can't read $file"
  }
}
file mkdir $out
set failures {}
set report {}
proc fail {text} {
  lappend ::failures $text
}
proc note {text} {
  lappend ::report $text
  puts "abstract_accept: $text"
}

# KIT AND VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $abstract
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_liberty $model
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $block]
if {$master eq "NULL"} {
  error "abstract_accept: $abstract has no macro $block"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# PINS OF THE ABSTRACT
# Every signal pin must sit on an edge, on a signal layer of the chip (M2 to
# M7) whose direction leaves that edge, at least one wire wide, and clear of
# the obstructions on its layer by one spacing across its track. Supplies
# are on M9.
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set signal_layers {M2 M3 M4 M5 M6 M7}
set pins {}
set supplies {}
set pin_faults 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    fail "pin $name has no shape"
    continue
  }
  if {$kind in {POWER GROUND}} {
    dict set supplies $name $kind
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        fail "supply $name has a shape on [lindex $shape 0], not M9"
        incr pin_faults
      }
    }
    continue
  }
  set edges {}
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    set edge ""
    if {$x0 == 0} {
      set edge west
    } elseif {$x1 == $width} {
      set edge east
    } elseif {$y0 == 0} {
      set edge south
    } elseif {$y1 == $height} {
      set edge north
    }
    set problems {}
    if {$edge eq ""} {
      lappend problems "off every edge"
    }
    if {$layer_name ni $signal_layers} {
      lappend problems "on $layer_name, no signal layer of the chip"
    }
    set direction [$layer getDirection]
    if {($edge in {west east} && $direction ne "HORIZONTAL") || ($edge in {north south} && $direction ne "VERTICAL")} {
      lappend problems "on $direction $layer_name at the $edge edge"
    }
    set across [expr {$direction eq "HORIZONTAL" ? $y1 - $y0 : $x1 - $x0}]
    if {$across < [$layer getWidth]} {
      lappend problems "[expr {double($across) / $dbu}] um wide"
    }
    set spacing [$layer getSpacing]
    if {$direction eq "HORIZONTAL"} {
      set clear [list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
    } else {
      set clear [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
    }
    if {[dict exists $obstructions $layer_name]} {
      foreach box [dict get $obstructions $layer_name] {
        if {[lindex $box 0] < [lindex $clear 2] && [lindex $box 2] > [lindex $clear 0] &&
            [lindex $box 1] < [lindex $clear 3] && [lindex $box 3] > [lindex $clear 1]} {
          lappend problems "under an obstruction on $layer_name"
          break
        }
      }
    }
    if {[llength $problems]} {
      fail "pin $name: [join $problems {, }]"
      incr pin_faults
    }
    lappend edges $edge
  }
  dict set pins $name [list [$mterm getIoType] [lsort -unique $edges] $shapes]
}
foreach kind {POWER GROUND} {
  if {$kind ni [dict values $supplies]} {
    fail "no $kind pin"
  }
}
note "[dict size $pins] signal pins, [dict size $supplies] supply pins, $pin_faults with a fault"

# LIBERTY AGAINST LEF
# The same ports in both views, with the same directions.
set lib_ports {}
foreach port [get_lib_pins -quiet */$block/*] {
  set lib_name [get_full_name $port]
  if {[$port is_bus]} {
    continue
  }
  dict set lib_ports [lindex [split $lib_name /] end] [get_property $port direction]
}
if {![dict size $lib_ports]} {
  error "abstract_accept: $model has no cell $block"
}
foreach name [dict keys $pins] {
  set direction [string tolower [lindex [dict get $pins $name] 0]]
  if {![dict exists $lib_ports $name]} {
    fail "pin $name is in the LEF only"
  } elseif {[dict get $lib_ports $name] ne $direction} {
    fail "pin $name is [dict get $lib_ports $name] in the Liberty and $direction in the LEF"
  }
}
foreach name [dict keys $lib_ports] {
  if {![dict exists $pins $name]} {
    fail "pin $name is in the Liberty only"
  }
}

# TRIAL NETLIST
# Four blocks, one for each polarization product. The chip's clock enters on the west side. A toggle flop divides it, and
# two matched trunks, one repeater pair a block, carry clk and s_axil_aclk
# to a leaf pair at each block's west edge. Four BUFx2 on the clk side stand
# for the flop's clock-to-output. Every other block pin goes to a chip port
# of its own, where the neighbour's budget is applied.
set copies 4
set clock_pins {clk s_axil_aclk}
set buses {}
foreach name [dict keys $pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
proc chip_port {copy name} {
  return "b${copy}_[string map {[ _ ] {}} $name]"
}
set verilog [list "module trial_chip (clk"]
set declarations {"  input clk;"}
set body {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections {}
  dict for {base bits} $buses {
    if {$base in $clock_pins} {
      continue
    }
    if {![llength $bits]} {
      set names [list $base]
    } else {
      set names [lmap bit [lsort -integer -decreasing $bits] {format "%s\[%d\]" $base $bit}]
    }
    set nets {}
    foreach name $names {
      set port [chip_port $copy $name]
      lappend verilog ", $port"
      lappend declarations "  [string tolower [lindex [dict get $pins $name] 0]] $port;"
      lappend nets $port
    }
    lappend connections ".$base\({[join $nets {, }]}\)"
  }
  lappend connections ".clk(clk_leaf_$copy)" ".s_axil_aclk(axil_leaf_$copy)"
  lappend body "  $block u_block_$copy ([join $connections {, }]);"
  set previous [expr {$copy == 0 ? "clk_trunk_start" : "clk_trunk_[expr {$copy - 1}]"}]
  lappend body "  BUFx12f_ASAP7_75t_R u_clk_repeater_$copy (.A($previous), .Y(clk_trunk_$copy));"
  lappend body "  BUFx8_ASAP7_75t_R u_clk_leaf_$copy (.A(clk_trunk_$copy), .Y(clk_leaf_$copy));"
  set previous [expr {$copy == 0 ? "axil_trunk_start" : "axil_trunk_[expr {$copy - 1}]"}]
  lappend body "  BUFx12f_ASAP7_75t_R u_axil_repeater_$copy (.A($previous), .Y(axil_trunk_$copy));"
  lappend body "  BUFx8_ASAP7_75t_R u_axil_leaf_$copy (.A(axil_trunk_$copy), .Y(axil_leaf_$copy));"
}
lappend body "  BUFx16f_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));"
lappend body "  DFFHQNx1_ASAP7_75t_R u_divider (.CLK(clk_root), .D(divided), .QN(divided));"
lappend body "  BUFx12f_ASAP7_75t_R u_axil_root (.A(divided), .Y(axil_trunk_start));"
set matched clk_root
for {set stage 0} {$stage < 4} {incr stage} {
  lappend body "  BUFx2_ASAP7_75t_R u_clk_match_$stage (.A($matched), .Y(clk_match_$stage));"
  set matched clk_match_$stage
}
lappend body "  BUFx12f_ASAP7_75t_R u_clk_trunk_root (.A($matched), .Y(clk_trunk_start));"
set text "[join $verilog {}]);\n[join $declarations \n]\n[join $body \n]\nendmodule\n"
set channel [open $out/trial_chip.v w]
puts -nonewline $channel $text
close $channel
read_verilog $out/trial_chip.v
link_design trial_chip

# TRIAL FLOORPLAN (um)
# Blocks in one row, 20 um apart for the west pins and the clock leaves, with
# 40 um strips to the north and south for the neighbours' wiring.
set gap 20
set strip 40
set block_width [expr {double($width) / $dbu}]
set block_height [expr {double($height) / $dbu}]
set die_width [expr {$copies * $block_width + ($copies + 1) * $gap}]
set die_height [expr {$block_height + 2 * $strip}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set chip [[$db getChip] getBlock]
proc at {value} {
  return [expr {round($value * $::dbu)}]
}
proc place {name x y} {
  set instance [$::chip findInst $name]
  $instance setLocation [at $x] [at $y]
  $instance setPlacementStatus PLACED
}
# Origins on a multiple of 0.192 um keep the pins on the chip's M4 to M7
# tracks.
proc on_track {value} {
  return [expr {round($value / 0.192) * 0.192}]
}
set origins {}
for {set copy 0} {$copy < $copies} {incr copy} {
  set x [on_track [expr {$gap + $copy * ($block_width + $gap)}]]
  set y [on_track $strip]
  set instance [$chip findInst u_block_$copy]
  $instance setOrigin [at $x] [at $y]
  $instance setPlacementStatus FIRM
  dict set origins $copy [list $x $y]
}

# clock cells beside each block's clock pins, trunks in the west gaps
set clock_y [expr {$strip + 83.3}]
foreach {name x y} [list u_clk_root 2 $clock_y u_divider 4 [expr {$clock_y + 2}] u_axil_root 8 [expr {$clock_y + 2}] \
    u_clk_match_0 4 $clock_y u_clk_match_1 5 $clock_y u_clk_match_2 6 $clock_y u_clk_match_3 7 $clock_y \
    u_clk_trunk_root 8 $clock_y] {
  place $name $x $y
}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] in $clock_pins} {
    set box [$mterm getBBox]
    dict set clock_pin_y [$mterm getName] [expr {double([$box yMin]) / $dbu}]
  }
}
for {set copy 0} {$copy < $copies} {incr copy} {
  lassign [dict get $origins $copy] x y
  place u_clk_repeater_$copy [expr {$x - 12}] [expr {$y + [dict get $clock_pin_y clk]}]
  place u_axil_repeater_$copy [expr {$x - 12}] [expr {$y + [dict get $clock_pin_y s_axil_aclk]}]
  place u_clk_leaf_$copy [expr {$x - 8}] [expr {$y + [dict get $clock_pin_y clk]}]
  place u_axil_leaf_$copy [expr {$x - 8}] [expr {$y + [dict get $clock_pin_y s_axil_aclk]}]
}

# chip ports on the die's edge. No wire is estimated anywhere, since the
# neighbours' wires belong to their budgets and the two trunks match.
proc put_port {name layer x0 y0 x1 y1} {
  set bterm [$::chip findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
put_port clk M4 0 [at $clock_y] [at 0.024] [at [expr {$clock_y + 0.024}]]
set escape 1.0
set blocked 0
for {set copy 0} {$copy < $copies} {incr copy} {
  lassign [dict get $origins $copy] origin_x origin_y
  dict for {name pin} $pins {
    if {$name in $clock_pins} {
      continue
    }
    lassign [lindex $pin 2 0] layer x0 y0 x1 y1
    set x0 [expr {$x0 + [at $origin_x]}]
    set x1 [expr {$x1 + [at $origin_x]}]
    set y0 [expr {$y0 + [at $origin_y]}]
    set y1 [expr {$y1 + [at $origin_y]}]
    switch [lindex $pin 1 0] {
      north {put_port [chip_port $copy $name] $layer $x0 [expr {[at $die_height] - ($y1 - $y0)}] $x1 [at $die_height]}
      south {put_port [chip_port $copy $name] $layer $x0 0 $x1 [expr {$y1 - $y0}]}
      default {put_port [chip_port $copy $name] M5 [expr {$x0 - [at 10]}] 0 [expr {$x0 - [at 10] + [at 0.024]}] [at 0.288]}
    }

    # The pin's track, carried 1 um out of the block, must lie in the die and
    # in no other block.
    switch [lindex $pin 1 0] {
      west {set way [list [expr {$x0 - [at $escape]}] $y0 $x0 $y1]}
      east {set way [list $x1 $y0 [expr {$x1 + [at $escape]}] $y1]}
      south {set way [list $x0 [expr {$y0 - [at $escape]}] $x1 $y0]}
      north {set way [list $x0 $y1 $x1 [expr {$y1 + [at $escape]}]]}
      default {continue}
    }
    set free [expr {[lindex $way 0] >= 0 && [lindex $way 1] >= 0 && [lindex $way 2] <= [at $die_width] && [lindex $way 3] <= [at $die_height]}]
    dict for {other where} $origins {
      lassign $where other_x other_y
      if {[lindex $way 0] < [at [expr {$other_x + $block_width}]] && [lindex $way 2] > [at $other_x] &&
          [lindex $way 1] < [at [expr {$other_y + $block_height}]] && [lindex $way 3] > [at $other_y]} {
        set free 0
      }
    }
    if {!$free} {
      fail "u_block_$copy/$name can't leave its edge in the trial floorplan"
      incr blocked
    }
  }
}
note "trial: $copies blocks in a row, die [format %.1f $die_width] x [format %.1f $die_height] um, $blocked pins blocked"

# PIN ACCESS
# The detailed router's own pin access on the abstract, M2 to M7. It stops
# at the first pin where it finds no access point.
if {$mode eq "func" && $corner eq "ss"} {
  set_routing_layers -signal M2-M7
  if {[catch {pin_access} message]} {
    fail "pin access: $message"
  } else {
    note "pin access: every signal pin of the four blocks has an access point"
  }
}

# CHIP-SIDE BUDGET
# Each neighbour gets the port budgets of the block's own constraints in this
# mode, counted from its own clock edge, with the same uncertainty. Its clock
# is not fixed: the trial finds the window of arrivals after the block's
# clock pin in which all its ports pass. The chip's cells and wires carry 5%
# derates and the block's arcs none, since its sign-off derates the paths
# inside.
set channel [open $constraints]
set sdc [read $channel]
close $channel
set budgets {}
set periods {}
set cases {}
set uncertainty {}
foreach line [split $sdc "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp {^set_clock_uncertainty -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] (-setup |-hold )?(\S+)$} $line -> from to side value]} {
    foreach side [expr {$side eq "" ? {setup hold} : [string trim [string range $side 1 end]]}] {
      dict set uncertainty $from,$to $side $value
    }
  } elseif {[regexp {^set_clock_uncertainty -(?:rise|fall)_from \[get_clocks \{(\S+)\}\] -(?:rise|fall)_to \[get_clocks \{(\S+)\}\]\s+-(setup|hold) (\S+)$} $line -> from to side value]} {
    dict set uncertainty $from,$to $side $value
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction value clock side ports]} {
    foreach port $ports {
      dict set budgets $port clock $clock
      dict set budgets $port $side $value
    }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
    dict set cases $port $value
  }
}
foreach clock {clk axil_clk} {
  if {![dict exists $periods $clock] || ![dict exists $uncertainty $clock setup] || ![dict exists $uncertainty $clock hold]} {
    error "abstract_accept: $constraints lacks the period or uncertainty of $clock"
  }
}
if {![dict size $budgets]} {
  error "abstract_accept: $constraints sets no port budget"
}

# The pin-to-pin allowance between clk and s_axil_aclk is what the block adds
# to the hold uncertainty between the two clocks. write_sdc gives setup and
# hold between the clocks in lines of their own once they differ.
if {![dict exists $uncertainty clk,axil_clk hold]} {
  error "abstract_accept: $constraints has no hold uncertainty between clk and axil_clk"
}
set skew_allowance [expr {[dict get $uncertainty clk,axil_clk hold] - [dict get $uncertainty clk hold]}]

# CLOCKS
# In shift both pins get the 5 ns clock; the trial keeps the divider's path
# and times it undivided.
set period [dict get $periods clk]
set ratio [expr {round([dict get $periods axil_clk] / $period)}]
create_clock -name clk -period $period [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by $ratio [get_pins u_divider/QN]
set_propagated_clock [all_clocks]
foreach clock {clk axil_clk} {
  set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $clock]
  set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $clock]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$block]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$block]

# arrivals at each block's clock pins
sta::worst_slack_cmd max
set block_clock {clk clk axil_clk s_axil_aclk}
set arrival {}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach {clock pin} $block_clock {
    set pin_object [get_pins u_block_$copy/$pin]
    dict set arrival $copy $clock [list [get_property $pin_object arrival_min_rise] [get_property $pin_object arrival_max_rise]]
  }
  lassign [dict get $arrival $copy clk] clk_early clk_late
  lassign [dict get $arrival $copy axil_clk] axil_early axil_late
  set skew [expr {max(abs($clk_early - $axil_early), abs($clk_late - $axil_late))}]
  note [format "u_block_%d: clk pin at %.1f to %.1f ps, s_axil_aclk pin at %.1f to %.1f ps, %.1f ps apart" \
    $copy $clk_early $clk_late $axil_early $axil_late $skew]
  if {$skew > $skew_allowance} {
    fail [format "u_block_%d: clk and s_axil_aclk %.1f ps apart at the pins, more than %.0f" $copy $skew $skew_allowance]
  }
}

# A port delay counts from the clock's edge plus whatever the timer adds for a
# generated clock; that offset is read back from one port.
set offsets {}
foreach clock {clk axil_clk} {
  set probe ""
  dict for {port budget} $budgets {
    if {[dict get $budget clock] eq $clock && $port ni $clock_pins && [dict exists $pins $port] &&
        [lindex [dict get $pins $port] 0] eq "INPUT"} {
      set probe $port
      break
    }
  }
  if {$probe eq ""} {
    error "abstract_accept: no input port on $clock"
  }
  set chip_probe [get_ports [chip_port 0 $probe]]
  set_input_delay 0 -clock $clock $chip_probe
  set probe_pin [sta::get_port_pin_error port $chip_probe]
  dict set offsets $clock [list [get_property $probe_pin arrival_min_rise] [get_property $probe_pin arrival_max_rise]]
  unset_input_delay -clock $clock $chip_probe
}

# NEIGHBOURS
# A neighbour's clock shares the block pin's clock path and arrives d after
# it; the delays below put d at 0. Ports that carry data only in shift are
# left out of func.
set timed {}
for {set copy 0} {$copy < $copies} {incr copy} {
  dict for {port budget} $budgets {
    if {$port in $clock_pins || ![dict exists $pins $port]} {
      continue
    }
    set chip [get_ports [chip_port $copy $port]]
    if {[dict exists $cases $port]} {
      set_case_analysis [dict get $cases $port] $chip
      continue
    }
    if {$mode eq "func" && [regexp {^scan_(in|out)} $port]} {
      continue
    }
    set clock [dict get $budget clock]
    lassign [dict get $arrival $copy $clock] early late
    lassign [dict get $offsets $clock] offset_early offset_late
    set high [dict get $budget max]
    set low [dict get $budget min]
    if {[lindex [dict get $pins $port] 0] eq "INPUT"} {
      set_input_delay -clock $clock -max [expr {$early + $high - $offset_late}] $chip
      set_input_delay -clock $clock -min [expr {$late + $low - $offset_early}] $chip
    } else {
      set_output_delay -clock $clock -max [expr {$offset_early - $late + $high}] $chip
      set_output_delay -clock $clock -min [expr {$offset_late - $early + $low}] $chip
    }
    dict lappend timed $copy,$clock,[lindex [dict get $pins $port] 1 0] $port
  }
}

# WINDOWS
# Moving the neighbours' clock later by d takes d from input setup and output
# hold and adds it to input hold and output setup, so every block and clock
# has a window [low, high] of d in which all its ports pass.
proc slack_of {port side} {
  set worst 1e30
  foreach edge {rise fall} {
    set value [get_property $port slack_${side}_$edge]
    if {$value ne "INF" && abs($value) < 1e20} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}
sta::worst_slack_cmd max
set lines {}
set closed 0
dict for {key ports} $timed {
  lassign [split $key ,] copy clock edge
  set low {-1e30 none}
  set high {1e30 none}
  foreach port $ports {
    set chip [get_ports [chip_port $copy $port]]
    set setup [slack_of $chip max]
    set hold [slack_of $chip min]
    if {$setup > 1e20 && $hold > 1e20} {
      continue
    }
    if {[lindex [dict get $pins $port] 0] eq "INPUT"} {
      set bounds [list high $setup "$port setup" low [expr {-$hold}] "$port hold"]
    } else {
      set bounds [list low [expr {-$setup}] "$port setup" high $hold "$port hold"]
    }
    foreach {bound value label} $bounds {
      if {abs($value) > 1e20} {
        continue
      }
      if {$bound eq "low" && $value > [lindex $low 0]} {
        set low [list $value $label]
      } elseif {$bound eq "high" && $value < [lindex $high 0]} {
        set high [list $value $label]
      }
    }
  }
  set width [expr {[lindex $high 0] - [lindex $low 0]}]
  lappend lines [format "%-9s %-8s %-6s %8.1f %8.1f %8.1f  %s / %s" u_block_$copy $clock $edge [lindex $low 0] \
    [lindex $high 0] $width [lindex $low 1] [lindex $high 1]]
  if {$width < 0} {
    fail [format "u_block_%d %s %s: no neighbour clock meets every port, window %.1f to %.1f ps (%s, %s)" \
      $copy $clock $edge [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
    incr closed
  }
}

# REPORT
set channel [open $out/trial_${corner}_$mode.txt w]
puts $channel "# $corner $mode: window of the neighbours' clock edge after the block's clock pin (ps)"
puts $channel [format "%-9s %-8s %-6s %8s %8s %8s  %s" block clock edge low high width "bound by (low / high)"]
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel [join $report "\n"]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
foreach line $lines {
  puts "abstract_accept: $line"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $corner $mode: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL $corner $mode: [expr {[llength $failures] - 20}] more"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "abstract_accept: $corner $mode $verdict, [llength $failures] faults, $closed windows closed"
if {[llength $failures]} {
  exit 1
}
