source flow/setup.tcl
# the last hold misses are mended on the routed database, with extracted parasitics, since the
# global-route estimate read about 0.2 ns of hold too well at the SRAMs' data pins
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set round $::env(ECO_ROUND)
load_stage $from
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# parasitics extracted in a session of their own, for every corner
read_spef $build/$from.spef
puts [format "round %d before: setup %.3f ns, hold %.3f ns over both corners" $round [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators

# the target covers the difference between this extraction and sign-off's, which read up to 0.02 ns apart
set hold_target 0.04

set micron [$block getDbUnitsPerMicron]

# an SRAM's hold time rises from 0.73 to 0.91 ns as its data slew sharpens from 0.38 to 0.18 ns, and
# the router moves neighbouring wires, so SRAM inputs are held to a wider margin
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    lappend sram_inputs $pin
  }
}
set sram_margin 0.25

# the endpoints are listed first, since any later timing query leaves the paths stale (a crash)
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
  dict set endpoints [get_property $path endpoint] [get_property $path slack]
}
foreach path [find_timing_paths -path_delay min -to $sram_inputs -slack_max $sram_margin -group_path_count 2000 -endpoint_path_count 1] {
  dict set endpoints [get_property $path endpoint] [get_property $path slack]
}
# endpoints without the setup room for a delay cell are left as they are
set todo [dict create]
dict for {pin slack} $endpoints {
  if {[get_property $pin slack_max] < 1.0} {
    puts [format "eco: %s left at %.3f ns, too little setup room" [get_full_name $pin] $slack]
  } else {
    dict set todo $pin $slack
  }
}
if {![dict size $todo]} {
  puts "eco: clean, [dict size $endpoints] endpoints under the target and none that a delay cell can mend"
  if {$from ne "eco"} { write_db $build/eco.odb }
  exit
}

# repair with every existing cell held in place
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend existing $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental

# a delay cell in front of each pin under the margin, chosen by the extracted slack
# the resizer's hold repair passed over some SRAM data pins whose miss showed at the slow corner,
# where the macro's hold time is 0.9 ns, and it judges its own buffers by estimated wires
set delayed 0
dict for {pin slack} $todo {
  set cell [expr {$slack < -0.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -load_pins [list $pin] -buffer_cell $cell \
    -location [list $x $y] -buffer_name eco_delay_${round}_$delayed -net_name eco_delay_${round}_${delayed}_net
  incr delayed
}
puts "eco: $delayed delay cells"
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }

# wires of every net that a new cell touches are routed again
set added 0
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# rerouted nets can break the antenna rule again
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -iterations 1
  detailed_placement
  global_connect
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build/eco_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $build/eco.odb

