source flow/setup.tcl
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
load_stage eco_pins
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
read_spef $build/eco_pins.spef

source eco/stream_slack.tcl
stream_slack "before sizing"
remove_fillers
global_route -start_incremental

# the east-edge pins add up to 0.8 mm of wire ahead of the report port's load enables, which the
# base sized for pins beside them, so the weak gates on the report-input paths are sized up by one step
# against the extracted wires until every such path has the target's slack
set target 0.45
set inputs [get_ports -filter "direction == input" rpt_*]
set sized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -from $inputs -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $sized $name] && [dict get $sized $name] == $round} continue
      if {![regexp {^(sg13g2_[a-z0-9]+)_([12])$} [get_property $inst ref_name] -> family drive]} continue
      if {[regexp {^sg13g2_(sdf|dl|tie|antenna)} $family] || [[$block findInst $name] isDoNotTouch]} continue
      set larger ${family}_[expr {2 * $drive}]
      if {[[ord::get_db] findMaster $larger] eq "NULL"} continue
      replace_cell $inst $larger
      dict set sized $name $round
      incr count
    }
  }
  puts [format "eco sizing round %d: %d paths below %.2f ns, %d cells sized up" $round [llength $paths] $target $count]
  if {!$count} break
}
stream_slack "after sizing, before routing"

# only the sized cells move, and their nets are routed again
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend existing $inst
  }
}
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }
set touched [dict create]
dict for {name round} $sized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $sized] cells sized up, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_sizing_congestion.rpt
detailed_route -output_drc $build/eco_sizing_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -iterations 1
  detailed_placement
  global_connect
  detailed_route -output_drc $build/eco_sizing_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/eco_sizing_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $build/eco.odb
