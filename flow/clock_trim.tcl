# Root trim on the routed database: each clock's mean insertion, read as the clock check and sign-off read
# it (slow corner alone, the routed extraction with sign-off's slow capacitance scale), is brought to the
# target by new sizes for the pads at the tree's root, and the sizes are written for the routed-base step,
# which swaps them with its other resizes and routes the nets again.
# The clock stage pads each root on placement estimates; routing then moved the means by -0.01 to +0.22 ns
# from one build to the next (the long wire from the band's pads to the tree's first buffer, and from the
# pin across the memory strip to the pads), so the window of 2.65 to 2.75 ns is set here.
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
define_corners slow
read_db $build/eco.odb
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners slow].lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty -corner slow $kit/sg13g2_sram/lib/[$master getName]_[dict get $sram_corners slow].lib
    }
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# the hold ECO's extraction, with the capacitance unit scaled as sign-off scales its slow corner
set in [open $build/eco.spef]
set out [open $build/clock_trim_slow.spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $clock_slow_capacitance_scale PF"
    set scaled 1
  }
  puts $out $line
}
close $in
close $out
if {!$scaled} { error "eco.spef: no *C_UNIT 1 PF line to scale" }
read_spef $build/clock_trim_slow.spef

# sinks: every pin that the clock reaches through cells with a combinational arc, loads without an output
# (antenna diodes) left out
proc clock_sinks {port} {
  set sinks {}
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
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
      if {![llength $outputs]} {
        if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
          lappend sinks $pin
        }
        continue
      }
      foreach output [lsort -unique $outputs] {
        if {[$output net] ne "NULL"} { lappend next [$output net] }
      }
    }
    set nets $next
  }
  return $sinks
}

# arrival midway between early and late, as the port budgets and the clock check count it
proc mean_insertion {sinks} {
  set total 0.0
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $sinks]}
}

set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sizes [dict create]
foreach port {core_clk sample_clk fabric_clk} {
  set sinks [clock_sinks $port]
  set pads [get_cells -quiet "${port}_pad_* ${port}_trim_*"]
  set pads [lmap pad $pads { expr {[get_property [get_lib_cells -of_objects $pad] name] in $trim_sizes ? $pad : [continue]} }]
  set mean [mean_insertion $sinks]
  puts [format "%s: routed mean insertion %.3f ns over %d sinks, %d pads at the root, target %.2f ns" \
    $port $mean [llength $sinks] [llength $pads] $clock_insertion]
  for {set round 0} {$round < 8 && abs($mean - $clock_insertion) > $clock_routed_tolerance} {incr round} {
    set best [list [expr {abs($mean - $clock_insertion)}] {} {}]
    foreach pad $pads {
      set size [get_property [get_lib_cells -of_objects $pad] name]
      foreach cell $trim_sizes {
        if {$cell eq $size} continue
        replace_cell $pad $cell
        set miss [expr {abs([mean_insertion $sinks] - $clock_insertion)}]
        if {$miss < [lindex $best 0] - 0.002} { set best [list $miss $pad $cell] }
      }
      replace_cell $pad $size
    }
    lassign $best miss pad cell
    if {$pad eq ""} break
    replace_cell $pad $cell
    dict set sizes [get_full_name $pad] $cell
    set mean [mean_insertion $sinks]
    puts [format "%s: %s to %s, mean %.3f ns" $port [get_full_name $pad] $cell $mean]
  }
  if {abs($mean - $clock_insertion) > $clock_routed_tolerance} {
    puts [format "%s: mean insertion %.3f ns stays off the %.2f ns target by more than %.3f ns" \
      $port $mean $clock_insertion $clock_routed_tolerance]
  }
}

set out [open $build/clock_trim_sizes.tcl w]
puts $out "# written by flow/clock_trim.tcl: root pads to swap on the routed database"
puts $out [list set clock_trim_sizes $sizes]
close $out
puts "clock trim: [dict size $sizes] root pads to resize"
