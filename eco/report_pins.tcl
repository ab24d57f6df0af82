source flow/setup.tcl
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
load_stage final
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_spef $build/eco.spef

source eco/stream_slack.tcl

stream_slack before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

global_route -start_incremental

# report stream on the east edge
# the pins keep their west-to-east order, north to south, and end a little below the north-east SRAM
proc sram_named {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $name.* [$inst getName]]} { return $inst }
  }
  error "no memory inside $name"
}
set die [$block getDieArea]
set east_x [expr {[$die xMax] / double($micron)}]
set pin_top [expr {[[[sram_named u_record_ram2] getBBox] yMin] / double($micron) - $macro_halo - 20.0}]
set pin_pitch 1.68
set stream {}
foreach bterm [$block getBTerms] {
  if {![string match rpt_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend stream [list [$box xMin] [$bterm getName]]
}
set index 0
foreach entry [lsort -integer -index 0 $stream] {
  set y [expr {round(($pin_top - $index * $pin_pitch) / 0.42) * 0.42}]
  place_pin -pin_name [lindex $entry 1] -layer [lindex $pin_layers 0] -location [list $east_x $y] -pin_size {0.72 0.2} \
    -force_to_die_boundary
  incr index
}
puts "eco: $index report pins on the east edge, $pin_top um down to [format %.2f $y] um"

# port buffers
# each buffer goes halfway between its pin and the logic, and is sized up for the longer wire
set touched [dict create]
set moved 0
set resized 0
foreach entry $stream {
  set bterm [$block findBTerm [lindex $entry 1]]
  set net [$bterm getNet]
  dict set touched [$net getName] $net
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { error "[$bterm getName] does not end on one port buffer" }
  set buffer [[lindex $iterms 0] getInst]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # a constant bit's tie cell goes next to its pin
  if {[string match sg13g2_tie* [[$buffer getMaster] getName]]} {
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {round($pin_x - 10.0 * $micron)}] [expr {round($pin_y)}]
    incr moved
    continue
  }
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { error "[$bterm getName] ends on [[$buffer getMaster] getName]" }
  set far_side {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    set inner [$iterm getNet]
    dict set touched [$inner getName] $inner
    foreach other [$inner getITerms] {
      if {[$other getInst] ne $buffer} { lappend far_side [[$other getInst] getLocation] }
    }
  }
  set logic_x [expr {[tcl::mathop::+ {*}[lmap point $far_side { lindex $point 0 }]] / double([llength $far_side])}]
  set logic_y [expr {[tcl::mathop::+ {*}[lmap point $far_side { lindex $point 1 }]] / double([llength $far_side])}]
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {round(($logic_x + $pin_x) / 2.0)}] [expr {round(($logic_y + $pin_y) / 2.0)}]
  incr moved
  set size [expr {[$bterm getIoType] eq "INPUT" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  regexp {_(\d+)$} [[$buffer getMaster] getName] -> drive
  if {$drive < [string range $size end end]} {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    incr resized
  }
}
puts "eco: $moved port buffers and tie cells moved, $resized buffers sized up"
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }

# wires of every net on a moved pin or cell are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $eco_build/eco_congestion.rpt
estimate_parasitics -global_routing
stream_slack "after global route"
detailed_route -output_drc $eco_build/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# rerouted nets can break the antenna rule again
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -iterations 1
  detailed_placement
  global_connect
  detailed_route -output_drc $eco_build/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $eco_build/eco_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

# changes against the base
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $added cells added, $changed moved or resized, fill aside"
write_db $eco_build/eco_pins.odb
