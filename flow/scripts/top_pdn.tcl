source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $units}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8/M9 mesh covers the die and carries the block's supply pins. M5 and M6
# straps cover the centre, the control strip and each channel, and never the
# tiles, whose area M6 and M7 leave to the buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs: one in the strip, one in each channel, and a 5.4 um pitch in the centre.
set pair 0.312
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vps_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
  }
}
set tiles [lsort -real -index 0 $tiles]

# Gaps west of each tile. The narrowest is a channel, and the centre's gap
# gets a channel's pair at each end.
set gaps {}
set east [dict get $plan strip_east]
foreach tile $tiles {
  lappend gaps [list $east [lindex $tile 0]]
  set east [lindex $tile 1]
}
set channel [tcl::mathfunc::min {*}[lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
set middles [list [expr {($core_west + [dict get $plan strip_east]) / 2}]]
foreach gap $gaps {
  lassign $gap west east
  if {$east - $west < 2 * $channel} {
    lappend middles [expr {($west + $east) / 2}]
  } else {
    lappend middles [expr {$west + $channel / 2}] [expr {$east - $channel / 2}]
  }
}
foreach middle $middles {
  set offset [snap [expr {$middle - $pair / 2 - $core_west}] 0.048 down]
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -offset $offset -pitch 5.4 -number_of_straps 1
}
set centre_west [dict get $plan centre_west]
set centre_east [dict get $plan centre_east]
set centre_count [expr {int(($centre_east - $centre_west - 2.0) / 5.4)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [snap [expr {$centre_west + 1.0 - $core_west}] 0.048] -number_of_straps $centre_count

# M6 runs the whole core, and the tiles' grid cuts it over each tile.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh: M8 straps of 0.8 um with VDD and VSS 5.4 um apart on a 10.8 um pitch,
# and M9 straps of 1.6 um with VDD and VSS 10 um apart on a 20 um pitch. The
# M8 pitch halves the run along the thin M5 straps to the nearest stack, which
# sets most of the drop, and makes up for the stacks' fewer cuts.
# The M8 straps lie midway between the M6 pairs (5.4 um pitch), so that each
# of them takes its M5-to-M8 stacks. On the 10 um pitch of top-r10 to top-r12
# pdngen left out the stacks of every M8 strap within about 0.2 um of an M6
# pair: 4 of the 14 straps of each net in the centre, in bands 25 um tall at
# y 36 to 61 and 101 to 126 um, where the M5 straps fed the rows over up to
# 12 um. The flow's own static analysis of top-r12's routed database put the
# worst drop of both nets in the lower band, at (309, 54) um beside
# u_res_stage, and top-r10's sign-off at (401.3, 57.8) and (287.4, 114.2) um,
# one in each band. On this pitch every M8 strap in the centre has its stacks
# (322 a net in the centre, 235 before).
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 3.405
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches that keep the stacked vias within the deck's V6 and V8 spacing.
# Each stack from M5 to M8 keeps to 8 rows of cuts (0.6 um). A stack across
# the full width of an M8 strap lands on M6 wider than the deck's 640 nm
# (M6.W.2), and its V7 rows ran past the V6 rows whose M7 encloses them
# (V7.M7.EN.1).
set stack_rows 8
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M5 supply pins take narrow via stacks from the mesh. M6 stays
# clear over the tiles for the buses.
define_pdn_grid -name tiles -macro -cells vps_tile -voltage_domains CORE -obstructions M6
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# SRAMS
# The centre's M5 and M6 straps run on over the SRAMs, and each SRAM's M4
# supply pins take vias from the M5 straps above them. Over an SRAM, M6 is the
# only layer on which nets cross the column east-west, so no M5-to-M8 stack
# of the core grid may stand there: with the SRAM grid below pdngen puts none,
# and top_pdn_post.tcl takes out any that it did (240 before the M7 straps).
# In top-r5 their M6 landings (54 x 600 nm at every SRAM
# M5 strap under every M8 strap) broke a band of M6 every 5 um, the global
# route did not count them, and the detailed route stalled at 93 faults
# against them over the gain column. Two M7 pairs over each SRAM join the M8
# straps to the M6 straps where they cross them, by vias between straps that
# need no M6 landing. Without them the SRAMs drew their supply over the M6
# straps from the stacks beside each column, up to 17 um away across the
# joined u_bl_tab_1 and u_gain_tab columns, and top-r13's sign-off put the
# worst VSS drop (2.523% against 2.5%) at u_gain_tab_1's pin (399.8, 121.1)
# um, in the middle of that pair of columns.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.576 -pitch 8.36 -offset 3.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078
