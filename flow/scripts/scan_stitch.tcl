# SCAN CHAINS
# One chain per scan_in bit. Neighbours in a chain share a clock net wherever
# possible, because the tree builder leaves up to 180 ps between gated and free
# branches and every shift path across that needs hold buffers. So the flops
# are grouped by the net on their clock pin, groups are taken west to east by
# their centre, each group runs a serpentine of stripes, and the whole order
# is cut into equal chains. Chains invert (SDFH has QN only).
# Chains that the RTL already runs through hardened blocks keep their ports:
# only scan_in bits that drive nothing yet get a chain of this level's flops.
set block [ord::get_db_block]

proc drives_nothing {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    return 1
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    return [expr {$output eq "NULL" || [llength [$output getITerms]] == 1}]
  }
  return 0
}

set free_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [drives_nothing $bterm]} {
    lappend free_inputs $index
  }
}
set free_inputs [lsort -integer $free_inputs]

# A level whose chains already run through hardened blocks names the pins
# where they leave the last block (SCAN_CHAIN_TAILS, in scan_out order). Its
# own flops then continue those chains instead of starting new ones.
set tails {}
if {[info exists ::env(SCAN_CHAIN_TAILS)] && [string trim $::env(SCAN_CHAIN_TAILS)] ne ""} {
  set tails $::env(SCAN_CHAIN_TAILS)
}
set chains [expr {[llength $tails] ? [llength $tails] : [llength $free_inputs]}]
if {$chains == 0} {
  error "scan_stitch: no free scan_in port and no chain tail"
}
set site [[lindex [$block getRows] 0] getSite]
set stripe [expr {8 * [$site getHeight]}]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
}

# Order the flops along a serpentine of stripes, north to south.
proc serpentine {flops stripe} {
  set ordered {}
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $stripe}] $flop
  }
  set east 0
  foreach key [lreverse [lsort -integer [dict keys $rows]]] {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

set centres {}
dict for {net flops} $groups {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 0]
  }
  lappend centres [list [expr {$sum / [llength $flops]}] $net]
}
set order {}
foreach centre [lsort -integer -index 0 $centres] {
  lappend order {*}[serpentine [dict get $groups [lindex $centre 1]] $stripe]
}
if {[llength $order] < $chains} {
  error "scan_stitch: only [llength $order] scan flops for $chains chains"
}

# The net behind a scan input's buffer. A port that drives nothing yet has
# no buffer, since the flow buffers ports before the chains exist, and in
# tile-r3 the tile's scan_in[0] met its first flop directly (sign-off
# electrical, port_buffers): it gets a buffer here.
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] [string map {[ _ ] {}} $name]_buffer]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set chain_net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_chain]
    [$buffer findITerm Y] connect $chain_net
    return $chain_net
  }
  return $net
}

# Moves the scan output from its tie cell to the chain's last flop, through
# a buffer: the last flop's output often feeds logic too. The tile's ports
# have no buffer yet when the chains are stitched, and in release-1 the
# tile's scan_out[1] stayed on the last flop's net beside an inverter (sign-off
# electrical, port_buffers), where repair had buffered the other three. A
# port without a buffer gets one here.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  set buffer ""
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] [string map {[ _ ] {}} $name]_buffer]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    set port_net [odb::dbNet_create $block [string map {[ _ ] {}} $name]_port]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set target [$buffer findITerm A]
  } else {
    set target [$buffer findITerm A]
    set old_net [$target getNet]
  }
  $target disconnect
  $target connect $net
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      break
    }
  }
}

# The net on a block's scan output pin, made if the netlist left it open.
proc tail_net {name} {
  set block [ord::get_db_block]
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan_stitch: no instance $inst_name for chain tail $name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "scan_stitch: no pin $name"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block scan_tail_[string map {/ _ [ _ ] {}} $name]]
  }
  return [$iterm getNet]
}

# Chains that continue from blocks take every chains-th flop of the order
# run from east to west, so that all of them end in the west strip beside
# the scan_out pins.
set count [llength $order]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength $tails]} {
    set members {}
    set reversed [lreverse $order]
    for {set index $chain} {$index < $count} {incr index $chains} {
      lappend members [lindex $reversed $index]
    }
    set port $chain
    set previous [tail_net [lindex $tails $chain]]
  } else {
    set members [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set port [lindex $free_inputs $chain]
    set previous [port_input_net scan_in\[$port\]]
  }
  foreach flop $members {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$qn getNet]
  }
  drive_port scan_out\[$port\] $previous
  puts "scan_stitch: chain $port has [llength $members] flops"
}
