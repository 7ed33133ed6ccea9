# Every register of the RTL keeps its name and its next state, for sign-off's
# rtl check. X entries go to 0, since Yosys otherwise picks their values (the
# phasors' start tables). Arrays become registers before memory_dff can fold
# registers into read ports. keep stops opt_merge from joining equal
# registers of different names, such as the feeders' stage and u_phase.step.
setundef -zero
memory_collect
memory_map
setattr -set keep 1 {t:$dff}
