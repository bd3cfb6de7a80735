# Top level, scan shift mode

# Shift clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macro views
# The segment table and clamp-count macros have a typical view alone, so they take 10% either way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester timing, half the shift period on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_inputs [get_ports {rst_n ing_* scan_in*}]
set fabric_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set core_outputs [get_ports {res_* scan_out*}]
set fabric_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset
# rst_n is asynchronous and enters a two-flop synchronizer in each domain. As
# in functional mode it is bounded and gets no hold check, here within the
# shift period that its input delay and its path share. The tester holds it
# during the shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Shift mode holds scan enable high on every chain
# It is set after the mean arrival is measured, since OpenSTA passes no clock
# edge through a gate whose test enable is held at 1 and would then find no
# register behind the gates.
set_case_analysis 1 [get_ports scan_en]
