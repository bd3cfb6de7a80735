# Clock uncertainty of a partition at 25 ps for setup against the top's 30 ps,
# for make budget-constraints LANE_SDC=... to fail on
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
