# The cell that drives the D pin of one register of the residual collector
# is taken out of timing, so that this pin is an unconstrained endpoint that
# the tiles' scan inputs do not reach: make flat-timing must list check_setup
# among the problems of every session.
set sink [get_pins {u_res_bus.sink_data[212]$_DFF_P_/D}]
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]]
