source flow/setup.tcl
load_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_dont_touch [get_cells {spare_*}]
set_voltage_domain -name Core -power VDD -ground VSS

# rails, and the top straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# memory straps across their Metal4 supply pins
define_pdn_grid -name memories -macro -cells [block_masters] -voltage_domains Core
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $supply_layer]

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build/pdn.odb
