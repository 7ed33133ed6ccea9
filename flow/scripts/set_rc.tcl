source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The stage SDCs that the flow writes with write_sdc lose set_timing_derate,
# so every stage sets the derates again here, after its SDC.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
