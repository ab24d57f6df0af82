source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set clock_port [setting CHECK_CLOCK_PORT core_clk]
set insertion_low [setting CHECK_INSERTION_LOW 2.65]
set insertion_high [setting CHECK_INSERTION_HIGH 2.75]
set skew_limit [setting CHECK_SKEW_LIMIT 0.6]
# on the clock stage's database a tree aims below the window by what routing is expected to add
# (clock_route_allowance in the flow's settings), and the routed-base step's root trim sets the arrival on
# the extracted database, so with CHECK_ROUTE_ALLOWANCE=1 the insertion is reported against the window moved
# down by the allowance and not judged; sinks, the built tree and skew are judged as on the routed database
set judge_insertion 1
if {[setting CHECK_ROUTE_ALLOWANCE 0]} {
  set judge_insertion 0
  set allowance [expr {[dict exists $clock_route_allowance $clock_port] ? [dict get $clock_route_allowance $clock_port] : 0.0}]
  set insertion_low [expr {$insertion_low - $allowance}]
  set insertion_high [expr {$insertion_high - $allowance}]
  puts [format "clock stage: window moved down by the routing allowance of %.3f ns, insertion not judged" $allowance]
}

# slow corner alone
define_corners slow
read_db $::env(CHECK_DB)
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners slow].lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner slow $kit/sg13g2_sram/lib/[$master getName]_[dict get $sram_corners slow].lib
    }
  }
}
set ::clock_tree_built 1
read_sdc [setting CHECK_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  # the clock stage's own estimate, on the clock wire values that the tree was built with
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance [expr {$clock_wire_capacitance * $clock_slow_capacitance_scale}]
  estimate_parasitics -placement
}

proc lib_cell_is {pin property} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] $property
}

# sinks, through buffers, inverters and clock gates
# a pin whose cell passes the clock on by a combinational arc is part of the tree, every other pin is a sink
set sinks {}
set tree_cells 0
set diodes 0
set nets [get_nets [[[[ord::get_db_block] findBTerm $clock_port] getNet] getName]]
set first_loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set outputs {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "combinational"} { lappend outputs [$edge to_pin] }
    }
    $edges finish
    # an antenna diode loads the net but has no output, so it clocks nothing and is no sink
    if {![llength $outputs]} {
      if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
        lappend sinks $pin
      } else {
        incr diodes
      }
      continue
    }
    if {[lib_cell_is $pin is_buffer] || [lib_cell_is $pin is_inverter]} { incr tree_cells }
    foreach output [lsort -unique $outputs] {
      if {[$output net] ne "NULL"} { lappend next [$output net] }
    }
  }
  set nets $next
}

set macro_sinks 0
foreach pin $sinks {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr macro_sinks }
}
puts "clock $clock_port at the slow corner: [llength $sinks] sinks, $macro_sinks of them on SRAMs, $tree_cells buffers and inverters, $diodes loads without an output"

# arrival midway between early and late, as the port budgets count it
set arrivals {}
set earlies {}
set lates {}
set unclocked 0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    incr unclocked
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  lappend earlies $early
  lappend lates $late
}
set arrivals [lsort -real -index 0 $arrivals]

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}

verdict [expr {[llength $sinks] > 0 && $unclocked == 0}] "sinks with a clock arrival: [llength $arrivals] of [llength $sinks]"

# a sink on the port's own net means that no tree was built, and the figures below are only the port net's
# an antenna diode on the port net has no output, so it is neither a sink nor a gate
set direct 0
set port_diodes 0
foreach pin $first_loads {
  if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
    incr port_diodes
    continue
  }
  if {!([lib_cell_is $pin is_buffer] || [lib_cell_is $pin is_inverter])} { incr direct }
}
verdict [expr {$tree_cells > 0 && $direct == 0}] "clock tree built: $direct sinks or gates on the $clock_port port net ($port_diodes loads without an output)"

if {[llength $arrivals]} {
  set times [lmap entry $arrivals { lindex $entry 0 }]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set text [format "insertion delay %.3f ns mean, %.3f to %.3f ns over the sinks, limits %.3f to %.3f ns" \
    $mean $earliest $latest $insertion_low $insertion_high]
  if {$judge_insertion} {
    verdict [expr {$mean >= $insertion_low && $mean <= $insertion_high}] $text
  } else {
    puts "[expr {$mean >= $insertion_low && $mean <= $insertion_high ? "within" : "outside"}] (not judged) $text"
  }
  verdict [expr {$skew <= $skew_limit}] [format "skew %.3f ns, limit %.3f ns" $skew $skew_limit]
  puts [format "derated spread, earliest early to latest late arrival: %.3f ns, not judged" \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]]

  puts "latest sinks"
  foreach entry [lrange [lreverse $arrivals] 0 4] { puts [format "  %.3f %s" {*}$entry] }
  puts "earliest sinks"
  foreach entry [lrange $arrivals 0 4] { puts [format "  %.3f %s" {*}$entry] }
}

if {$failures} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
