# CLOCK BRANCHES AFTER THE TREE
# The tree builder gives the tiles, the control strip's registers and the
# west channels' registers no clock (pre_cts.tcl took their pins off), and
# builds the axil_clk tree with two levels only. Each of these is fed by a
# chain of buffers instead, laid along the line from
# its source and grown until it arrives on time: a tile's clock pin ahead of
# the registers' mean arrival by the tile's own insertion delay, so that its
# registers see the same arrival, and the strip and the axil_clk registers at
# the mean. The register tree itself is delayed by a chain from the root until
# the farthest tile can be reached on time. The strip's and the west
# channels' chains then start on the register tree, and the tiles' delay
# chains on the tree's own delay chain where they can, so that the trunk they
# share moves with the registers' clock; axil_clk's clock is a replica of the
# strip's path (RF-5).
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set ::chain_wire_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::chain_root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::chain_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::chain_step [expr {120 * $units}]
set strip_reach [expr {60 * $units}]
# Stages beyond the distance to the loads stand at the source. Lightly loaded
# there, a BUFx4 stage is 24 ps at SS and 14 ps at FF, while the register
# tree, with its wires and loaded buffers, keeps about 73% of its SS delay at
# FF. The strip's 27-stage chain, balanced at SS, arrived 142 ps before the
# registers at FF (release run of 29098a4). These stages now drive a wire
# each: they stand by turns near the south and the north edge of the core,
# on the source's x, so that each drives about 115 um of wire.
set core [$block getCoreArea]
set ::chain_meander [list [expr {[$core yMin] + 16 * $units}] [expr {[$core yMax] - 16 * $units}]]
set ::chain_x_range [list [expr {[$core xMin] + 3 * $units}] [expr {[$core xMax] - 3 * $units}]]

proc ::clock_balance_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ::clock_balance_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      return -1e9
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc ::clock_balance_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A buffer at the pin drives every branch, the tree builder's root included,
# since the tree builder's first buffer may stand 150 um away.
proc ::clock_balance_root {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$port getNet]
  set root [odb::dbNet_create $block ${name}_root]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  set inst [odb::dbInst_create $block $::chain_root_master ${name}_root_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $root
  return [list $root $x $y]
}

# Buffers left without loads go, with their input nets (clock_prune.tcl).
source [file join [file dirname [info script]] clock_prune.tcl]
proc ::clock_balance_prune {nets} {
  ::clock_prune $nets clock_balance
}

# Every chain is a dict: name, source (dbNet), source_xy, loads (dbITerms),
# groups (one list of STA pins a load, whose mean arrival is measured) and
# target (ps). All chains grow together, so that each round needs one
# parasitics estimate. A stage is placed a step further from the loads than
# the one before it, up to the source, and the first round adds as many as it
# takes to span the distance. A chain stops within half a stage of
# its target, and each load then moves back along the chain to the stage
# nearest its own target.
proc ::clock_balance_chains {chains} {
  set block [ord::get_db_block]
  set built {}
  foreach chain $chains {
    set name [dict get $chain name]
    set net [odb::dbNet_create $block ${name}_net_0]
    $net setSigType CLOCK
    set old_nets {}
    foreach load [dict get $chain loads] {
      set old [$load getNet]
      if {$old ne "NULL" && [lsearch -exact $old_nets $old] < 0} {
        lappend old_nets $old
      }
      $load disconnect
      $load connect $net
    }
    ::clock_balance_prune $old_nets
    dict set chain taps [list $net]
    dict set chain load_xy [::clock_balance_centre [dict get $chain loads]]
    lappend built $chain
  }
  # A chain marked tap_tree takes its source from the register tree (see
  # ::clock_balance_tap), chosen once every chain's loads have left their
  # old nets, so that no tap is a net that the pruning removed.
  set chains $built
  set built {}
  set tapped 0
  foreach chain $chains {
    if {[dict exists $chain tap_tree] && [dict get $chain tap_tree]} {
      if {!$tapped} {
        estimate_parasitics -placement
        set tapped 1
      }
      set chain [::clock_balance_tap $chain]
    }
    lassign [dict get $chain load_xy] load_x load_y
    lassign [dict get $chain source_xy] source_x source_y
    set distance [expr {hypot($source_x - $load_x, $source_y - $load_y)}]
    # A tapped chain's first round measures its stages from the tap's arrival
    # (with the delay below its loads, if given), as a chain on the root does
    # from its second round.
    set downstream [expr {[dict exists $chain downstream] ? [dict get $chain downstream] : 0.0}]
    dict set chain previous [expr {[dict exists $chain source_arrival] ? [dict get $chain source_arrival] + $downstream : ""}]
    dict set chain stage_delay 0
    dict set chain add [expr {[dict exists $chain first_add] ? [dict get $chain first_add] : 1 + int(ceil($distance / $::chain_step))}]
    dict set chain active 1
    lappend built $chain
  }
  set chains $built

  while {1} {
    set active 0
    set grown {}
    foreach chain $chains {
      if {[dict get $chain active]} {
        incr active
        for {set count 0} {$count < [dict get $chain add]} {incr count} {
          set chain [::clock_balance_stage $chain]
        }
      }
      lappend grown $chain
    }
    set chains $grown
    if {!$active} {
      break
    }
    estimate_parasitics -placement
    set measured {}
    foreach chain $chains {
      if {[dict get $chain active]} {
        set chain [::clock_balance_measure $chain]
      }
      lappend measured $chain
    }
    set chains $measured
  }

  # TAPS
  estimate_parasitics -placement
  foreach chain $chains {
    set taps [dict get $chain taps]
    set stage_delay [dict get $chain stage_delay]
    if {$stage_delay > 0} {
      foreach load [dict get $chain loads] group [dict get $chain groups] {
        set back [expr {int(round(([::clock_balance_mean $group] - [dict get $chain target]) / $stage_delay))}]
        set back [expr {min([llength $taps] - 1, max(0, $back))}]
        if {$back} {
          $load disconnect
          $load connect [lindex $taps $back]
        }
      }
      ::clock_balance_prune [list [lindex $taps 0]]
    }
  }
  estimate_parasitics -placement
  foreach chain $chains {
    foreach load [dict get $chain loads] group [dict get $chain groups] {
      puts [format "clock_balance: %s %s/%s at %.1f ps against %.1f" [dict get $chain name] \
        [[$load getInst] getName] [[$load getMTerm] getName] [::clock_balance_mean $group] [dict get $chain target]]
    }
    puts [format "clock_balance: %s %d stages of %.1f ps" [dict get $chain name] \
      [llength [dict get $chain taps]] [dict get $chain stage_delay]]
  }
}

proc ::clock_balance_stages {name} {
  set count 0
  while {[[ord::get_db_block] findInst ${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}

# TAPS ON THE REGISTER TREE (design review RF-5)
# A chain grown from the clk root shares nothing with the register tree: in
# top-r15 the strip's 13 stages and channel 2's 13, balanced on the placement
# estimate, read 950 and 870 ps on the extracted wires against the tree's
# 786 (783 and 812 against 771 on the estimate), and each route moved them
# again. A chain marked tap_tree starts instead on the latest net of the
# register tree from which it can still reach its loads on time: a net driven
# by one of the tree builder's buffers (clkbuf*), on clk, with no clock gate
# above it, whose arrival leaves room for a stage every chain_step of the
# Manhattan distance to the loads, one more, and a margin. The tree's shared
# part (the root, the register tree's delay chain and the tree's upper
# levels) then moves with the registers' own clock, and only the chain's
# stages are the branch's own. With no such net the chain stays on the root.
# A tile's delay chain, whose loads are the first stage of the tile's branch,
# may also start on a stage of the register tree's delay chain (tree_clock),
# and counts the branch's delay below its loads (downstream) in the reach.
set ::chain_tap_stage 60.0
set ::chain_tap_margin 30.0
proc ::clock_balance_port {inst} {
  set input [$inst findITerm A]
  for {set step 0} {$step < 200 && $input ne "NULL"} {incr step} {
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
    }
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
  }
  return ""
}
proc ::clock_balance_tap {chain} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [dict get $chain load_xy] load_x load_y
  set target [dict get $chain target]
  set downstream [expr {[dict exists $chain downstream] ? [dict get $chain downstream] : 0.0}]
  set best ""
  foreach inst [$block getInsts] {
    if {!([string match clkbuf* [$inst getName]] || [regexp {^tree_clock_[0-9]+$} [$inst getName]])
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [::clock_balance_port $inst] ne "clk"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    lassign [::clock_balance_centre [list $output]] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set need [expr {$downstream + (1 + ceil(double($distance) / $::chain_step)) * $::chain_tap_stage + $::chain_tap_margin}]
    if {$target - $arrival >= $need && ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $inst $arrival $x $y $distance]
    }
  }
  if {$best eq ""} {
    puts [format "clock_balance: %s has no tap on the register tree within reach of %.1f ps, stays on the root" \
      [dict get $chain name] $target]
    return $chain
  }
  lassign $best inst arrival x y distance
  puts [format "clock_balance: %s taps %s at %.1f ps, %.1f um from its loads, for %.1f ps" [dict get $chain name] \
    [$inst getName] $arrival [expr {double($distance) / $units}] $target]
  dict set chain source [[$inst findITerm Y] getNet]
  dict set chain source_xy [list $x $y]
  dict set chain source_arrival $arrival
  return $chain
}

# One more stage at the source end of CHAIN.
proc ::clock_balance_stage {chain} {
  set block [ord::get_db_block]
  set name [dict get $chain name]
  set taps [dict get $chain taps]
  set stages [llength $taps]
  if {[dict exists $chain first]} {
    # The chain's input moves one stage back.
    set tap [odb::dbNet_create $block ${name}_net_$stages]
    $tap setSigType CLOCK
    set first [dict get $chain first]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $tap
    lappend taps $tap
    dict set chain taps $taps
  }
  lassign [dict get $chain load_xy] load_x load_y
  lassign [dict get $chain source_xy] source_x source_y
  set distance [expr {hypot($source_x - $load_x, $source_y - $load_y)}]
  set reach [expr {([llength $taps] - 1) * $::chain_step}]
  set fraction [expr {$distance > 0 ? min(1.0, $reach / $distance) : 1.0}]
  # Stages that span the distance drive a wire. The rest stand at the
  # source's x, by turns near the two edges, and drive a wire too.
  set index [expr {[llength $taps] - 1}]
  set inst [odb::dbInst_create $block $::chain_wire_master ${name}_$index]
  if {$reach < $distance} {
    $inst setLocation [expr {int($load_x + ($source_x - $load_x) * $fraction)}] \
      [expr {int($load_y + ($source_y - $load_y) * $fraction)}]
  } else {
    lassign $::chain_x_range x_min x_max
    $inst setLocation [expr {int(min(max($source_x, $x_min), $x_max))}] [lindex $::chain_meander [expr {$index % 2}]]
  }
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [dict get $chain source]
  [$inst findITerm Y] connect [lindex $taps end]
  dict set chain first $inst
  return $chain
}

# The earliest group's mean sets whether CHAIN needs more stages, and how many
# the next round adds.
proc ::clock_balance_measure {chain} {
  set earliest ""
  foreach group [dict get $chain groups] {
    set mean [::clock_balance_mean $group]
    if {$earliest eq "" || $mean < $earliest} {
      set earliest $mean
    }
  }
  set previous [dict get $chain previous]
  set added [dict get $chain add]
  if {$previous ne "" && $previous > 0} {
    dict set chain stage_delay [expr {($earliest - $previous) / $added}]
  }
  set stage_delay [dict get $chain stage_delay]
  set target [dict get $chain target]
  set stages [llength [dict get $chain taps]]
  if {$earliest >= $target || $stages >= 80 || ($stage_delay > 0 && $target - $earliest < $stage_delay / 2)} {
    dict set chain active 0
  } elseif {$stage_delay > 0} {
    dict set chain add [expr {max(1, int(($target - $earliest) / $stage_delay - 0.5))}]
  }
  dict set chain previous $earliest
  return $chain
}

# TILE INSERTION DELAY
# The slow view's max_clock_tree_path on the tile's clk pin.
set tile_insertion ""
foreach library [concat $::env(ADDITIONAL_LIBS)] {
  if {[string match *vps_tile_ss* [file tail $library]]} {
    set file [open $library]
    set text [read $file]
    close $file
    regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion
  }
}
if {$tile_insertion eq "" && [llength $::detached_tile_pins]} {
  error "clock_balance: no max_clock_tree_path in the tile's slow view"
}

# TARGETS
estimate_parasitics -placement
set strip_groups [dict create]
set other_pins {}
set clk_port [$block findBTerm clk]
set pin_x [[[lindex [$clk_port getBPins] 0] getBBox] xMin]
foreach pin [::clock_balance_flops clk] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set leaf [expr {[llength $driver] ? [$block findInst [get_full_name [get_cells -of_objects $driver]]] : "NULL"}]
  if {$leaf ne "NULL" && [string match clkbuf* [$leaf getName]] && abs([lindex [$leaf getLocation] 0] - $pin_x) < $strip_reach} {
    dict lappend strip_groups $leaf $pin
  } else {
    lappend other_pins $pin
  }
}
lassign [::clock_balance_root clk] clk_net clk_x clk_y
set tree_loads {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
estimate_parasitics -placement
set target [::clock_balance_mean $other_pins]
puts [format "clock_balance: registers at %.1f ps, tile insertion %s ps" $target $tile_insertion]

# TILES
# The shortest branch to each tile first. The farthest tile sets how late the
# registers must be.
set chains {}
foreach detached $::detached_tile_pins {
  set pin [lindex $detached 0]
  set tile [[$pin getInst] getName]
  lappend chains [dict create name ${tile}_clock source $clk_net source_xy [list $clk_x $clk_y] \
    loads [list $pin] groups [list [get_pins $tile/clk]] target 0]
}
::clock_balance_chains $chains
set latest $target
foreach detached $::detached_tile_pins {
  set tile [[[lindex $detached 0] getInst] getName]
  set latest [expr {max($latest, [get_property [get_pins $tile/clk] arrival_max_rise] + $tile_insertion)}]
}

# REGISTER TREE
# Delayed first and alone, so that the chains below can tap it.
if {$latest > $target + 10} {
  puts [format "clock_balance: the register tree is delayed to %.1f ps" $latest]
  ::clock_balance_chains [list [dict create name tree_clock source $clk_net source_xy [list $clk_x $clk_y] \
    loads $tree_loads groups [lrepeat [llength $tree_loads] $other_pins] target $latest]]
  estimate_parasitics -placement
  set target [::clock_balance_mean $other_pins]
  puts [format "clock_balance: the register tree's registers at %.1f ps" $target]
}
set chains {}

# CONTROL STRIP
set strip_pins [concat {*}[dict values $strip_groups]]
set strip_mean [::clock_balance_mean $strip_pins]
puts [format "clock_balance: %d strip leaves, %d registers at %.1f ps" [dict size $strip_groups] [llength $strip_pins] $strip_mean]
if {[dict size $strip_groups] && abs($strip_mean - $target) > 15} {
  set loads {}
  foreach leaf [dict keys $strip_groups] {
    lappend loads [$leaf findITerm A]
  }
  lappend chains [dict create name strip_clock source $clk_net source_xy [list $clk_x $clk_y] \
    loads $loads groups [dict values $strip_groups] target $target tap_tree 1]
}

# REGISTERS IN THE WEST CHANNELS
# The registers in the channels between tiles 0 and 3, whose clock pins
# pre_cts.tcl detached, get a chain for each channel from the root, grown to
# the register tree's mean like the strip's (see pre_cts.tcl for why).
if {[info exists ::detached_channel_pins] && [dict size $::detached_channel_pins]} {
  set channel_of [dict create]
  dict for {channel iterms} $::detached_channel_pins {
    foreach iterm $iterms {
      dict set channel_of [$iterm getId] $channel
    }
  }
  set channel_loads [dict create]
  set channel_groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $channel_of [$iterm getId]]} {
      set channel [dict get $channel_of [$iterm getId]]
      dict lappend channel_loads $channel $iterm
      dict lappend channel_groups $channel [list $pin]
    }
  }
  dict for {channel iterms} $::detached_channel_pins {
    if {![dict exists $channel_loads $channel] || [llength [dict get $channel_loads $channel]] != [llength $iterms]} {
      error "clock_balance: not every detached register clock pin of channel $channel was found"
    }
    # Leaves of up to 16 registers, north to south, each on a buffer at its
    # registers' centre; the chain drives the leaves. One chain stage driving
    # all 127 registers of the channel between tiles 1 and 2 put them 80 ps
    # after the tree's mean (scratch run of top-r12's placement).
    # group 0 is the control strip (pre_cts.tcl)
    set group [expr {$channel == 0 ? "strip" : "channel_${channel}"}]
    set pins [dict get $channel_loads $channel]
    set stas [dict get $channel_groups $channel]
    set order [lsort -integer -indices [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]]
    set leaf_loads {}
    set leaf_groups {}
    for {set first 0} {$first < [llength $order]} {incr first 16} {
      set members [lrange $order $first [expr {$first + 15}]]
      set cluster [lmap index $members {lindex $pins $index}]
      lassign [::clock_balance_centre $cluster] leaf_x leaf_y
      set count [llength $leaf_loads]
      set leaf [odb::dbInst_create $block $::chain_leaf_master ${group}_leaf_$count]
      $leaf setLocation $leaf_x $leaf_y
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${group}_leaf_net_$count]
      $leaf_net setSigType CLOCK
      [$leaf findITerm Y] connect $leaf_net
      foreach pin $cluster {
        $pin connect $leaf_net
      }
      lappend leaf_loads [$leaf findITerm A]
      lappend leaf_groups [concat {*}[lmap index $members {lindex $stas $index}]]
    }
    puts "clock_balance: [llength $iterms] registers in [expr {$channel == 0 ? "the control strip" : "channel $channel"}] get a chain of their own, on [llength $leaf_loads] leaves"
    lappend chains [dict create name ${group}_clock source $clk_net source_xy [list $clk_x $clk_y] \
      loads $leaf_loads groups $leaf_groups target $target tap_tree 1]
  }
}

::clock_balance_chains $chains

# AXI4-LITE CLOCK
# The axil_clk registers exchange the register-access handshake with the
# strip's clk registers (architecture, Clocks), so their clock follows the
# strip's by structure: a replica of the strip's clock path, from the clk
# root buffer down to the chain stage that drives the strip's leaves, each
# stage of the same cell at the same place, so that its wires run beside the
# strip's and part from the estimate as they do. It drives the axil_clk
# tree's leaves in place of that tree's root buffer, as the strip's stage
# drives the strip's leaves. In top-r15 the two clocks, grown as chains of
# their own, read 884 (axil_clk) and 950 ps (strip) on the extracted wires
# against 660 and 662 on the global route's estimate. What the replica's
# estimate leaves against the target is mended at the port end: stages of
# the delay chain, one a round, if it is early (on top-r15's placement the
# replica's lighter loads put it 42 ps early), stages of the replica's top
# removed if late.
proc ::clock_balance_strip_path {} {
  set block [ord::get_db_block]
  set best ""
  set best_count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match strip_leaf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
      continue
    }
    if {![string match strip_clock_* [[[$input getFirstOutput] getInst] getName]]} {
      continue
    }
    set count [llength [[[$inst findITerm Y] getNet] getITerms]]
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  if {$best eq ""} {
    return {}
  }
  set path {}
  set net [[$best findITerm A] getNet]
  for {set step 0} {$step < 200} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "clock_balance: the strip's clock path passes [$inst getName], not a buffer"
    }
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "clock_balance: the strip's clock path does not start at the clk port"
  }
  return $path
}
proc ::clock_balance_replica {name source loads path} {
  set block [ord::get_db_block]
  set count [llength $path]
  set input $source
  set index [expr {$count - 1}]
  foreach inst $path {
    set stage [odb::dbInst_create $block [$inst getMaster] ${name}_$index]
    lassign [$inst getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $net
    set input $net
    incr index -1
  }
  set old_nets {}
  foreach load $loads {
    set old [$load getNet]
    if {$old ne "NULL" && [lsearch -exact $old_nets $old] < 0} {
      lappend old_nets $old
    }
    $load disconnect
    $load connect $input
  }
  ::clock_balance_prune $old_nets
  puts "clock_balance: $name replicates the strip's clock path of $count stages: [join [lmap inst $path {$inst getName}] { }]"
}

set axil_port [$block findBTerm s_axil_aclk]
set axil_net [$axil_port getNet]
set axil_box [[lindex [$axil_port getBPins] 0] getBBox]
set axil_x [expr {([$axil_box xMin] + [$axil_box xMax]) / 2}]
set axil_y [expr {([$axil_box yMin] + [$axil_box yMax]) / 2}]
set axil_pins [::clock_balance_flops axil_clk]
set axil_mean [::clock_balance_mean $axil_pins]
puts [format "clock_balance: axil_clk registers at %.1f ps" $axil_mean]
set strip_path [::clock_balance_strip_path]
set chains {}
if {$axil_mean < $target - 15 && [llength $strip_path]} {
  # the axil_clk tree's leaves: the loads of the buffers on the port's net
  set leaves {}
  foreach iterm [$axil_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set root [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$root getMaster] getName]]} {
      error "clock_balance: the axil_clk port drives [$root getName], not a buffer"
    }
    foreach load [[[$root findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend leaves $load
      }
    }
  }
  ::clock_balance_replica axil_clock $axil_net $leaves $strip_path
  estimate_parasitics -placement
  set axil_mean [::clock_balance_mean $axil_pins]
  set top [expr {[llength $strip_path] - 1}]
  set stage_delay [expr {$axil_mean / [llength $strip_path]}]
  puts [format "clock_balance: axil_clk registers at %.1f ps on the replica against %.1f" $axil_mean $target]
  while {$axil_mean > $target + $stage_delay / 2 && $top > 0} {
    set first [$block findInst axil_clock_$top]
    set next [$block findInst axil_clock_[expr {$top - 1}]]
    set net [[$first findITerm Y] getNet]
    [$next findITerm A] disconnect
    [$next findITerm A] connect $axil_net
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
    incr top -1
    estimate_parasitics -placement
    set axil_mean [::clock_balance_mean $axil_pins]
    puts [format "clock_balance: axil_clock_[expr {$top + 1}] removed, axil_clk registers at %.1f ps" $axil_mean]
  }
  if {$axil_mean < $target - 15} {
    lappend chains [dict create name axil_delay source $axil_net source_xy [list $axil_x $axil_y] \
      loads [list [[$block findInst axil_clock_$top] findITerm A]] groups [list $axil_pins] target $target first_add 1]
  }
} elseif {$axil_mean < $target - 15} {
  set roots {}
  foreach iterm [$axil_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  lappend chains [dict create name axil_clock source $axil_net source_xy [list $axil_x $axil_y] \
    loads $roots groups [lrepeat [llength $roots] $axil_pins] target $target]
}
::clock_balance_chains $chains

# TILES AGAIN
# Each tile's branch is delayed at its root to its own target, from a tap
# on the register tree's delay chain where one is within reach.
set chains {}
foreach detached $::detached_tile_pins {
  set tile [[[lindex $detached 0] getInst] getName]
  set arrival [get_property [get_pins $tile/clk] arrival_max_rise]
  if {$arrival < $target - $tile_insertion - 15} {
    set first [$block findInst ${tile}_clock_[expr {[::clock_balance_stages ${tile}_clock] - 1}]]
    set downstream [expr {$arrival - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
    lappend chains [dict create name ${tile}_delay source $clk_net source_xy [list $clk_x $clk_y] \
      loads [list [$first findITerm A]] groups [list [get_pins $tile/clk]] target [expr {$target - $tile_insertion}] \
      tap_tree 1 downstream $downstream]
  }
}
::clock_balance_chains $chains
