source flow/setup.tcl
# from the tree on, the functional constraints hold the scan controls still, and shift-mode hold is
# mended in a session of its own, since with test_mode free it reaches every domain's resets as data
set ::env(FLOW_SDC) $backend_sdc
load_stage place
set_routing_layers -signal [join $signal_layers -]
# the tree is built, sized and balanced on clock wires as sign-off reads them at the slow corner
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance [expr {$clock_wire_capacitance * $clock_slow_capacitance_scale}]
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# memories leave the tree builder
# with the SRAM clock pins in its tree, the builder balanced the register tree against its macro tree by five
# buf_8 at the root, which left the tree 0.15 ns over its insertion target, so each column of memories gets
# its own branch from the trunk once the register tree stands
set sram_clock_pins {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_clock_pins $iterm }
}
if {[llength $sram_clock_pins] != 8} { error "expected 8 memory clock pins on core_clk, found [llength $sram_clock_pins]" }
foreach iterm $sram_clock_pins { $iterm disconnect }
estimate_parasitics -placement

repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# clocks propagated from here on
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# clock nets above the fanout limit get one more level, eight loads a buffer in order of position
proc clock_nets {port} {
  set nets {}
  set pending [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $nets
}
set split 0
foreach port {core_clk sample_clk fabric_clk} {
  foreach net [clock_nets $port] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $cts_cluster_size} continue
    set placed {}
    foreach pin $loads {
      set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
      lappend placed [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}] $pin]
    }
    set placed [lsort -real -index 0 $placed]
    for {set i 0} {$i < [llength $placed]} {incr i $cts_cluster_size} {
      set group [lrange $placed $i [expr {$i + $cts_cluster_size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
      insert_buffer -net $net -load_pins [lmap entry $group { lindex $entry 2 }] -buffer_cell [lindex $cts_buffers end] \
        -location [list $x $y] -buffer_name clksplit_$split -net_name clksplit_${split}_net
      incr split
    }
  }
}
puts "clock nets over the fanout limit: $split buffers added"
estimate_parasitics -placement

# leaf buffers on the smallest size that holds the slew target at the slow corner
# a leaf drives only sinks, registers or clock gates, so its size changes no other leaf's slew; the levels above
# keep the builder's buf_8, since on buf_2 throughout the core tree's mean insertion rose from 2.70 to 3.85 ns
proc leaf_buffers {} {
  set cells {}
  foreach port {core_clk sample_clk fabric_clk} {
    foreach net [clock_nets $port] {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver]} continue
      set cell [get_cells -of_objects $driver]
      if {[get_property [get_lib_cells -of_objects $cell] name] ni $::clock_buffer_sizes} continue
      set leaf 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set leaf 0 }
      }
      if {$leaf} { lappend cells $cell }
    }
  }
  return $cells
}
proc worst_load_slew {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set sized [leaf_buffers]
foreach cell $sized { replace_cell $cell [lindex $clock_buffer_sizes 0] }
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
  set upsized 0
  foreach cell $sized {
    if {[worst_load_slew $cell] <= $clock_slew_target} continue
    set size [lsearch $clock_buffer_sizes [get_property [get_lib_cells -of_objects $cell] name]]
    if {$size < [llength $clock_buffer_sizes] - 1} {
      replace_cell $cell [lindex $clock_buffer_sizes [expr {$size + 1}]]
      incr upsized
    }
  }
  puts "clock sizing round $round: $upsized buffers one size up"
  if {!$upsized} break
  estimate_parasitics -placement
}
set over 0
foreach cell $sized { if {[worst_load_slew $cell] > $clock_slew_target} { incr over } }
foreach size $clock_buffer_sizes {
  puts [format "clock buffers on %s: %d" $size [llength [lsearch -all [lmap cell $sized { get_property [get_lib_cells -of_objects $cell] name }] $size]]]
}
puts "clock buffers over the [format %.2f $clock_slew_target] ns slew target: $over"

# sinks of the core clock, by the clock gate in front of them
# a pin whose cell passes the clock on is part of the tree, every other pin is a sink
proc clock_groups {port} {
  set groups [dict create]
  set pending [list [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] free]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net group
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend pending [list [get_nets -of_objects $output] $group]
      } elseif {$master eq "sg13g2_slgcp_1" && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend pending [list [get_nets -of_objects $output] [get_full_name $cell]]
      } else {
        dict lappend groups $group $pin
      }
    }
  }
  return $groups
}

# late arrival at the slow corner, which carries the 5% late derate
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins] / 1.05}
}

# gated branches
# the tree builder balances a clock gate's branch against the free tree from its own delay model, which left
# whole branches up to 0.3 ns early or late, so an early branch gets buffers between its gate and its tree,
# and a late gate moves up one level of the tree
proc skip_stage {gate} {
  set net [get_nets -of_objects [get_pins $gate/CLK]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} { return 0 }
  set cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf* [get_property [get_lib_cells -of_objects $cell] name]]} { return 0 }
  set upstream [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  if {[llength [get_pins -of_objects $upstream -filter "direction == input"]] >= $::cts_cluster_size} { return 0 }
  # a buffer that drives only this gate goes, through the resizer, so that the parasitics stay consistent
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    remove_buffers [get_full_name $cell]
    return 1
  }
  set iterm [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $upstream]
  # an edit outside the resizer leaves stale parasitics, which stop its next command (EST-0104)
  estimate_parasitics -placement
  return 1
}
set added 0
set removed 0
for {set pass 0} {$pass < 3} {incr pass} {
  set groups [clock_groups core_clk]
  set free_mean [late_mean [dict get $groups free]]
  set offsets {}
  dict for {gate pins} $groups {
    if {$gate ne "free"} { dict set offsets $gate [expr {[late_mean $pins] - $free_mean}] }
  }
  set changes 0
  dict for {gate offset} $offsets {
    set pins [dict get $groups $gate]
    if {$pass == 0 || abs($offset) > $gate_tolerance} {
      puts [format "pass %d: branch %s, %d sinks, %+.3f ns from the free tree" $pass $gate [llength $pins] $offset]
    }
    if {$offset < -$gate_tolerance} {
      set gclk [get_nets -of_objects [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
      set load [lindex [get_pins -of_objects $gclk -filter "direction == input"] 0]
      set location [[sta::sta_to_db_inst [$load instance]] getLocation]
      set name clkbalance_$added
      insert_buffer -net $gclk -buffer_cell $trunk_pad -buffer_name $name -net_name ${name}_net \
        -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]]
      incr added
      incr changes
    } elseif {$offset > $gate_tolerance && [skip_stage $gate]} {
      incr removed
      incr changes
    }
  }
  if {!$changes} break
  estimate_parasitics -placement
}
puts "gated branches: $added buffers added, $removed gates moved up"

# trunk from the pin into the band
# the stages are placed along the pin's column to the band's top edge and on to the roots of the tree,
# and inserted from the far end, since each insert_buffer goes between the port and everything below it
proc sram_bottom {} {
  set y {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} { lappend y [[$inst getBBox] yMin] }
  }
  tcl::mathfunc::min {*}$y
}
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y [expr {[$pin_box yMin] / double($micron)}]
set band_y [expr {[sram_bottom] / double($micron) - $macro_halo}]
set root_x 0.0
set root_y 0.0
set roots [$port_net getITerms]
foreach iterm $roots {
  set location [[$iterm getInst] getLocation]
  set root_x [expr {$root_x + [lindex $location 0] / double($micron) / [llength $roots]}]
  set root_y [expr {$root_y + [lindex $location 1] / double($micron) / [llength $roots]}]
}
set corners_of_trunk [list [list $pin_x $pin_y] [list $pin_x $band_y] [list $root_x $root_y]]
set stages {}
foreach from [lrange $corners_of_trunk 0 end-1] to [lrange $corners_of_trunk 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  for {set i 0} {$i < $count} {incr i} {
    set t [expr {($i + 0.5) / $count}]
    lappend stages [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
  }
}
set index [llength $stages]
foreach stage [lreverse $stages] {
  incr index -1
  insert_buffer -net core_clk -buffer_cell $trunk_buffer -location $stage \
    -buffer_name clktrunk_$index -net_name clktrunk_${index}_net
}
estimate_parasitics -placement

# One root pad moves the mean by about 0.11 ns, and a buffer size by 0.02 to 0.03 ns, against a window of
# 0.1 ns that routing then shifts, so the mean is trimmed by the best single change, in turn, of one more
# buffer at the root or another size for a root buffer.
set clock_trim_tolerance 0.01
proc trim_root {port location sinks target} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 6 && abs([late_mean $sinks] - $target) > $::clock_trim_tolerance} {incr round} {
    set best [list [expr {abs([late_mean $sinks] - $target)}] none {}]
    foreach cell [concat $::trunk_pad $::clock_fine_pads] {
      set net [[[$block findBTerm $port] getNet] getName]
      insert_buffer -net $net -buffer_cell $cell -location $location -buffer_name ${port}_trim_$round -net_name ${port}_trim_${round}_net
      estimate_parasitics -placement
      set miss [expr {abs([late_mean $sinks] - $target)}]
      if {$miss < [lindex $best 0] - 0.002} { set best [list $miss add $cell] }
      set pad [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
      if {[llength $pad] != 1 || ![string match ${port}_trim_$round* [get_full_name $pad]]} { error "$port: the trial pad on $net is not alone" }
      remove_buffers $pad
      estimate_parasitics -placement
    }
    foreach pad [get_cells -quiet "${port}_pad_* ${port}_trim_*"] {
      set size [get_property [get_lib_cells -of_objects $pad] name]
      if {$size ni [concat $::trunk_pad $::clock_fine_pads]} continue
      foreach cell [concat $::trunk_pad $::clock_fine_pads] {
        if {$cell eq $size} continue
        replace_cell $pad $cell
        estimate_parasitics -placement
        set miss [expr {abs([late_mean $sinks] - $target)}]
        if {$miss < [lindex $best 0] - 0.002} { set best [list $miss resize [list [get_full_name $pad] $cell]] }
      }
      replace_cell $pad $size
      estimate_parasitics -placement
    }
    lassign $best miss move what
    if {$move eq "none"} break
    if {$move eq "add"} {
      set net [[[$block findBTerm $port] getNet] getName]
      insert_buffer -net $net -buffer_cell $what -location $location -buffer_name ${port}_trim_$round -net_name ${port}_trim_${round}_net
    } else {
      replace_cell [get_cells [lindex $what 0]] [lindex $what 1]
    }
    estimate_parasitics -placement
    puts [format "%s: trim %s %s, mean %.3f ns" $port $move $what [late_mean $sinks]]
  }
}

# delay at the root of a tree, up to the insertion that the neighbours are balanced to
# a delay cell goes in while the shortfall exceeds its own delay, a buffer for the rest, and a pad that leaves
# the mean further from the target than it was comes out again
proc pad_root {port net location} {
  set sinks [concat {*}[dict values [clock_groups $port]]]
  set target $::clock_insertion
  if {[dict exists $::clock_route_allowance $port]} { set target [expr {$target - [dict get $::clock_route_allowance $port]}] }
  set count 0
  while {$target - [late_mean $sinks] > $::gate_tolerance && $count < 40} {
    set before [late_mean $sinks]
    set cell [expr {$target - $before > $::clock_delay_step ? $::clock_delay_cell : $::trunk_pad}]
    insert_buffer -net $net -buffer_cell $cell -location $location -buffer_name ${port}_pad_$count -net_name ${port}_pad_${count}_net
    estimate_parasitics -placement
    if {abs([late_mean $sinks] - $target) > abs($before - $target)} {
      # the net's one load is the pad just inserted, whatever number insert_buffer appended to its name
      set pad [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == input"]]]
      if {[llength $pad] != 1 || ![string match ${port}_pad_$count* $pad]} { error "$port: the last pad on $net is not alone ($pad)" }
      puts [format "%s: pad %s would take the mean from %.3f to %.3f ns, removed" $port $pad $before [late_mean $sinks]]
      remove_buffers $pad
      estimate_parasitics -placement
      break
    }
    incr count
  }
  # the last pad on the buffer size that brings the mean nearest the target, since one buf_4 moves it by
  # about 0.2 ns
  set pad [get_cells -quiet -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  if {$count > 0 && [llength $pad] == 1 && [get_property [get_lib_cells -of_objects $pad] name] eq $::trunk_pad} {
    set best [list [expr {abs([late_mean $sinks] - $target)}] $::trunk_pad]
    foreach cell $::clock_fine_pads {
      replace_cell $pad $cell
      estimate_parasitics -placement
      set miss [expr {abs([late_mean $sinks] - $target)}]
      if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    replace_cell $pad [lindex $best 1]
    estimate_parasitics -placement
    puts [format "%s: last pad on %s" $port [lindex $best 1]]
  }
  trim_root $port $location $sinks $target
  puts [format "%s: %d cells at the root, mean insertion %.3f ns over %d sinks" $port $count [late_mean $sinks] [llength $sinks]]
  if {abs([late_mean $sinks] - $target) > $::gate_tolerance} {
    puts [format "%s: mean insertion %.3f ns, off the %.2f ns target by more than %.2f ns" $port [late_mean $sinks] $target $::gate_tolerance]
  }
}

# the trunk's end, found by walking its stages from the pin, since insert_buffer may rename what it adds
set trunk_end [[$block findBTerm core_clk] getNet]
foreach stage $stages {
  set loads [lmap iterm [$trunk_end getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "the core clock trunk branches at [$trunk_end getName]" }
  set trunk_end [[[lindex $loads 0] getInst] findITerm X]
  set trunk_end [$trunk_end getNet]
}
puts "core clock trunk: [llength $stages] stages, ending on [$trunk_end getName]"

# memory branches
# one chain of trunk buffers from the trunk's end to each column of memories, then delay at each clock pin
# up to the registers' mean less a small advance, which the read paths out of the memories use
set sram_target [expr {[late_mean [concat {*}[dict values [clock_groups core_clk]]]] - $sram_clock_advance}]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}
set columns {}
foreach iterm [lsort -command {apply {{a b} { expr {[lindex [pin_center $a] 0] < [lindex [pin_center $b] 0] ? -1 : 1} }}} $sram_clock_pins] {
  set last [lindex $columns end]
  if {[llength $last] && abs([lindex [pin_center $iterm] 0] - [lindex [pin_center [lindex $last 0]] 0]) < $sram_column_width} {
    lset columns end [concat $last [list $iterm]]
  } else {
    lappend columns [list $iterm]
  }
}
set column_index 0
set sram_cells 0
foreach column $columns {
  foreach iterm $column { $iterm connect $trunk_end }
  estimate_parasitics -placement
  set x1 [expr {[tcl::mathop::+ {*}[lmap iterm $column { lindex [pin_center $iterm] 0 }]] / [llength $column]}]
  set y1 [expr {[tcl::mathop::+ {*}[lmap iterm $column { lindex [pin_center $iterm] 1 }]] / [llength $column]}]
  lassign [lindex $stages end] x0 y0
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $sram_clock_spacing)))}]
  set loads [lmap iterm $column { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set t [expr {($i + 0.5) / $count}]
    set name sramclk_${column_index}_$i
    insert_buffer -net [$trunk_end getName] -load_pins $loads -buffer_cell $trunk_buffer -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set loads [get_pins [[$driver getInst] getName]/A]
    incr sram_cells
  }
  foreach iterm $column {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set pad 0
    if {[llength $column] > 1} {
      set name sramclk_${column_index}_leaf_[incr pad]
      insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $trunk_pad -location [pin_center $iterm] \
        -buffer_name $name -net_name ${name}_net
      incr sram_cells
      estimate_parasitics -placement
    }
    while {$sram_target - [late_mean $pin] > $gate_tolerance && $pad < 20} {
      set cell [expr {$sram_target - [late_mean $pin] > $clock_delay_step ? $clock_delay_cell : $trunk_pad}]
      set name sramclk_${column_index}_pad_[incr pad]
      insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell $cell -location [pin_center $iterm] \
        -buffer_name $name -net_name ${name}_net
      incr sram_cells
      estimate_parasitics -placement
    }
    puts [format "%s: %.3f ns, target %.3f ns" [get_full_name $pin] [late_mean $pin] $sram_target]
  }
  incr column_index
}
puts "memory branches: [llength $columns] columns, $sram_cells cells"

# the core tree's pad goes at the trunk's start, where it drives one trunk stage and delays the register tree
# and the memory branches alike, once the memory branches load the trunk's end: padded before them, at the
# trunk's end, one buf_4 drove the whole tree and the mean rose from under 2.65 to 3.013 ns at the stage's end
pad_root core_clk [[[$block findBTerm core_clk] getNet] getName] [lindex $stages 0]

# sample and fabric trees, delayed at their pins to the same insertion
# the delay cells stand in the band next to the pin, since the narrow pin gaps between SRAMs spread
# them apart when legalised, which added 0.1 ns at the sample pin
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] / double($micron) + $macro_halo)}]
  }
}
foreach port {sample_clk fabric_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $micron, $core_margin + 5.0), [[$block getDieArea] xMax] / $micron - $core_margin - 5.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $micron, $band_bottom + 5.0), $band_y - 5.0)}]
  pad_root $port [[[$block findBTerm $port] getNet] getName] [list $x $y]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# timing repair with the tree in place
# a scan control held by case analysis is constant, and repair_design would skip its net
catch {unset_case_analysis [get_ports {scan_en test_mode}]}
repair_design
read_constraints $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_constrained
write_db $build/cts.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
