# LINK REGISTERS
# The link between the control strip and the centre (u_link_out, u_link_back
# in leman_vps.sv: LINK_STAGES = 2 register stages each way) crosses tiles 0
# to 3. Left to the placer, both stages of u_link_back sat in the strip with
# their loads, and with them u_table_load.tab_open, which feeds the link:
# s_tab_tvalid then crossed 460 um to the strip in one cycle (top-r3: -86.8
# ps after the tree, the only setup miss). Fixing tab_open beside its pin only
# moved the miss to the link's logic (top-s1, top-c8).
#
# Each stage is fixed here, before global placement, in a channel along the
# way: the stage nearer the strip in the channel between tiles 1 and 2, the
# stage nearer the centre in the channel between tile 3 and the centre. No
# hop is then longer than about 145 um of wire between the strip and the
# centre's west edge. One register a row, from the middle of the core
# upward, between the stations' north and south bands.
#
# Sourced by stations.tcl, whose plan, channels and row tables it uses.
set link_master_width {}
set link_rows [lsort -integer [dict keys $row_orient]]
set link_middle [expr {round((($core_south + $core_north) / 2 - 20) * $units)}]
set link_places [dict create]
# channel index in $channels: 2 = tiles 1|2, 4 = tile 3|centre
set link_plan [dict create \
  u_link_out,0 2 u_link_out,1 4 \
  u_link_back,0 4 u_link_back,1 2]
set link_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_link_out|u_link_back)\.g_registers\.g_stage\\\[([0-9]+)\\\]\.} $name -> link stage]} {
    continue
  }
  if {![dict exists $link_plan $link,$stage]} {
    error "link_anchor: no channel planned for $name"
  }
  set channel [dict get $link_plan $link,$stage]
  set x [lindex $channels $channel]
  set width [microns [[$inst getMaster] getWidth]]
  set left [expr {floor(($x - $width / 2) / $site) * $site}]
  set left_dbu [expr {round($left * $units)}]
  set right_dbu [expr {$left_dbu + [[$inst getMaster] getWidth]}]
  # next free row in this channel, upward from the middle
  set placed 0
  foreach y_dbu $link_rows {
    if {$y_dbu < $link_middle || [dict exists $link_places $channel/$y_dbu]} {
      continue
    }
    set clash 0
    foreach taken [dict get $row_cells $y_dbu] {
      if {[lindex $taken 0] < $right_dbu && [lindex $taken 1] > $left_dbu} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    if {[microns $y_dbu] + $row_height > $core_north - 24} {
      break
    }
    dict set link_places $channel/$y_dbu 1
    $inst setOrient [dict get $row_orient $y_dbu]
    $inst setLocation $left_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set placed 1
    incr link_count
    break
  }
  if {!$placed} {
    error "link_anchor: no free row in channel $channel for $name"
  }
}
if {$link_count != 164} {
  error "link_anchor: fixed $link_count link registers, expected 164 (2 stages of 42 and 40 bits)"
}
puts "link_anchor: $link_count link registers fixed in channels [lsort -unique [dict values $link_plan]]"
