source flow/setup.tcl
load_stage global_place
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# electrical repair
buffer_ports
repair_design
detailed_placement

# setup repair
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained
write_db $build/place.odb

# slow corner after placement
estimate_parasitics -placement
report_design_area
report_wns -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 3

# congestion as the router will see it
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -digits 3

