source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

# one corner a session, or the fast view takes the slow clock-to-output
define_corners $corner
read_db $build/final.odb
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view_corners $corner].lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/[$master getName]_[dict get $view_sram_corners $corner].lib
    }
  }
}

# the views are timed without the ports' driving cell, which write_timing_model would count into every arc
set ::clock_tree_built 1
set sdc [read [open constraints/func.sdc]]
if {[info exists ::env(VIEW_STREAM_SHARE)]} {
  set budget [expr {$::env(VIEW_STREAM_SHARE) * 8.51}]
  if {[regsub -all {(set_(?:input|output)_delay \{\*\}\$outside -max )[0-9.]+( \$stream_(?:inputs|outputs))} $sdc "\\1$budget\\2" sdc] != 2} {
    error "expected two stream delay lines in constraints/func.sdc"
  }
}
set functional $sdc
regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
set file [open $views/reacq_view_$corner.sdc w]
puts $file $sdc
close $file
read_sdc $views/reacq_view_$corner.sdc

# parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/reacq_$corner.spef

# the kit's extraction rules are nominal only, so each corner's capacitance is scaled as sign-off scales it
set file [open $views/reacq_$corner.spef]
set spef [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT [dict get $view_capacitance_scale $corner] PF" spef]} {
  error "no capacitance unit line in $views/reacq_$corner.spef"
}
set file [open $views/reacq_$corner.spef w]
puts -nonewline $file $spef
close $file
# timed from the SPEF as written, which reads slower than the extraction held in the session
read_spef $views/reacq_$corner.spef

write_timing_model -library_name reacq_$corner -cell_name reacq $views/reacq_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# corner-free views, once
if {$corner eq [lindex [dict keys $corners] 0]} {
  write_verilog $views/reacq.v
  write_abstract_lef -bloat_occupied_layers $views/reacq.lef
  set file [open $views/reacq_func.sdc w]
  puts -nonewline $file $functional
  close $file
  file copy -force constraints/shift.sdc $views/reacq_shift.sdc
  source flow/pin_order.tcl
  write_pin_order $views/reacq.pins
}
