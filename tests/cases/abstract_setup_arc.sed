/pin("s_vis_tdata\[5\]")/,/timing_type : setup_rising;/{
  /timing_type : setup_rising;/{
    n
    n
    s/values("[-0-9.]*")/values("500.00000")/
  }
}
