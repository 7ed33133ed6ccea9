# POST_PDN_TCL of the top: takes any of the core grid's M5-to-M8 via stacks
# off the SRAMs (see top_pdn.tcl, SRAMS). Over each SRAM it removes every
# supply via from M6 to M8, the M6 landing pieces between them, and every M5-to-M6 via
# that no M6 strap covers. The M6 straps, the M5 straps and their vias to the
# SRAMs' M4 pins stay, and so do the vias of the SRAM grid's M7 straps to
# the M6 and M8 straps (vias that lie on an M7 strap). It fails if it finds
# no SRAM, or no via of those M7 straps to the M6 or M8 straps.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getBBox]
  }
}
if {[llength $srams] == 0} {
  error "top_pdn_post: no SRAM in the block"
}

proc inside {box rect} {
  expr {[$box xMin] >= [$rect xMin] && [$box xMax] <= [$rect xMax] &&
        [$box yMin] >= [$rect yMin] && [$box yMax] <= [$rect yMax]}
}

proc covered {box straps} {
  foreach strap $straps {
    if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax] &&
        [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set removed [dict create via67 0 via78 0 landing 0 via56 0]
set kept [dict create M6-M7 0 M7-M8 0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set straps {}
    set m7_straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        switch -- [[$box getTechLayer] getName] {
          M6 { lappend straps $box }
          M7 { lappend m7_straps $box }
        }
      }
    }
    set doomed {}
    foreach box [$swire getWires] {
      set over 0
      foreach sram $srams {
        if {[inside $box $sram]} {
          set over 1
          break
        }
      }
      if {!$over} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {($layers eq "M6-M7" && [covered $box $m7_straps] && [covered $box $straps]) ||
            ($layers eq "M7-M8" && [covered $box $m7_straps])} {
          dict incr kept $layers
          continue
        }
        switch -- $layers {
          M6-M7 { lappend doomed $box; dict incr removed via67 }
          M7-M8 { lappend doomed $box; dict incr removed via78 }
          M5-M6 {
            set covered 0
            foreach strap $straps {
              if {[$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax] &&
                  [$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]} {
                set covered 1
                break
              }
            }
            if {!$covered} {
              lappend doomed $box
              dict incr removed via56
            }
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"} {
        lappend doomed $box
        dict incr removed landing
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "top_pdn_post: over [llength $srams] SRAMs removed [dict get $removed via56] M5-M6, [dict get $removed via67] M6-M7 and [dict get $removed via78] M7-M8 vias and [dict get $removed landing] M6 landings; kept [dict get $kept M6-M7] M6-M7 and [dict get $kept M7-M8] M7-M8 vias of the M7 straps"
# With the SRAM grid's M7 straps (top_pdn.tcl) pdngen puts no core stack over
# an SRAM (top-r14's floorplan, without them, had
# 240 stacks over the SRAMs removed here). The removal stays in case a
# change of the grid brings them back; the straps' own vias must be there.
if {[dict get $kept M6-M7] == 0 || [dict get $kept M7-M8] == 0} {
  error "top_pdn_post: the SRAM grid's M7 straps have no vias to M6 or M8"
}
