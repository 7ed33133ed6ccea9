# LIBRARIES
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set here [file dirname [file normalize [info script]]]
define_corners slow fast
foreach flavour {LVT RVT SLVT} {
  foreach {corner code} {slow SS fast FF} {
    foreach name [list INVBUF_${flavour}_${code}_nldm_220122.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
        SEQ_${flavour}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# DESIGN
read_verilog $here/slvt_over_cap.v
link_design slvt_over_cap
create_clock -name clk -period 943 [get_ports clk]

# Two of the five logic cells are SLVT, so the step must stop before any swap.
source $here/../../flow/scripts/vt_assign.tcl
