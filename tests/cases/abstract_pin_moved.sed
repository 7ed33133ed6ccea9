/^  PIN s_tab_tdata\[7\]$/,/^  END s_tab_tdata\[7\]$/s/RECT .*;/RECT  1.008 0 1.032 0.288 ;/
