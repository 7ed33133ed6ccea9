source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The flow keeps its routed database as 5_3_fillcell.odb. The result goes to
# 5_4_eco.odb, which make copies over 5_route.odb for the final stage.
# Each round runs in a session of its own (ECO_ROUND, default 1), on
# 5_3_fillcell.odb in round 1 and on the database of the round before it
# after that: in top-r12 the second round, run in the session of the first,
# crashed (signal 11 in the router's pin access, inside global_route
# -end_incremental) after the first round's detailed route, and the stage
# ended without a result.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::eco_round == 1} {
  set ::eco_input $::env(RESULTS_DIR)/5_3_fillcell.odb
  set ::eco_input_name 5_4_eco_before
} else {
  set ::eco_input $::env(RESULTS_DIR)/5_4_eco_r[expr {$::eco_round - 1}].odb
  set ::eco_input_name 5_4_eco_r[expr {$::eco_round - 1}]
}
file delete $::env(RESULTS_DIR)/5_4_eco_next
log_cmd read_db $::eco_input
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# OpenRCX with the platform's rules, as in the final report and sign-off, so
# that hold is judged on the routed wires and not on a global-route estimate.
# Extraction rewrites every net's wire in the database it runs on, and the
# detailed router then found hundreds of thousands of violations in wires
# that were clean, so it runs on the saved database in a session of its own.
# The rules hold one model. Its SPEF is read into each corner, since one plain
# read_spef left the fast corner's hold 6 ps off.
proc eco_extract {odb name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] "\n"]
  puts "eco: extracting $odb"
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  set ::eco_spef $spef
}

proc eco_slack {label} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "eco: %-6s %-4s setup %8.2f ps (TNS %9.2f), hold %8.2f ps (TNS %9.2f)" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  lappend lines [format "eco: %-6s violations: slew %d, capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts [join $lines "\n"]
  return $lines
}

eco_extract $::eco_input $::eco_input_name

# CONSTRAINTS
# The flow's own SDC, read once the SPEF is in, so that its port budgets
# count from this layout's mean clock arrival, as in sign-off. The stage copy
# (5_route.sdc) keeps the reference register chosen at the clock tree stage.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set input_label [expr {$::eco_round == 1 ? "before" : "r[expr {$::eco_round - 1}]"}]
set figures [eco_slack $input_label]
set ::clock_arrivals_label "eco $input_label"
source [file join [file dirname [info script]] clock_arrivals.tcl]
# The worst paths as the routed wires give them, with the clock paths
# expanded, so that a miss that the global route's estimate did not show
# (top-r8b: hold -115 ps at FF against +10 ps) can be read from the log.
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1

# ROUNDS
# Each round repairs on the extraction of the routed layout before it,
# legalizes, routes what changed, places fill and writes 5_4_eco_rN.odb, then
# extracts that database and reads its SPEF. A round that finds nothing to
# repair changes nothing and ends the rounds. In top-r10 a single round's
# repair reached +2.52 ps setup and +6.06 ps hold on its own parasitics, but
# the route that followed moved the wires it had been judged on, and the
# extraction after it read -37.32 and -42.76 ps: a second round repairs that
# on the new wires, with a small change to route. ECO_ROUNDS (default 2) caps
# the rounds; a round whose route leaves more than ECO_ALLOWED_VIOLATIONS
# faults, or fails, is dropped and the round before it is the result.
proc eco_terms {net} {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}

# A cell swapped to another Vt keeps its place, because the flavours share
# one layout. Only new cells and cells of another size count as changed.
proc eco_pins {master} {
  set pins [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $pins
}

# Signal nets that keep a wire or via on M1 or M2 (the cells' pins and their
# access) within 0.5 um of a new or resized cell, other than those in skip;
# clock nets are only counted. On top-r12's first round result, 273 buffers
# had 4,284 such signal nets (5 s).
proc eco_neighbours {changed skip} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set grow [expr {int(0.5 * $units)}]
  set bin [expr {2 * $units}]
  set grid [dict create]
  set boxes {}
  dict for {name inst} $changed {
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] - $grow}] [expr {[$b yMin] - $grow}] [expr {[$b xMax] + $grow}] [expr {[$b yMax] + $grow}]]
    set id [llength $boxes]
    lappend boxes $box
    for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        dict lappend grid "$x,$y" $id
      }
    }
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  set clocks 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 2} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {!$hit && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$hit && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $grid "$x,$y"]} {
              continue
            }
            foreach id [dict get $grid "$x,$y"] {
              lassign [lindex $boxes $id] bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      if {[$net getSigType] eq "CLOCK"} {
        incr clocks
      } else {
        lappend found $net
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  puts "eco: [llength $found] signal nets and $clocks clock nets have wires on M1 or M2 beside the [dict size $changed] new or resized cells"
  return $found
}

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc eco_clean {} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
      return 0
    }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# The register that ECO_EARLIER names: the instance itself, or the one whose
# name is the given name followed by '$' (synthesis adds the cell type).
proc eco_register {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: ECO_EARLIER names $name, which matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}}} {
    error "eco: the timer does not know the pin $name"
  }
  return $pin
}

# Takes hold buffers out next to REGISTER's D pin while its setup slack
# (worst corner) is below LEAST ps and its hold slack stays at LEAST ps or
# more. Only buffers named hold* whose outputs drive one pin, in a row from
# the D pin back, go; each one's input net takes its load. The choice is made
# on one timing state, from each buffer's delay at the late and the early
# corner, and the edits follow all at once through the timer's netlist
# commands, which keep its graph whole and reach the database and the
# incremental global route as edits by odb do. Edited by odb between timing
# queries, and edited by those commands between queries, the next
# repair_timing crashed in the timer's required search (signal 11, in
# scratch runs of round 3); taken out by the resizer (remove_buffers), the
# global route stopped on GRT-0703, as repair_timing's own removal on this
# path did in top-r19's round 2. The timer then starts its delays and
# arrivals afresh.
proc eco_unbuffer {register least} {
  set name [$register getName]
  set d [$register findITerm D]
  set d_pin [eco_sta_pin $d]
  set setup [expr {[get_property $d_pin slack_max] * 1.0}]
  set hold [expr {[get_property $d_pin slack_min] * 1.0}]
  set chosen {}
  set net [$d getNet]
  while {$setup < $least} {
    set driver [$net getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || ![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      puts [format "eco: %s/D: no hold buffer left to take out" $name]
      break
    }
    set a_pin [eco_sta_pin [$buffer findITerm A]]
    set y_pin [eco_sta_pin $driver]
    set late 0.0
    set early 0.0
    foreach edge {rise fall} {
      foreach {kind side} {late max early min} {
        set a [get_property $a_pin arrival_${side}_$edge]
        set y [get_property $y_pin arrival_${side}_$edge]
        if {[string is double -strict $a] && [string is double -strict $y]} {
          set $kind [expr {max([set $kind], $y - $a)}]
        }
      }
    }
    if {$hold - $early < $least} {
      puts [format "eco: %s/D: %s (%.1f ps at the early corner) stays for hold" $name [$buffer getName] $early]
      break
    }
    set setup [expr {$setup + $late}]
    set hold [expr {$hold - $early}]
    lappend chosen $buffer
    puts [format "eco: %s/D: %s out (%.1f ps late, %.1f ps early): setup about %.1f ps, hold about %.1f ps" $name [$buffer getName] $late $early $setup $hold]
    set net [[$buffer findITerm A] getNet]
  }
  if {![llength $chosen]} {
    puts [format "eco: %s/D: setup %.1f ps, hold %.1f ps, no buffer taken out" $name $setup $hold]
    return
  }
  # The D pin moves to the input net of the last buffer chosen; the chosen
  # buffers and their output nets go.
  set nets {}
  set insts {}
  foreach buffer $chosen {
    lappend insts [sta::find_instance [$buffer getName]]
    lappend nets [sta::find_net [[[$buffer findITerm Y] getNet] getName]]
  }
  set input_net [sta::find_net [$net getName]]
  if {"NULL" in [concat $insts $nets [list $input_net]] || "" in [concat $insts $nets [list $input_net]]} {
    error "eco: the timer does not know a buffer or net on $name's D path"
  }
  set d_port [$d_pin port]
  set register_inst [$d_pin instance]
  sta::disconnect_pin_cmd $d_pin
  foreach inst $insts {
    sta::delete_instance_cmd $inst
  }
  foreach output $nets {
    sta::delete_net_cmd $output
  }
  sta::connect_pin_cmd $register_inst $d_port $input_net
  sta::delays_invalid
  sta::arrivals_invalid
  puts [format "eco: %s/D: %d hold buffers taken out" $name [llength $chosen]]
}

# Returns the number of routing violations the round left, or -1 if it
# changed nothing.
proc eco_round {round route_all drt_end} {
  set block [ord::get_db_block]

  # SNAPSHOT
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set terms {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set terms [$net getName] [eco_terms $net]
    }
  }

  # REPAIR
  # Fill cells go first, so that new and larger cells find room.
  remove_fillers
  # At the top the repair builds its trees from global routes, and those kept
  # in top-r12's routed database did not reach every pin: the first setup
  # move stopped on RSZ-0074 or GRT-0703, with or without the re-tap (scratch
  # sessions t5 to t8). A global route of the routed database first (5 s)
  # cured it: on the same database and extraction, re-tap, setup repair to
  # +0.79 ps and hold repair to +6.01 ps took 25 s (t9, runs/top_r12.rst).
  if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    log_cmd global_route -allow_congestion {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
  }
  # RE-TAP
  # At the top the delay chains' loads then move to the taps that the
  # extracted wires give them (clock_retap.tcl), and the changed tap nets
  # get global routes.
  # Only rounds up to ECO_RETAP_ROUNDS (default 1) re-tap: in top-r14 round
  # 1 moved channel 2's leaves two stages and its route gave back all but
  # 18 ps of the 125, while round 2 moved them two more, took 171 ps off
  # and left them 47 ps before the tree. A tap's delay rests on a wire that
  # only the route decides, so later rounds repair against the chains as
  # they stand.
  # The re-tap runs before any estimate: made after one, its edits (the
  # chain stages that it takes out with their nets) left nets marked stale
  # that a new estimate did not clear, and repair_design stopped on EST-0104
  # (inconsistent parasitics state) in top-r15's round 1, twice.
  set retap_rounds [expr {[info exists ::env(ECO_RETAP_ROUNDS)] ? $::env(ECO_RETAP_ROUNDS) : 1}]
  if {![string is integer -strict $retap_rounds]} {
    error "eco: ECO_RETAP_ROUNDS must be a number of rounds, not '$retap_rounds'"
  }
  if {[info exists ::env(CLOCK_BALANCE_TCL)] && $round <= $retap_rounds} {
    log_cmd global_route -start_incremental
    source [file join $::eco_scripts clock_retap.tcl]
    ::clock_retap "eco r$round"
    log_cmd global_route -end_incremental {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
  }
  # CHAIN STAGES
  # ECO_BYPASS names delay-chain stages (clock_balance.tcl's NAME_i) that
  # round ECO_BYPASS_ROUND takes out: each stage's loads move to its input
  # net and the stage goes (clock_prune.tcl). It serves a chain whose loads
  # already hang on its last stage and still arrive a stage or more late on
  # the extraction, which the re-tap can't mend: in top-r19 the axil_clk
  # registers stood 116 ps after the register tree (59 ps a stage), and
  # the crossing missed setup at SS and hold at FF by 31.9 and 13.2 ps.
  # The changed nets keep the extraction's parasitics until the round's own
  # extraction, so the repair sees their new wires as none.
  if {[info exists ::env(ECO_BYPASS)] && [llength $::env(ECO_BYPASS)] && $round == $::env(ECO_BYPASS_ROUND)} {
    source [file join $::eco_scripts clock_prune.tcl]
    log_cmd global_route -start_incremental
    foreach name $::env(ECO_BYPASS) {
      set stage [$block findInst $name]
      if {$stage eq "NULL"} {
        error "eco: ECO_BYPASS names $name, which the design does not hold"
      }
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $stage} {
          $iterm disconnect
          $iterm connect $input
          puts "eco: round $round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$output getName] to [$input getName]"
        }
      }
      ::clock_prune [list $output] "eco: round $round"
    }
    log_cmd global_route -end_incremental {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
  }

  # EARLIER REGISTERS
  # ECO_EARLIER names registers (the instance name up to its '$', or the
  # whole name) whose clock pins round ECO_EARLIER_ROUND moves two buffers
  # up their clock path: off their leaf's net onto the net that feeds the
  # chain stage driving that leaf. It serves port registers that stand on a
  # late chain beyond the port skew limit, when the rest of the chain's
  # registers are no port registers and the chain as a whole may stay: in
  # top-r19's round 2, u_regs.irq and strip_stage_rst_n stood 55.0 ps (SS)
  # and 65.7 ps (FF) after the port registers' mean against 47.15 ps, on the
  # strip's chain. Read on round 2's extraction (scratch sessions, the moved
  # pins without wire): the leaf's net alone took 16.5 ps off at FF, the net
  # two buffers up 47.8 ps at FF and 69.7 ps at SS. Swapping the whole strip
  # chain to SLVT took only 20.9 ps off at FF, and 59.5 ps at SS, where it
  # broke setup into the strip's other registers.
  # A moved register's data paths then have that much less setup. Where one
  # is left below ECO_EARLIER_SETUP ps (default 30), the hold buffers (hold*,
  # single load) next to its D pin come out, nearest first, while its hold
  # stays at least ECO_EARLIER_SETUP ps too (eco_unbuffer): rst_n's path to
  # strip_stage_rst_n carries 13 hold buffers of 30 ps each at SS, 201 ps
  # of hold to spare at SS and 42 ps at FF before the move, and the move
  # left its setup at -7.3 ps at SS. repair_timing's own buffer removal on
  # that path stopped on GRT-0703 in top-r19's round 2. Both edits come
  # before the round's estimate, like the re-tap's: made after it, the
  # buffers' removal left the hold repair on EST-0104 (inconsistent
  # parasitics state). Hold on the paths that the moved registers launch is
  # repaired as usual.
  if {[info exists ::env(ECO_EARLIER)] && [llength $::env(ECO_EARLIER)] && $round == $::env(ECO_EARLIER_ROUND)} {
    log_cmd global_route -start_incremental
    set moved {}
    foreach name $::env(ECO_EARLIER) {
      set register [eco_register $name]
      set clock_pin [$register findITerm CLK]
      set net [$clock_pin getNet]
      set path {}
      for {set up 0} {$up < 2} {incr up} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          error "eco: ECO_EARLIER: [$register getName]'s clock path has no buffer $up stages up"
        }
        lappend path [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      set from [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect $net
      puts "eco: round $round: [$register getName]/CLK moved from $from to [$net getName], ahead of [join $path { and }]"
      lappend moved $register
    }
    set least [expr {[info exists ::env(ECO_EARLIER_SETUP)] ? $::env(ECO_EARLIER_SETUP) : 30}]
    foreach register $moved {
      eco_unbuffer $register $least
    }
    log_cmd global_route -end_incremental {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
  }

  # FASTER STAGES
  # ECO_SLVT names delay-chain stages that round ECO_SLVT_ROUND swaps to the
  # SLVT flavour of their cell. The flavours share one layout, so no wire
  # moves; each stage's delay shrinks by a few ps (about a third as much at
  # FF as at SS). In top-r19's round 3 the strip's chain stage ahead of the
  # moved registers (strip_clock_net_1, see EARLIER REGISTERS) was routed
  # again, without its non-default rule, and came out 13 ps (FF) to 19 ps
  # (SS) slower: the moved registers gained only 17 ps at FF in sign-off's
  # terms where 18.6 were needed, and the strip's later registers missed
  # hold by 1.4 ps at FF. Read on round 3's extraction (scratch sessions),
  # strip_clock_1, _3 and _4 in SLVT take the moved registers 10.1 ps
  # earlier at FF (28.5 at SS), bring that hold back to the worst path's
  # +0.7 ps (an SRAM address, as before) and leave setup at SS +8.1 ps.
  if {[info exists ::env(ECO_SLVT)] && [llength $::env(ECO_SLVT)] && $round == $::env(ECO_SLVT_ROUND)} {
    foreach name $::env(ECO_SLVT) {
      set stage [$block findInst $name]
      if {$stage eq "NULL"} {
        error "eco: ECO_SLVT names $name, which the design does not hold"
      }
      set from [[$stage getMaster] getName]
      set to [regsub {_(L|R)$} $from {_SL}]
      set master [[ord::get_db] findMaster $to]
      if {$to eq $from || $master eq "NULL"} {
        error "eco: ECO_SLVT: $name is a $from, which has no SLVT flavour here"
      }
      if {[eco_pins $master] ne [eco_pins [$stage getMaster]]} {
        error "eco: ECO_SLVT: $to's layout differs from $from's"
      }
      $stage swapMaster $master
      puts "eco: round $round: $name swapped from $from to $to"
    }
  }

  # REPEATERS
  # ECO_REPEAT names clock nets that round ECO_REPEAT_ROUND splits with a
  # buffer of the driver's own cell, placed halfway between the driver and
  # the farthest load, which then drives every load. A chain stage's net is
  # a wire of 110 to 140 um, whose delay does not scale with the corner: in
  # top-r19's round 4 the strip's two moved port registers at the far end of
  # strip_clock_net_1 (139 um) read 88.6 ps of clock slew at TT against 60,
  # and the wire keeps the strip later against the tree at FF than at SS.
  # Halving the wire quarters each half's RC: in round 5 the two registers'
  # slew fell below the worst elsewhere (33.6 ps), and their skew at FF rose
  # from 38.9 to 42.4 ps. The new net and the changed one keep no
  # parasitics until the round's own extraction.
  if {[info exists ::env(ECO_REPEAT)] && [llength $::env(ECO_REPEAT)] && $round == $::env(ECO_REPEAT_ROUND)} {
    log_cmd global_route -start_incremental
    foreach name $::env(ECO_REPEAT) {
      set net [$block findNet $name]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        error "eco: ECO_REPEAT names $name, which is no driven net of the design"
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set loads {}
      set far_x $driver_x
      set far_y $driver_y
      set far 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        lappend loads $iterm
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far} {
          set far $distance
          set far_x $x
          set far_y $y
        }
      }
      set master [[$driver getInst] getMaster]
      set repeater [odb::dbInst_create $block $master ${name}_repeater]
      $repeater setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
      $repeater setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_repeated]
      $output setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      puts [format "eco: round %d: %s (%s) placed at %.2f %.2f um on %s, %.1f um from its farthest load, drives its %d loads" $round \
        [$repeater getName] [$master getName] [expr {($driver_x + $far_x) / 2000.0}] [expr {($driver_y + $far_y) / 2000.0}] $name [expr {$far / 1000.0}] [llength $loads]]
    }
    log_cmd global_route -end_incremental {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]
  }

  # NEW NETS
  # The repair estimates the wires of the nets it makes or changes, and the
  # extraction stands for every other net. With the SPEF alone the resizer
  # had no estimate (EST-0027) and counted new nets' wires as zero: top-r14's
  # round 2 added 657 hold buffers, and the route gave five of them on one
  # path about 265 ps, setup -47.5 ps at SS in sign-off. The estimate first
  # and the SPEF read again over it: on top-r14's round 1 database the
  # figures stayed those of the extraction (+7.71 ps setup at SS, -106.67 ps
  # hold at FF), and the hold repair then resized 31 cells and added 17
  # buffers for +2.83 ps setup and +6.05 ps hold (scratch session, not
  # routed). The re-tap's changed tap nets keep the extraction's figures for
  # the pins that they kept, as before 343ba96. The tile's branch
  # (placement estimate) ran in tile-r7, where the repair found nothing to do.
  # The estimate is the placement's (Steiner trees) at both levels: with the
  # global route's, top-r15's round 1 stopped in repair_design on RSZ-0074
  # (a net's global route reached 1 of its 3 pins).
  log_cmd estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::eco_spef
  }
  log_cmd global_route -start_incremental
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design_helper
  }
  repair_timing_helper -setup
  repair_timing_helper -hold

  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $masters $name]} {
      dict set changed $name $inst
    } elseif {[dict get $masters $name] ne [$master getName]} {
      if {[eco_pins [[ord::get_db] findMaster [dict get $masters $name]]] eq [eco_pins $master]} {
        incr swapped
      } else {
        dict set changed $name $inst
      }
    }
  }
  puts "eco: round $round: [dict size $changed] new or resized cells, $swapped cells swapped to another Vt"

  # LEGALIZING
  # Every cell that repair left alone is locked, so that only new and resized
  # cells move. The locks come off again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  source [file join $::eco_scripts supply_connect.tcl]

  # GLOBAL ROUTE
  # The incremental route takes the wires off every net whose cells changed,
  # moved or were swapped, and gives guides to those whose pins moved. A wire
  # taken off by hand before that stays counted as a blockage, so at the top,
  # with 8,886 nets unrouted first, the router was still in its overflow rounds
  # after 25 minutes.
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_r${round}_congestion.rpt \
    {*}[env_var_or_empty GLOBAL_ROUTE_ARGS]

  # CHANGED NETS
  # Nets on new or resized cells, nets whose pins changed, and nets that the
  # route stage left with violations are routed again. Any of them that the
  # incremental route left wired loses its wire now and keeps its old guides.
  set reroute {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $terms $name] && [dict get $terms $name] ne [eco_terms $net]} {
      dict set reroute $name $net
    }
  }
  if {$round == 1} {
    set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
    if {[file exists $route_report]} {
      set file [open $route_report]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute [$net getName] $net
        }
      }
      close $file
    }
  }
  # ECO_ROUTE_ALL takes the wires off every signal net (in round 1 and, at
  # the top, round 2 too),
  # so that the route starts from the guides as the flow's own route does. In
  # top-r10 the route of the changed nets alone stood at 481 violations from
  # its fourth pass to its last, 315 of them shorts between a kept net and a
  # rerouted one, all over the die (runs/top_r10.rst). The clock nets keep
  # their wires unless they changed: routed again without their non-default
  # rule (see below), the chains' and the tree's wires moved, and top-r10's
  # clk and axil_clk registers with them.
  if {$route_all} {
    set kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && ![dict exists $reroute [$net getName]]} {
        incr kept
        continue
      }
      dict set reroute [$net getName] $net
    }
    puts "eco: round $round: ECO_ROUTE_ALL=$::env(ECO_ROUTE_ALL), every signal net is routed again; $kept clock nets keep their wires"
  }
  # NEIGHBOURS
  # A route of the changed nets alone stalled on shorts between them and kept
  # wires that ran over the new cells' pins: in top-r12's first ECO the route
  # of 746 nets stood at 187 violations, 112 of them shorts between a kept net
  # and a rerouted one, from its third pass on. In a round that does not route
  # every net, the signal nets with wires on M1 or M2 beside a new or resized
  # cell are routed again too (eco_neighbours).
  if {!$route_all && [dict size $changed]} {
    set neighbours 0
    foreach net [eco_neighbours $changed $reroute] {
      dict set reroute [$net getName] $net
      incr neighbours
    }
    puts "eco: round $round: $neighbours nets beside new or resized cells are routed again"
  }
  dict for {name net} $reroute {
    eco_unroute $net
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr unrouted
    }
  }
  puts "eco: round $round: $unrouted nets to route again"

  # DETAILED ROUTE
  set drt_args {}
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend drt_args -droute_end_iter $drt_end
  set drc_report $::env(REPORTS_DIR)/5_4_eco_r${round}_drc.rpt
  set drt_log $::env(LOG_DIR)/5_4_eco_r${round}_drt.log

  # The tree's nets carry a non-default rule of double spacing. Read back from
  # the database, their wires beside the rails broke it in 557 places on a tile
  # that the flow's own route had left clean, so the rule is taken off for the
  # route and put back afterwards.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  # The router can stop with DRT-1231 on pins of nets that the ECO never
  # touched, once a neighbour has moved in beside them. Those nets lose their
  # wires too, and the route runs again. With nothing to route the router is
  # left out, since its first pass over an unchanged tile took 24 minutes on
  # two threads.
  set route_failed ""
  for {set attempt 1} {$unrouted > 0} {incr attempt} {
    file delete $drt_log
    set failed [catch {
      tee -file $drt_log [list log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$drt_args]
    } message]
    if {!$failed} {
      break
    }
    set file [open $drt_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || ![llength $pins]} {
      set route_failed $message
      break
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        puts "eco: $pin has no access point, [[$iterm getNet] getName] is routed again"
        eco_unroute [$iterm getNet]
      }
    }
  }

  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$route_failed ne ""} {
    puts "eco: round $round: detailed_route failed: $route_failed"
    return 1000000
  }

  # CHECKS
  set violations 0
  if {$unrouted > 0} {
    set file [open $drc_report]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
  }
  puts "eco: round $round: $violations routing violations"
  if {![design_is_routed]} {
    puts "eco: round $round: the design has unrouted nets"
    return 1000000
  }

  # FILL AND RESULT
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source [file join $::eco_scripts supply_connect.tcl]
  # SLICES
  # Where slices are set (the tile), the slice report runs on every round's
  # result and stops the round if a sliced register has left its slice.
  if {[info exists ::env(SLICES)] && $::env(SLICES)} {
    source [file join $::eco_scripts slice_report.tcl]
  }
  log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_r${round}.odb
  if {![dict size $changed] && !$unrouted && !$swapped} {
    return -1
  }
  return $violations
}

# ECO_ALLOWED_VIOLATIONS lets a run with known faults go on to its final
# stage, so that sign-off reads the layout; its default is 0, and sign-off's
# own DRC still counts every fault. Later rounds route few nets and stop after
# ECO_LATER_ITERATIONS passes (default 10) rather than the flow's 30.
# A round that leaves timing, slew or capacitance to repair, below the cap of
# ECO_ROUNDS (default 2), writes 5_4_eco_next, and make runs the next round
# in a new session.
set ::eco_scripts [file dirname [info script]]
set allowed [expr {[info exists ::env(ECO_ALLOWED_VIOLATIONS)] ? $::env(ECO_ALLOWED_VIOLATIONS) : 0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set later_iterations [expr {[info exists ::env(ECO_LATER_ITERATIONS)] ? $::env(ECO_LATER_ITERATIONS) : 10}]
set round $::eco_round
set result ""
set more 0
# A round named by ECO_BYPASS_ROUND, ECO_EARLIER_ROUND, ECO_SLVT_ROUND or
# ECO_REPEAT_ROUND runs even when the round before it left no violation: its
# edits are for the clock's structure (port skew, clock slew), which that
# test does not read.
proc eco_planned {round} {
  foreach {names at} {ECO_BYPASS ECO_BYPASS_ROUND ECO_EARLIER ECO_EARLIER_ROUND ECO_SLVT ECO_SLVT_ROUND ECO_REPEAT ECO_REPEAT_ROUND} {
    if {[info exists ::env($names)] && [llength $::env($names)] && [info exists ::env($at)] && $::env($at) == $round} {
      return 1
    }
  }
  return 0
}
proc eco_planned_after {round rounds} {
  for {set later [expr {$round + 1}]} {$later <= $rounds} {incr later} {
    if {[eco_planned $later]} {
      return 1
    }
  }
  return 0
}
if {$round > 1 && ![eco_planned $round] && [eco_clean]} {
  puts "eco: round [expr {$round - 1}] left no violation of timing, slew or capacitance"
  set result $::eco_input
} else {
  # ECO_ROUTE_ALL=N routes every signal net again in rounds 1 to N (0 or
  # unset: none). In top-r13 round 2 routed its 679 hold cells' 3,141 nets
  # (1,988 of them neighbours) alone, and the route stood at 856 violations
  # (520 shorts) from its fourth pass to its tenth, where round 1's route of
  # every net had ended with none; the top routes every net in both rounds.
  set route_all_rounds [expr {[info exists ::env(ECO_ROUTE_ALL)] ? $::env(ECO_ROUTE_ALL) : 0}]
  if {![string is integer -strict $route_all_rounds]} {
    error "eco: ECO_ROUTE_ALL must be a number of rounds, not '$route_all_rounds'"
  }
  set route_all [expr {$round <= $route_all_rounds}]
  set drt_end [expr {$route_all ? $::env(DETAILED_ROUTE_END_ITERATION) : min($::env(DETAILED_ROUTE_END_ITERATION), $later_iterations)}]
  set violations [eco_round $round $route_all $drt_end]
  if {$violations < 0} {
    puts "eco: round $round changed nothing"
    set result [expr {$round == 1 ? "$::env(RESULTS_DIR)/5_4_eco_r${round}.odb" : $::eco_input}]
  } elseif {$violations > $allowed} {
    puts "eco: round $round left $violations routing violations (allowed $allowed) and is dropped"
    if {$round > 1} {
      set result $::eco_input
    }
  } else {
    if {$violations > 0} {
      puts "eco: round $round: $violations routing violations left and allowed by ECO_ALLOWED_VIOLATIONS=$allowed"
    }
    set result $::env(RESULTS_DIR)/5_4_eco_r${round}.odb
    eco_extract $result 5_4_eco_r${round}
    set figures [eco_slack "r$round"]
    ::clock_arrivals "eco r$round"
    set more [expr {$round < $rounds && (![eco_clean] || [eco_planned_after $round $rounds])}]
  }
}
if {$result eq ""} {
  error "eco: no round ended within ECO_ALLOWED_VIOLATIONS=$allowed, see the rounds' reports"
}

# RESULT
# The figures are those of the kept round's own extraction, or the ones read
# before the rounds if the first round changed nothing.
puts "eco: the result is [file tail $result]"
foreach line $figures {
  puts [regsub {^eco: (\S+)} $line {eco: after (\1)}]
}
file copy -force $result $::env(RESULTS_DIR)/5_4_eco.odb
if {$more} {
  puts "eco: round $round left violations; round [expr {$round + 1}] runs next"
  close [open $::env(RESULTS_DIR)/5_4_eco_next w]
}
