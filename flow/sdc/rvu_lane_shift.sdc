# Lane partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macro views
# The bank macros have a typical view alone, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The top drives every pin within 15 to 100 ps. The timing views are written
# at those edges without the driver, because write_timing_model would
# otherwise count it into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Tester timing, half the shift period on each side
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set inputs [get_ports {rst_n clk_en req_* scan_in*}]
set_input_delay {*}$shift -max 5000 $inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# Scan inputs after the top's own tester delay
# The top's scan ports take the tester's 5,000 ps, and its wire to the
# partition pins added up to 326 ps in release 1.2, so the partition's scan
# inputs take 5,400 ps.
set_input_delay {*}$shift -max 5400 [get_ports scan_in*]

# Earliest arrivals as in functional mode
# The top's tree is the same in both modes, so each bus keeps its functional
# earliest arrival.
set_input_delay {*}$shift -min 50 [get_ports req_addr*]
set_input_delay {*}$shift -min 35 [get_ports req_op*]
set_input_delay {*}$shift -min -10 [get_ports req_operand*]
set_input_delay {*}$shift -min 0 [get_ports req_pkt_operand*]
set_input_delay {*}$shift -min -5 [get_ports req_cond*]
set_input_delay {*}$shift -min 40 [get_ports req_valid]
set_input_delay {*}$shift -min -5 [get_ports {clk_en rst_n}]
set_input_delay {*}$shift -min 10 [get_ports scan_in*]
set_output_delay {*}$shift -min -32 [get_ports rsp_value*]
set_output_delay {*}$shift -min -27 [get_ports rsp_status*]
set_output_delay {*}$shift -min -17 [get_ports rsp_valid]

# Shift mode holds scan enable high on every chain
# It is set after the mean arrival is measured, since OpenSTA passes no clock
# edge through a gate whose test enable is held at 1 and would then find no
# register behind the gates.
set_case_analysis 1 [get_ports scan_en]
