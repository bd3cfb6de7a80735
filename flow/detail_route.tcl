# Detailed routing
source flow/settings/openroad.tcl
read_db $build_dir/global_route.odb
set_routing_layers -clock $clock_layers -signal $signal_layers

# Route and count what the router leaves open
set violations $report_dir/route_drc.rpt
detailed_route \
  -output_drc $violations \
  -droute_end_iter $route_iterations \
  -verbose 1
puts "router violations: [router_markers $violations]"

check_antennas -report_file $report_dir/antennas_route.txt
write_db $build_dir/route.odb

# Extract the routed wires for the timing repair
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
report_runtime "detailed route"
