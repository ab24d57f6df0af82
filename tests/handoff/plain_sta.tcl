proc fail {text} {
  puts "PLAIN STA FAIL: $text"
  exit 1
}

# every command of the SDC must be an SDC command, with no variable, expansion or script
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_clock_groups set_units set_input_transition set_max_transition
  set_max_capacitance set_max_fanout
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers}
set file [open $::env(PLAIN_SDC)]
set text [read $file]
close $file
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} continue
  if {[regexp {\$|\{\*\}|;} $words]} { fail "line $number is not plain SDC: $words" }
  regexp {^\S+} $words first
  if {$first ni $sdc_commands} { fail "line $number: $first is not an SDC command" }
  foreach call [regexp -all -inline {\[\s*[a-z_]+} $words] {
    if {[string trim [string range $call 1 end]] ni $object_commands} { fail "line $number: $call\] is not an object query" }
  }
}
if {$command ne ""} { fail "the SDC ends inside a command" }

# the hand-off set as a top level reads it
foreach lib $::env(PLAIN_LIBS) { read_liberty $lib }
read_verilog $::env(PLAIN_NETLIST)
link_design reacq
read_spef $::env(PLAIN_SPEF)

puts "plain sta: reading $::env(PLAIN_SDC)"
if {[catch { read_sdc $::env(PLAIN_SDC) } message]} { fail "read_sdc: $message" }
puts "plain sta: read"

# the checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(PLAIN_REPORTS).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(PLAIN_REPORTS).hold.rpt

# worst path to every endpoint, as sign-off lists them
set file [open $::env(PLAIN_REPORTS).ends.tsv w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $file [join [list $side [get_full_name [get_property $end endpoint]] [format %.6f [get_property $end slack]]] \t]
  }
}
close $file
puts "plain sta: done"
