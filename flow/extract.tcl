# Extraction of the first round of the routed repair
# The second round times its repair from these parasitics. The database is
# only read, since extraction drops the router's patches.
source flow/settings/openroad.tcl
set database $::env(DATABASE)
read_db $build_dir/$database.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$database.spef
report_runtime "extraction of $database"
