source flow/setup.tcl
package require json

# netlist and the memories it uses
set top [dict get [json::json2dict [read [open $::env(DESIGN_JSON)]]] top]
set netlist $build/synth.v
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read [open $netlist]]]]
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_libraries $macros
read_verilog $netlist
link_design $top
set_dont_use [get_lib_cells $dont_use]
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl

# ties and synthesis buffers
set cell_library sg13g2_stdcell_[dict get $corners slow]
repair_tie_fanout -separation 5 $cell_library/[join $tie_low /]
repair_tie_fanout -separation 5 $cell_library/[join $tie_high /]
remove_buffers

# outline from the synthesized area
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set core_site [$lib findSite $site] }
}
set site_width [expr {double([$core_site getWidth]) / $micron}]
set row_height [expr {double([$core_site getHeight]) / $micron}]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
# the outline of release 1.0, which the report-pin ECO and the top level hold fixed
lassign $die_size die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks $supply_layer

# memory strips
proc sram {name} {
  foreach inst $::srams {
    if {[regexp "^$name\[./\]" [$inst getName]]} { return $inst }
  }
  error "no memory inside $name"
}
proc width {name} { expr {double([[[sram $name] getMaster] getWidth]) / $::micron} }
proc put {name x orientation} {
  set inst [sram $name]
  set x [expr {round($x * $::micron / 5) * 5}]
  if {$orientation eq "R0"} {
    set y [expr {round($::core_y1 * $::micron) - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {round($::core_y0 * $::micron)}]
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
proc left {name} { expr {double([[[sram $name] getBBox] xMin]) / $::micron} }
proc right {name} { expr {double([[[sram $name] getBBox] xMax]) / $::micron} }
proc bottom {name} { expr {double([[[sram $name] getBBox] yMin]) / $::micron} }
proc top {name} { expr {double([[[sram $name] getBBox] yMax]) / $::micron} }

# the east group hangs from the east edge, so the aiding pocket takes up any change in die width
put u_code_ram0 $core_x0 R0
put u_record_ram2 [expr {$core_x1 - [width u_record_ram2]}] R0
put u_record_ram0 [expr {[left u_record_ram2] - $report_gap - [width u_record_ram0]}] R0
put u_bank_ram0 [expr {[left u_record_ram0] - $bank_gap - [width u_bank_ram0]}] R0

put u_code_ram1 $core_x0 MX
put u_sample_ram [expr {[right u_code_ram1] + $sample_gap}] MX
put u_bank_ram1 [left u_bank_ram0] MX
put u_record_ram1 [left u_record_ram0] MX

foreach inst $srams {
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([[$inst getBBox] xMin]) / $micron}] [expr {double([[$inst getBBox] yMin]) / $micron}]]
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach strip [list $north_strip $south_strip] {
  set names [lsort -command {apply {{a b} { expr {[left $a] < [left $b] ? -1 : 1} }}} $strip]
  foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
    set gap [expr {[left $east] - [right $west]}]
    if {$gap >= $narrow_channel} continue
    set y0 [expr {min([bottom $west], [bottom $east])}]
    set y1 [expr {max([top $west], [top $east])}]
    create_blockage -soft -region [list [right $west] $y0 [left $east] $y1]
    puts [format "soft blockage between %s and %s, %.2f um" $west $east $gap]
  }
}

# room for the later pin move, east of the report port
# the detailed placer treats a blockage with a density limit as a full one, so the cap is built from strips of hard blockage
set east_x0 [left u_record_ram2]
set east_y1 [expr {[bottom u_record_ram2] - $macro_halo}]
set east_pitch [expr {$east_opening / ($east_density / 100.0)}]
for {set x $east_x0} {$x + $east_opening < $core_x1} {set x [expr {$x + $east_pitch}]} {
  create_blockage -region [list [expr {$x + $east_opening}] $core_y0 [expr {min($core_x1, $x + $east_pitch)}] $east_y1]
}

# spare gates, inputs tied low
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_lo]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net
set spares [list $tie]
set index 0
foreach master $spare_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] spare_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
  }
  lappend spares $inst
  incr index
}
set row_index [expr {int(($east_y1 - $core_y0) / $row_height / 2) - 12}]
set column 0
foreach inst $spares {
  set x [expr {$east_x0 + (2 * $column + 1) * $east_pitch + 1.0}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {round(($core_y0 + $row_index * $row_height) * $micron)}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { $inst setOrient [$row getOrient] }
  }
  $inst setLocation [expr {round($x * $micron)}] $y
  $inst setPlacementStatus FIRM
  incr column
  if {$column == 6} {
    set column 0
    incr row_index 8
  }
}

# pins
set aid_x0 [expr {[right u_code_ram0] + $macro_halo}]
set aid_x1 [expr {[left u_bank_ram0] - $macro_halo - 30.0}]
set_io_pin_constraint -pin_names [get_ports {aid_*}] -region top:$aid_x0-$aid_x1
set_io_pin_constraint -pin_names [get_ports core_clk] -region top:$aid_x1-[expr {$aid_x1 + 20.0}]
set_io_pin_constraint -pin_names [get_ports {rpt_*}] \
  -region top:[expr {[right u_record_ram0] + 5.0}]-[expr {[left u_record_ram2] - 5.0}]
set_io_pin_constraint -pin_names [get_ports {fe_* sample_clk sample_rst_n}] \
  -region bottom:[expr {[right u_code_ram1] + 5.0}]-[expr {[left u_sample_ram] - 5.0}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n fabric_clk fabric_rst_n ahb_* scan_* test_mode}] \
  -region left:[expr {[top u_code_ram1] + $macro_halo}]-[expr {[bottom u_code_ram0] - $macro_halo}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# checks
set failures 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] % 5 || [$box yMin] % 5} { puts "ERROR: [$inst getName] is off the manufacturing grid"; incr failures }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: [$inst getName] leaves the core"; incr failures
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      puts "ERROR: [$inst getName] overlaps [$other getName]"; incr failures
    }
  }
}
if {$failures} { error "$failures illegal macro placements" }
check_constrained

# scan flops, before the power grid
# they follow the timing checks because their scan inputs stay open until the chains are stitched after global placement
source flow/scan_replace.tcl

write_db $build/floorplan.odb
