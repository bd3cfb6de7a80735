# Global routing
source flow/settings/openroad.tcl
read_corners {SS FF}
read_db $build_dir/cts.odb
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -clock $clock_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
estimate_parasitics -placement
constrain_partition_budgets

# Route and stop on any overflow
set congestion $report_dir/congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_report_file $congestion -congestion_iterations 50 -allow_congestion -verbose
proc check_overflow {congestion step} {
  if {[file exists $congestion] && [file size $congestion] > 0} {
    utl::error FLW 20 "global routing overflows after $step, see $congestion"
  }
}
check_overflow $congestion "global routing"
estimate_parasitics -global_routing
report_timing_summary $report_dir/global_route_start.txt

# Repair slew and capacitance on the routed wires
# Extracted wires load the drivers more than the router's estimate, so the
# limits are taken with a margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup, then hold with a margin, at both corners
# Hold is repaired between the clocks too, as the shift mode times it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
cross_clock_hold 1
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
cross_clock_hold 0
file delete -force $congestion
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Route again from scratch where the repairs left an overflow
# The incremental routes take no congestion iterations. A route from scratch
# changes the wires that the repairs were timed on, so it is kept for need.
# The router's own verdict decides here, since the report can still list a
# gcell of the two-dimensional estimate that layer assignment has cleared
# (one such gcell stopped the partition with a total overflow of 0).
if {[file exists $congestion] && [file size $congestion] > 0} {
  file delete -force $congestion
  if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50} message]} {
    utl::error FLW 20 "global routing overflows after the second global routing: $message"
  }
}

# Check antennas
check_antennas -report_file $report_dir/antennas_global_route.txt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
write_db $build_dir/global_route.odb
report_timing_summary $report_dir/global_route_timing.txt
report_runtime "global route"
