# expect: MISS setup clk_sl0
# A setup uncertainty of more than a whole period on the first slice clock, which no path can meet.
set_clock_uncertainty -setup 1200 [get_clocks clk_sl0]
