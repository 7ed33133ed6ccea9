# Ties the scan input of one tile flop low, which cuts its chain in two.
/ \\op_data_q\[100\]\$_DFF_P_  (/,/;/s/\.SI([^)]*)/.SI(1'b0)/
