source flow/setup.tcl
# from the tree on, the functional constraints hold the scan controls still, and shift-mode hold is
# mended in a session of its own, since with test_mode free it reaches every domain's resets as data
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
pin_access
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair against routed estimates
# slew and capacitance first, with margin: once extracted, one o21ai_1 driving loads 300 um apart read
# 0.5 ps over the 2.507 ns slew limit at the slow corner, and no repair of slew ran after global routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
# setup repair here is slow and moves many cells, so it runs only on a miss
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -verbose
}
repair_timing -hold -hold_margin $route_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect

# fill before detailed routing, plain fill cells only
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas again on the real wires, with the fill lifted to make room for the diodes
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

write_db $build/route.odb
