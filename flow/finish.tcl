source flow/setup.tcl
# from the tree on, the functional constraints hold the scan controls still, and shift-mode hold is
# mended in a session of its own, since with test_mode free it reaches every domain's resets as data
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
# the base finishes from its clock slew step, the report-pin ECO from its own ECO
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}]

# fill went in before detailed routing, so this stage only checks and writes
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/final_antennas.rpt

# the database and DEF are written before any extraction, which would drop the router's patches
write_db $build/final.odb
write_def $build/final.def
