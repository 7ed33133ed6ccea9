# INPUTS
set cap [expr {[info exists ::env(VT_CAP)] ? $::env(VT_CAP) : 0.25}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

proc fail {text} {
  puts "vt_share: FAILED, $text"
  exit 1
}

if {![string is double -strict $cap] || $cap <= 0 || $cap > 0.25} {
  fail "VT_CAP '$cap' is not a share above 0 and at most 0.25"
}
if {[info exists ::env(VT_ODB)]} {
  set source $::env(VT_ODB)
  if {[catch {read_db $source} message]} {
    fail "can't read $source: $message"
  }
} elseif {[info exists ::env(VT_NETLIST)] && [info exists ::env(VT_TOP)]} {
  # A netlist is read over the kit's three cell LEFs and VT_LEFS for its macros.
  set source $::env(VT_NETLIST)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {[info exists ::env(VT_LEFS)]} {
    lappend lefs {*}$::env(VT_LEFS)
  }
  if {[catch {
    foreach lef $lefs {
      read_lef $lef
    }
    read_verilog $source
    link_design $::env(VT_TOP)
  } message]} {
    fail "can't read $source: $message"
  }
} else {
  fail "give VT_ODB, or VT_NETLIST and VT_TOP"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$source holds no block"
}

# COUNT
# Logic cells are those of LEF class CORE, ties included. Fill, decap and
# taps are counted apart and left out of the share, as are macros.
set logic {L 0 R 0 SL 0}
set physical {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr logic $flavour
  } else {
    dict incr physical $flavour
  }
}
set total [expr {[dict get $logic L] + [dict get $logic R] + [dict get $logic SL]}]

# REPORT
puts "vt_share: $source"
puts [format "%-10s %8s %8s %8s %8s" cells LVT RVT SLVT total]
foreach {name counts} [list logic $logic physical $physical] {
  puts [format "%-10s %8d %8d %8d %8d" $name [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]]
}
if {[llength $unknown]} {
  fail "[llength $unknown] standard cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}
if {$total == 0} {
  fail "no logic cells to count"
}
set share [expr {double([dict get $logic SL]) / $total}]
if {$share >= $cap} {
  fail [format "SLVT share %.2f%% is at or above the cap of %.2f%%" [expr {100 * $share}] [expr {100 * $cap}]]
}
puts [format "vt_share: passed, SLVT share %.2f%% below the cap of %.2f%%" [expr {100 * $share}] [expr {100 * $cap}]]
exit 0
