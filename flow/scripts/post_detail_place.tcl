# SUPPLIES
# Cells added by repair join the supplies here, not at the end of the flow, so
# that every stage's database is whole.
source [file join [file dirname [info script]] supply_connect.tcl]

# SLICES
if {[info exists ::env(SLICES)] && $::env(SLICES)} {
  source [file join [file dirname [info script]] slice_report.tcl]
}
