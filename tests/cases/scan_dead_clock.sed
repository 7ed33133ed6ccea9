# Ties the clock of one tile flop low. Its scan links stay intact, so only the
# simulation sees that the chain no longer shifts.
/ \\op_data_q\[100\]\$_DFF_P_  (/,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
