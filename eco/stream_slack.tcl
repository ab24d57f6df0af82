# worst setup slack of each stream group at 55%
proc stream_slack {label} {
  foreach {group direction pattern} {aiding_inputs input aid_* aiding_outputs output aid_* report_inputs input rpt_* report_outputs output rpt_*} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports -filter "direction == $direction" $pattern] -path_delay max -group_path_count 1]
    puts [format "eco %s: %s worst setup slack %.3f ns at 55%%" $label $group [get_property [lindex $paths 0] slack]]
  }
}

