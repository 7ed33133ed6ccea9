# A setup uncertainty of a whole shift period, so that every clk path fails
# setup in both modes and make flat-timing must fail on setup.
set_clock_uncertainty -setup 5000 [get_clocks clk]
