package require json

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc db_name {object} {
  string map {\\ {}} [$object getName]
}

# a pin whose cell passes the clock on by a combinational arc belongs to the tree
proc passes_clock {pin} {
  set outputs {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational"} { lappend outputs [$edge to_pin] }
  }
  $edges finish
  return [lsort -unique $outputs]
}

set signoff [setting CENSUS_SIGNOFF build/signoff/full]
set corner [setting CENSUS_CORNER typ]
set out [setting CENSUS_OUT build/census]
file mkdir $out

# libraries and parasitics exactly as sign-off read them, from its power script at the typical corner and
# from its functional timing script at any other
if {$corner eq "typ"} {
  set settings $signoff/power/power.tcl
} else {
  set settings [lindex [glob $signoff/timing/func/${corner}_*/sta.tcl] 0]
}
namespace eval ::so {}
set file [open $settings]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|spef|annotate) } $line]} { eval $line }
}
close $file
puts "$corner: settings of $settings"

foreach lib $::so::libs { read_liberty $lib }
read_db [setting CENSUS_DB $signoff/layout/final.odb]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# power of every instance, with the workload's activity
if {$corner eq "typ"} {
  source $::so::annotate
  set registers [dict create]
  foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
  set table [open $out/instances.tsv w]
  puts $table [join {instance cell kind internal_w switching_w leakage_w total_w} \t]
  foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[dict exists $registers $name]} {
      set kind register
    } elseif {[$master getType] ne "CORE"} {
      set kind physical
    } else {
      set kind cell
    }
    puts $table [join [list $name [get_property $inst ref_name] $kind {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table
}

# clock trees from their ports, level 0 being the port's own net
# a load that passes the clock on is a tree cell, and a clock gate starts a gated branch below it
set design [json::json2dict [read [open [setting CENSUS_SOURCE .]/design.json]]]
set nets_table [open $out/clock_nets_$corner.tsv w]
puts $nets_table [join {clock level net driver cell gate loads registers srams cells others pin_ff wire_ff
  driver_slew_ns load_slew_ns toggles_per_s} \t]
set sinks_table [open $out/clock_sinks_$corner.tsv w]
puts $sinks_table [join {clock instance pin kind level gate} \t]
set tree_nets {}
foreach clock [dict get $design clocks] {
  set port [dict get $clock port]
  set pending [list [list [get_nets [db_name [[$block findBTerm $port] getNet]]] 0 -]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net level gate
    set pending [lrange $pending 0 end-1]
    lappend tree_nets $net
    set counts [dict create registers 0 srams 0 cells 0 others 0]
    set worst 0.0
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set inst [$pin instance]
      set outputs {}
      # the memory models give the clock a combinational arc to the read data, so memories stop the trace first
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set kind sram
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } else {
        set outputs [passes_clock $pin]
        set kind [expr {[llength $outputs] ? "cell" : "other"}]
      }
      dict incr counts ${kind}s
      if {$kind in {sram register}} {
        puts $sinks_table [join [list $port [plain $inst] [get_property $pin lib_pin_name] $kind $level $gate] \t]
      }
      set below $gate
      set lib_cell [$inst liberty_cell]
      if {$kind eq "cell" && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        set below [plain $inst]
      }
      foreach output $outputs {
        if {[$output net] ne "NULL"} { lappend pending [list [$output net] [expr {$level + 1}] $below] }
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set driver_name [plain [$driver instance]]
      set driver_cell [get_property [$driver instance] ref_name]
      set driver_pin $driver
    } else {
      set driver_name port:$port
      set driver_cell -
      set driver_pin [get_ports $port]
    }
    # activity only where it was annotated, since asking for it elsewhere propagates it over the whole design
    set toggles -
    if {$corner eq "typ"} { set toggles [lindex [get_property $driver_pin activity] 0] }
    puts $nets_table [join [list $port $level [db_name [sta::sta_to_db_net $net]] $driver_name $driver_cell $gate \
      [llength $loads] {*}[dict values $counts] \
      [format %.3f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
      [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]] \
      [get_property $driver_pin slew_max] [format %.4f $worst] $toggles] \t]
  }
}
close $nets_table
close $sinks_table
puts "$corner: [llength $tree_nets] clock nets"

if {$corner ne "typ"} exit

# routed length of the clock nets
suppress_message GRT 240
report_wire_length -net [lmap net $tree_nets { get_full_name $net }] -detailed_route -file $out/clock_wire.txt

# every signal net by its drivers and loads, so that logic can take the unit of what it feeds
set nets_table [open $out/nets.tsv w]
puts $nets_table [join {net drivers loads} \t]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [db_name [$iterm getInst]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [db_name [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  puts $nets_table [join [list [db_name $net] [join $drivers " "] [join [lsort -unique $loads] " "]] \t]
}
close $nets_table
puts "$corner: census written to $out"
