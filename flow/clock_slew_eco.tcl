source flow/setup.tcl
# clock leaves that the routed wires left slower than the slew target are sized up on the routed database,
# since the clock stage sized them on placement estimates and a few spread leaves came out over the target
set ::env(FLOW_SDC) $backend_sdc
set ::clock_tree_built 1
load_stage eco
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
read_spef $build/eco.spef

# the flow's extraction has the nominal capacitance, and sign-off's slow corner 12% more, so the target is
# scaled down by that share of a leaf's slew
set slew_limit [expr {$clock_slew_target / $clock_slow_capacitance_scale}]

# leaves: buffers whose clock net reaches only sinks
proc clock_leaves {} {
  set leaves {}
  foreach port {core_clk sample_clk fabric_clk} {
    set pending [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set leaf 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
          lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          set leaf 0
        }
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$leaf && [llength $driver]} {
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_lib_cells -of_objects $cell] name] in $::clock_buffer_sizes} { lappend leaves $cell }
      }
    }
  }
  return $leaves
}
proc worst_load_slew {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set resize [dict create]
foreach cell [clock_leaves] {
  set slew [worst_load_slew $cell]
  if {$slew <= $slew_limit} continue
  set size [lsearch $clock_buffer_sizes [get_property [get_lib_cells -of_objects $cell] name]]
  if {$size >= [llength $clock_buffer_sizes] - 1} {
    puts [format "clock slew: %s at %.3f ns is already the largest size" [get_full_name $cell] $slew]
    continue
  }
  dict set resize [get_full_name $cell] [lindex $clock_buffer_sizes [expr {$size + 1}]]
  puts [format "clock slew: %s %.3f ns, %s to %s" [get_full_name $cell] $slew \
    [lindex $clock_buffer_sizes $size] [lindex $clock_buffer_sizes [expr {$size + 1}]]]
}
puts "clock slew: [dict size $resize] leaves over [format %.3f $slew_limit] ns at the slow corner"

# Data drivers that the routed wires leave over Liberty's slew limit, held 12% tighter for sign-off's
# capacitance, take the next drive strength of their function. In one build a nor2_1 drove 213 fF of
# spread repair buffers at 2.69 ns, over the limit of 2.51 ns, and the path through it missed setup by
# 0.17 ns at sign-off while the flow's extraction read +0.17 ns.
set data_slew_limit 2.507
set data_limit [expr {$data_slew_limit / $clock_slow_capacitance_scale}]
set strengths {1 2 4 8 16}
set macro_buffers {}
set macro_buffer_cell sg13g2_buf_4

# A macro's pins allow far less slew (0.595 ns on the SRAM data inputs), and in one build a data input of
# record_ram2 reached 0.621 ns at sign-off. A load on a macro is held to the smallest limit in the
# macro's slow Liberty, with the same 12% margin.
set macro_limits {}
foreach master [block_masters] {
  set file [open $kit/sg13g2_sram/lib/${master}_[dict get $sram_corners slow].lib]
  set limits [lmap {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $file]] { set value }]
  close $file
  if {![llength $limits]} { error "$master: no max_transition in its slow Liberty" }
  dict set macro_limits $master [expr {[tcl::mathfunc::min {*}$limits] / $clock_slow_capacitance_scale}]
  puts [format "data slew: loads on %s held to %.3f ns" $master [dict get $macro_limits $master]]
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $resize $name]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [sta::is_clock $pin]} continue
  set worst 0.0
  set over 0
  set macro_loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    set worst [expr {max($worst, $slew)}]
    set load_master [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]
    if {[dict exists $macro_limits $load_master]} {
      set limit [dict get $macro_limits $load_master]
      if {$slew > $limit} { lappend macro_loads [get_full_name $load] }
    } else {
      set limit $data_limit
    }
    if {$slew > $limit} { set over 1 }
  }
  if {!$over} continue
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*)_([0-9]+)$} $master -> function strength]} continue
  set stronger ""
  foreach next [lrange $strengths [expr {[lsearch $strengths $strength] + 1}] end] {
    if {[llength [get_lib_cells -quiet */${function}_$next]]} { set stronger ${function}_$next; break }
  }
  if {$stronger eq "" && [llength $macro_loads]} {
    dict set macro_buffers [get_full_name $net] $macro_loads
    puts [format "data slew: %s (%s) at %.3f ns has no stronger size, a buffer goes in before %s" $name $master \
      $worst [join $macro_loads {, }]]
    continue
  }
  if {$stronger eq ""} {
    puts [format "data slew: %s (%s) at %.3f ns has no stronger size" $name $master $worst]
    continue
  }
  dict set resize $name $stronger
  puts [format "data slew: %s %.3f ns, %s to %s" $name $worst $master $stronger]
}
puts "data slew: [format %.3f $data_limit] ns at the slow corner"

# root pads that the root trim resized to bring each clock's routed mean insertion to its target
source $build/clock_trim_sizes.tcl
dict for {name master} $clock_trim_sizes {
  if {[dict exists $resize $name]} { error "$name: resized both for slew and for the root trim" }
  dict set resize $name $master
  puts "clock trim: $name to $master"
}
if {![dict size $resize] && ![dict size $macro_buffers]} {
  write_db $build/slew.odb
  exit
}

# resize, and let the neighbours make room
# with every other cell held in place, the router kept five violations beside the resized leaves through
# thirty rounds, and with the neighbours free it reached none in four
remove_fillers
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
dict for {name master} $resize {
  replace_cell [get_cells $name] $master
}

# a buffer beside the macro pins of a net whose driver has no stronger size
set buffers 0
set micron [$block getDbUnitsPerMicron]
dict for {net_name loads} $macro_buffers {
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$block findITerm $load] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] / double($micron)}]
  set y [expr {[tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]] / double($micron)}]
  insert_buffer -buffer_cell $macro_buffer_cell -net [get_nets $net_name] -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name macro_slew_buffer_$buffers
  puts "data slew: macro_slew_buffer_$buffers ($macro_buffer_cell) on $net_name near $x $y"
  incr buffers
}
detailed_placement

# wires of every net on a resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $resize $name] && [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "clock slew: [dict size $resize] cells resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/slew_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -iterations 1
  detailed_placement
  global_connect
  detailed_route -output_drc $build/slew_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $build/slew.odb
