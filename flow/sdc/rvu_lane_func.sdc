# Lane partition, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
# Shift paths are timed in the shift mode, so functional mode holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Requests, registered at P1 beside the pins
# Each bus has the latest and earliest arrival that the top gives it, counted
# from the partition's mean clock arrival, with 30 ps late and 10 ps early of
# margin (specification, Partition boundary). The translated address crosses
# the spine after the base add and takes 760 ps. The valid bit enables the P1
# gate, whose clock runs ahead of the tree, so it keeps 650 ps. The operand
# lines follow those of req_op*, which they replace on the operand pins.
set_input_delay {*}$core -max 760 [get_ports req_addr*]
set_input_delay {*}$core -min 50 [get_ports req_addr*]
set_input_delay {*}$core -max 600 [get_ports req_op*]
set_input_delay {*}$core -min 35 [get_ports req_op*]
set_input_delay {*}$core -max 600 [get_ports req_operand*]
set_input_delay {*}$core -min -10 [get_ports req_operand*]
set_input_delay {*}$core -max 600 [get_ports req_pkt_operand*]
set_input_delay {*}$core -min 0 [get_ports req_pkt_operand*]
set_input_delay {*}$core -max 600 [get_ports req_cond*]
set_input_delay {*}$core -min -5 [get_ports req_cond*]
set_input_delay {*}$core -max 650 [get_ports req_valid]
set_input_delay {*}$core -min 40 [get_ports req_valid]

# Root clock gate enable and reset
# Both reach the enable of the root gate, and the reset that of every gate
# below it. The gates are clocked ahead of the partition's tree, while the
# top's registers are balanced to the mean arrival. Referred to the mean
# arrival, 200 ps covers such a register and its wire, and the setup check at
# each gate then takes the insertion delay below it out of the rest of the cycle.
set gate_enables [get_ports {clk_en rst_n}]
set_input_delay {*}$core -max 200 $gate_enables
set_input_delay {*}$core -min -5 $gate_enables

# Responses, registered at P5 beside the pins
# The top takes 600 ps of the P5 to T4 cycle for the wire to its gather
# register on the spine, which leaves the partition 370 ps. The gather
# registers' clock runs late of the partition's mean at FF, so each bus must
# arrive no earlier than the top's hold requirement with 10 ps of margin:
# 40 ps for the value, 35 ps for the status and 25 ps for the valid bit,
# which with the 8 ps hold uncertainty gives the minimum delays below.
set_output_delay {*}$core -max 600 [get_ports rsp_*]
set_output_delay {*}$core -min -32 [get_ports rsp_value*]
set_output_delay {*}$core -min -27 [get_ports rsp_status*]
set_output_delay {*}$core -min -17 [get_ports rsp_valid]

# Scan pins
# Chains shift in their own mode, so here their pins get the request budgets.
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 10 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
