source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# hold in shift mode, where the chains run flop to flop
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 3
write_db $build/cts.odb
