source flow/setup.tcl
load_stage pdn

set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
source flow/scan_stitch.tcl

# ties shared by their neighbouring loads
source flow/share_ties.tcl
share_ties [lindex $tie_high 0]
share_ties [lindex $tie_low 0]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_wns -max -digits 3
report_tns -digits 3
write_db $build/global_place.odb
