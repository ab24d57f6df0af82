source flow/settings.tcl

# targets
set target_die {3832.0 958.0}
set target_channel 60.0
set target_stretch 500.0
set target_stretch_limit 0.60
set target_strips {
  north {R0 {u_code_ram0 u_bank_ram0 u_record_ram0 u_record_ram2}}
  south {MX {u_sample_ram u_code_ram1 u_bank_ram1 u_record_ram1}}
}
set target_sides {
  north {core_clk aid_* rpt_*}
  south {sample_clk sample_rst_n fe_*}
  west {core_rst_n fabric_clk fabric_rst_n ahb_* scan_* test_mode}
}
# the report-pin ECO moves the report stream to the east edge
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) eq "eco"} {
  dict set target_sides north {core_clk aid_*}
  dict set target_sides east {rpt_*}
}
set target_chains {core_clk {0 1 2 3 4 5} fabric_clk {6} sample_clk {7}}
# synchroniser first stages and the reset links' catch flops
set target_sync_first {*.sync_stage$* *.catch_far$*}
proc sync_first {name} {
  foreach pattern $::target_sync_first {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set target_clock_gate sg13g2_slgcp_1
set limits [read [open signoff/reacq.limits.toml]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> target_top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> target_supply_layer

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $detail"
  if {!$ok} { incr ::failures }
}
proc um {value} { expr {double($value) / $::micron} }

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro {wrapper} {
  foreach inst $::macros {
    if {[regexp "^$wrapper\[./\]" [$inst getName]]} { return $inst }
  }
  return ""
}

# utilization
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set start [expr {$property eq "NULL" ? -1.0 : ([$property getValue] + $macro_area) / $core_area}]
puts [format "utilization at the start: %.2f%%, reported, not judged" [expr {100 * $start}]]
verdict outline [expr {abs([um [$die dx]] - [lindex $target_die 0]) < 1e-6 && abs([um [$die dy]] - [lindex $target_die 1]) < 1e-6
                       && $die_size eq $target_die}] \
  [format "die %.2f x %.2f um against %.2f x %.2f um" [um [$die dx]] [um [$die dy]] {*}$target_die]

# macro strips and orientation
dict for {side entry} $target_strips {
  lassign $entry orientation wrappers
  set strip [expr {$side eq "north" ? $north_strip : $south_strip}]
  verdict strip_$side [expr {[lsort $strip] eq [lsort $wrappers]}] "settings list [join $strip {, }]"
  foreach wrapper $wrappers {
    set inst [macro $wrapper]
    if {$inst eq ""} {
      verdict orientation 0 "$wrapper holds no macro"
      continue
    }
    set box [$inst getBBox]
    set flush [expr {$side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend pin_y [[$iterm getBBox] yMin] }
    }
    set pins_low [expr {[tcl::mathfunc::max {*}$pin_y] < [$box yMin] + [$box getDY] / 2}]
    set facing [expr {$side eq "north" ? $pins_low : !$pins_low}]
    verdict orientation [expr {[$inst getOrient] eq $orientation && $flush && $facing}] \
      [format "%s %s at %.2f %.2f, %s the core edge, pins %s the band" $wrapper [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [expr {$flush ? "flush with" : "off"}] [expr {$facing ? "facing" : "away from"}]]
  }
}
foreach {wrapper edge} {u_code_ram0 west u_code_ram1 west u_record_ram2 east} {
  set box [[macro $wrapper] getBBox]
  set flush [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  verdict edge $flush "$wrapper on the $edge core edge"
}

# keep-outs
set halo [expr {round($macro_halo * $micron)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set m [$macro getBBox]
    if {$x > [$m xMin] - $halo && $x < [$m xMax] + $halo && $y > [$m yMin] - $halo && $y < [$m yMax] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
verdict halo [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
verdict channel_setting [expr {$narrow_channel == $target_channel}] "channels under $narrow_channel um are blocked"
foreach strip [list $north_strip $south_strip] {
  set boxes [lsort -integer -index 0 [lmap wrapper $strip {
    set b [[macro $wrapper] getBBox]
    list [$b xMin] [$b xMax] [$b yMin] [$b yMax] $wrapper
  }]]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set gap [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    if {$gap >= $target_channel} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$blockage isSoft] && [$b xMin] <= [lindex $west 1] && [$b xMax] >= [lindex $east 0]} { set covered 1 }
    }
    verdict channel $covered [format "%.2f um between %s and %s" $gap [lindex $west 4] [lindex $east 4]]
  }
}
set east [[macro u_record_ram2] getBBox]
set east_area [expr {double([$core xMax] - [$east xMin]) * ([$east yMin] - $halo - [$core yMin])}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  if {![$blockage isSoft] && [$b xMin] >= [$east xMin] && [$b yMax] <= [$east yMin]} {
    set blocked [expr {$blocked + double([$b getDX]) * [$b getDY]}]
  }
}
set cap [expr {100.0 * (1.0 - $blocked / $east_area)}]
verdict density_cap [expr {$cap <= $east_density + 1.0 && $east_density < 100}] \
  [format "east of the report port %.0f%% of the rows stay open for placement" $cap]
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
verdict spares [expr {$spares > 1}] "$spares spare cells and their tie"

# pin sides
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                  [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set over_macro 0
  foreach macro $macros {
    set m [$macro getBBox]
    if {$side in {north south} && [$box xMax] > [$m xMin] && [$box xMin] < [$m xMax] &&
        ($side eq "north" ? [$m yMax] == [$core yMax] : [$m yMin] == [$core yMin])} { set over_macro 1 }
  }
  if {$side ne $expected || $over_macro} { lappend misplaced "$name on $side" }
  incr counted
}
verdict pin_side [expr {![llength $misplaced]}] "$counted pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $target_supply_layer] getRoutingLevel]
verdict layer_setting [expr {[lindex $signal_layers 1] eq $target_top_layer && $supply_layer eq $target_supply_layer}] \
  "signals up to [lindex $signal_layers 1], supply pins on $supply_layer"
set wrong {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply ? $level != $supply_level : $level > $top_level || $level < 1} {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set end_decode $odb::dbWireDecoder_END_DECODE
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { lappend wrong "[$net getName] strap on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $end_decode} {set op [$decoder next]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend wrong "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
verdict layer [expr {![llength $wrong]}] "[llength $wrong] shapes off their layers [lrange $wrong 0 4]"

# scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# the input port behind a net, through buffers and clock gates
proc source_port {net} {
  set path {}
  while {$net ne "NULL" && ![info exists ::source($net)]} {
    lappend path $net
    set ::source($net) ""
    if {[llength [$net getBTerms]]} {
      set ::source($net) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [driver $net]
    if {$inst eq ""} break
    if {[[$inst getMaster] getName] eq $::target_clock_gate} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set port [expr {$net eq "NULL" ? "" : $::source($net)}]
  foreach step $path { set ::source($step) $port }
  return $port
}

# scan cells and scan outputs that a net feeds, through buffers
proc successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_cells 0
set plain_flops {}
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_cells
    set enable [source_port [[$inst findITerm SCE] getNet]]
    if {$enable ne "scan_en"} { lappend enables "[$inst getName] from '$enable'" }
  } elseif {[string match sg13g2_df* $master] && ![sync_first [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict chain_setting [expr {$scan_chains eq $target_chains}] "settings give chains $scan_chains"

set chained 0
dict for {clock ports} $target_chains {
  set lengths {}
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set cells {}
    while 1 {
      set next [successors $net]
      if {[llength $next] != 1} {
        set end "broken after the last cell, which feeds [llength $next] scan inputs"
        break
      }
      set next [lindex $next 0]
      if {$next eq "scan_out\[$port\]"} {
        set end ok
        break
      }
      if {[string match scan_out* $next]} {
        set end "ends on $next"
        break
      }
      if {[info exists on_chain($next)]} {
        set end "loops back to [$next getName]"
        break
      }
      set on_chain($next) $port
      lappend cells $next
      set net [[$next findITerm Q] getNet]
    }
    set foreign [lmap cell $cells {
      set domain [source_port [[$cell findITerm CLK] getNet]]
      if {$domain eq $clock} continue
      list [$cell getName] $domain
    }]
    set last [expr {[llength $cells] ? [[lindex $cells end] getName] : "nothing"}]
    set first_stage [sync_first $last]
    set detail "$port on $clock, [llength $cells] cells, [expr {$end eq "ok" ? "ends on $last" : $end}]"
    if {[llength $foreign]} { append detail ", [llength $foreign] cells of other domains [lrange $foreign 0 2]" }
    if {$first_stage} { append detail ", a synchroniser's first stage" }
    verdict chain [expr {$end eq "ok" && ![llength $foreign] && !$first_stage}] $detail
    lappend lengths [llength $cells]
    incr chained [llength $cells]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict chain_balance [expr {$spread <= 1}] "$clock chains of [join $lengths {, }] cells"
}
verdict scan_cover [expr {$scan_cells && $chained == $scan_cells && ![llength $plain_flops]}] \
  "$chained of $scan_cells scan cells on chains, [llength $plain_flops] plain flops besides synchroniser first stages [lrange $plain_flops 0 4]"
verdict scan_enable [expr {$scan_cells && ![llength $enables]}] \
  "[llength $enables] scan cells not enabled from scan_en [lrange $enables 0 4]"

# band utilization by stretch
set x0 [um [$core xMin]]
set bins [expr {int(ceil([um [$core dx]]))}]
set cells [lrepeat $bins 0.0]
set room [lrepeat $bins 0.0]
proc spread {listname xmin xmax height} {
  upvar $listname bins
  set first [expr {max(0, int(floor($xmin - $::x0)))}]
  set last [expr {min([llength $bins] - 1, int(floor($xmax - $::x0)))}]
  for {set i $first} {$i <= $last} {incr i} {
    set overlap [expr {min($xmax, $::x0 + $i + 1) - max($xmin, $::x0 + $i)}]
    if {$overlap > 0} { lset bins $i [expr {[lindex $bins $i] + $overlap * $height}] }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread room [um [$box xMin]] [um [$box xMax]] [um [$box dy]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  spread cells [um [$box xMin]] [um [$box xMax]] [um [$box getDY]]
}
set width [expr {int($target_stretch)}]
set worst 0.0
set worst_at 0
for {set start 0} {$start + $width <= $bins} {incr start 10} {
  set used [tcl::mathop::+ {*}[lrange $cells $start [expr {$start + $width - 1}]]]
  set free [tcl::mathop::+ {*}[lrange $room $start [expr {$start + $width - 1}]]]
  if {$free > 0 && $used / $free > $worst} {
    set worst [expr {$used / $free}]
    set worst_at $start
  }
}
puts "stretch  from um  to um  cells um2  rows um2  utilization"
for {set start 0} {$start < $bins} {incr start $width} {
  set end [expr {min($bins, $start + $width) - 1}]
  set used [tcl::mathop::+ {*}[lrange $cells $start $end]]
  set free [tcl::mathop::+ {*}[lrange $room $start $end]]
  puts [format "%7d  %7.0f  %5.0f  %9.0f  %8.0f  %10.1f%%" [expr {$start / $width}] [expr {$x0 + $start}] \
    [expr {$x0 + $end + 1}] $used $free [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
}
verdict stretch_setting [expr {$stretch == $target_stretch && $stretch_limit == $target_stretch_limit}] \
  "$stretch um stretches at most [expr {100 * $stretch_limit}]%"
verdict stretch [expr {$worst <= $target_stretch_limit}] \
  [format "densest %d um stretch from %.0f um at %.1f%%" $width [expr {$x0 + $worst_at}] [expr {100 * $worst}]]

if {$failures} { error "$failures floorplan checks failed" }
