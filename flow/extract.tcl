source flow/setup.tcl
# extraction rewrites the router's patches in the session's database, so it runs in a session of its own
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
