# Partition constraints with one budget that does not count from the mean clock arrival
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set core [at_mean_arrival clk]
set fixed {-clock clk}
set_input_delay {*}$core -max 760 [get_ports req_addr*]
set_input_delay {*}$core -min 50 [get_ports req_addr*]
set_input_delay {*}$fixed -max 600 [get_ports req_op*]
