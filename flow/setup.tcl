source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
define_corners {*}[dict keys $corners]

proc read_libraries {macros} {
  global kit corners sram_corners
  dict for {corner name} $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
  }
  foreach macro $macros {
    dict for {corner name} $sram_corners {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$name.lib
    }
  }
}

proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend names [$master getName] }
    }
  }
  return $names
}

# a pattern in the constraints that matches nothing stops the stage
proc read_constraints {sdc} {
  set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $lookups {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::loose_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "@ $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $lookups {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} { error "$sdc: $message" }
}

proc load_stage {stage} {
  global build platform dont_use
  read_db $build/$stage.odb
  read_libraries [block_masters]
  set_dont_use [get_lib_cells $dont_use]
  read_constraints $::env(FLOW_SDC)
  source $platform/setRC.tcl
}

# an endpoint without a check stops the stage
proc check_constrained {} {
  with_output_to_variable problems { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "timing checks are incomplete"
  }
}
