# PRE_FINAL_REPORT_TCL of the top: resistances for M8 and M9, and each
# port's pin shapes drawn as metal, before the final database is written.
source [file join [file dirname [info script]] upper_layer_rc.tcl]
source [file join [file dirname [info script]] pin_metal.tcl]
