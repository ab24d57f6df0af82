source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set budget_share [setting CHECK_BUDGET 0.55]
set period 8.51
set budget [format %.4f [expr {$budget_share * $period}]]
set output [setting CHECK_REPORTS build/checks/port_check]
file mkdir $output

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

# a clock port that drives only buffers and inverters has its tree, so the budgets count from the mean arrival
set port_loads [get_pins -of_objects [get_nets [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]] -filter "direction == input"]
set ::clock_tree_built [expr {[llength $port_loads] > 0}]
foreach pin $port_loads {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set ::clock_tree_built 0 }
}
puts "clock tree [expr {$::clock_tree_built ? "built, clocks propagated" : "not built, clocks ideal"}]"

# The stream delays are rewritten in a copy of the functional constraints, because OpenSTA cannot replace an
# input delay that has a reference pin. Exactly the two stream lines must change, or the check stops.
set sdc [read [open constraints/func.sdc]]
set changed [regsub -all {(set_(?:input|output)_delay \{\*\}\$outside -max )[0-9.]+( \$stream_(?:inputs|outputs))} \
  $sdc "\\1$budget\\2" sdc]
if {$changed != 2} {
  puts "PORT CHECK FAIL: expected two stream delay lines in constraints/func.sdc, found $changed"
  exit 1
}
set file [open $output/func_budget.sdc w]
puts -nonewline $file $sdc
close $file
read_sdc $output/func_budget.sdc
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
puts [format "stream budget %.1f%% of %.2f ns: input and output delay %.4f ns" [expr {100 * $budget_share}] $period $budget]

# worst setup path of each group
set failures 0
foreach {group direction pattern} {
  aiding_inputs input aid_*
  aiding_outputs output aid_*
  report_inputs input rpt_*
  report_outputs output rpt_*
} {
  set ports [get_ports -filter "direction == $direction" $pattern]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "FAIL $group: no constrained path through [llength $ports] ports"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set ok [expr {[string is double -strict $slack] && $slack >= 0}]
  if {!$ok} { incr failures }
  if {[string is double -strict $slack]} { set slack [format %.3f $slack] }
  puts [format "%s %s: worst slack %s ns, %s to %s" [expr {$ok ? "PASS" : "FAIL"}] $group $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks $side $ports -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 \
    > $output/$group.rpt
}

if {$failures} {
  puts "PORT CHECK FAIL"
  exit 1
}
puts "PORT CHECK PASS"
