source [file join [file dirname [info script]] pins.tcl]
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set west [expr {double([$die xMin]) / $units}]
set east [expr {double([$die xMax]) / $units}]

# NORTH EDGE
# Each weight holds the operand fields' bits (P0, S, flux and G, real before
# imaginary). Clock, reset, scan and the handshake sit in the middle.
set control [concat {op_valid op_data[126] op_data[127] op_credit rst_n clk scan_en} \
  [bits scan_in 4] [bits scan_out 4]]
set north {}
for {set weight 0} {$weight < 18} {incr weight} {
  foreach field {0 18 36 54 72 90 108} {
    lappend north op_data\[[expr {$field + $weight}]\]
  }
  if {$weight == 9} {
    lappend north {*}$control
  }
}
place_edge $north north M5 $west $east

# SOUTH EDGE
# The visibility bus joins the residuals here. With both buses on the north
# edge, the top's broadcast buses overflowed the north band over the tiles in
# global routing (top-g6 and top-g7), while the south band stayed light.
set south {}
for {set weight 0} {$weight < 24} {incr weight} {
  lappend south res_data\[$weight\] res_data\[[expr {24 + $weight}]\]
  lappend south vis_data\[$weight\] vis_data\[[expr {24 + $weight}]\]
  if {$weight == 11} {
    lappend south res_valid res_credit vis_valid vis_credit
  }
}
place_edge $south south M5 $west $east

check_ports_placed
