# power of the clock stage's database at the typical corner, on placement parasitics
# CLOCK_ACTIVITY names the clock gates' activity in the workload, from flow/enable_census.py; other nets keep the
# tool's defaults, so only the clock network's figure stands for the workload
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/cts.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib }
  }
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
estimate_parasitics -placement
if {[info exists ::env(CLOCK_ACTIVITY)] && $::env(CLOCK_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(CLOCK_ACTIVITY)
}
report_power -digits 3

# tree cells by master, found from each clock port through buffers, delay cells and clock gates
set counts [dict create]
foreach port {core_clk sample_clk fabric_clk} {
  set pending [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master] && [get_property $pin lib_pin_name] in {A CLK}} {
        dict incr counts $master
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
}
dict for {name count} $counts { puts [format "clock cells %-24s %5d" $name $count] }
