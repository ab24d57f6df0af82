source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set design_sdc $::env(HANDOFF_SDC)
set library /opt/signoff/sdc.tcl

# sign-off's session: its copy of the cell library, one corner, the SPEF read before and after the constraints
set cell_lib $platform/lib/sg13g2_stdcell_[dict get $view_corners $corner].lib
read_liberty $cell_lib
read_db $::env(HANDOFF_DB)
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $kit/sg13g2_sram/lib/[$master getName]_[dict get $view_sram_corners $corner].lib
    }
  }
}
read_spef $::env(HANDOFF_SPEF)
source $library
set ::clock_tree_built 1

# The design's SDC runs in an interpreter of its own, in which every SDC command is one of the procs below.
# Each proc applies the command to the session as sign-off does and records it as plain SDC, with object
# collections as text. A command, option or object that no proc takes stops the run.
namespace eval plain {
  variable lines {}
  variable objects {}
  variable comments {}
  variable groups {}
  variable count 0

  proc stop {text} { error $text }

  # each line is {text LINE}, {group REFERENCE} or {delay ...}, the last two written once the arrivals are known
  proc emit {args} { variable lines; lappend lines $args }

  # comment and blank lines become calls, so that those in the branches taken reach the output
  proc instrument {script} {
    variable comments
    set out {}
    foreach line [split $script \n] {
      if {[regexp {^(\s*)#\s?(.*)$} $line -> indent text]} {
        lappend comments $text
        lappend out "${indent}::plain_comment [expr {[llength $comments] - 1}]"
      } elseif {[string trim $line] eq ""} {
        lappend out ::plain_gap
      } elseif {[regexp {;\s*#} $line]} {
        stop "comment after a command: $line"
      } else {
        lappend out $line
      }
    }
    join $out \n
  }

  proc comment {index} { variable comments; emit text "# [lindex $comments $index]" }
  proc gap {} { variable lines; if {[llength $lines] && [lindex $lines end] ne {text {}}} { emit text "" } }

  proc source_file {args} {
    if {[llength $args] != 1} { stop "source with options: $args" }
    set file [lindex $args 0]
    if {[file normalize $file] eq [file normalize $::library]} return
    set channel [open $file]
    set script [read $channel]
    close $channel
    design eval [instrument $script]
  }

  proc object {text real} {
    variable objects
    variable count
    set handle plain_object[incr count]
    dict set objects $handle [list $text $real]
    return $handle
  }
  proc text {handle} {
    variable objects
    if {![dict exists $objects $handle]} { stop "not an object from get_ports, get_clocks or all_*: $handle" }
    lindex [dict get $objects $handle] 0
  }
  proc real {handle} { variable objects; text $handle; lindex [dict get $objects $handle] 1 }

  # {flags} {keys}: the options that a command takes; returns the options found and the other words
  proc options {command words flags keys} {
    set found {}
    set rest {}
    for {set at 0} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      if {[regexp {^-[a-z_]+$} $word]} {
        if {$word in $flags} {
          dict set found $word 1
        } elseif {$word in $keys && $at + 1 < [llength $words]} {
          dict set found $word [lindex $words [incr at]]
        } else {
          stop "$command does not take $word"
        }
      } else {
        lappend rest $word
      }
    }
    list $found $rest
  }

  proc number {command word} {
    if {![string is double -strict $word]} { stop "$command: not a number: $word" }
    return $word
  }

  proc patterns {names} {
    if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} { return [lindex $names 0] }
    return "{[join $names]}"
  }

  # port names, each bus that is whole by its wildcard
  proc port_list {ports} {
    set buses {}
    set names {}
    foreach port $ports {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
        dict lappend buses $bus $name
      } else {
        lappend names $name
      }
    }
    dict for {bus bits} $buses {
      if {[llength [::get_ports $bus\[*\]]] == [llength $bits]} {
        lappend names "$bus\[*\]"
      } else {
        lappend names {*}$bits
      }
    }
    lsort -dictionary $names
  }

  proc get_ports {args} {
    lassign [options get_ports $args {} -filter] found patterns
    if {[llength $patterns] != 1} { stop "get_ports takes one pattern list: $args" }
    foreach pattern [lindex $patterns 0] {
      if {![llength [::get_ports -quiet $pattern]]} { stop "get_ports: $pattern matches no port" }
    }
    if {[dict exists $found -filter]} {
      set real [::get_ports -filter [dict get $found -filter] {*}$patterns]
      if {![llength $real]} { stop "get_ports: no port of [lindex $patterns 0] passes [dict get $found -filter]" }
      return [object "\[get_ports [patterns [port_list $real]]\]" $real]
    }
    object "\[get_ports [patterns [lindex $patterns 0]]\]" [::get_ports {*}$patterns]
  }
  proc get_clocks {args} {
    if {[llength $args] != 1 || [string match -* [lindex $args 0]]} { stop "get_clocks takes one pattern list: $args" }
    foreach pattern [lindex $args 0] {
      if {![llength [::get_clocks -quiet $pattern]]} { stop "get_clocks: $pattern matches no clock" }
    }
    object "\[get_clocks [patterns [lindex $args 0]]\]" [::get_clocks {*}$args]
  }
  foreach command {all_clocks all_inputs all_outputs} {
    proc $command {args} [format {
      if {[llength $args]} { stop "%1$s takes no arguments: $args" }
      object {[%1$s]} [::%1$s]
    } $command]
  }

  # words with objects as text; the command itself runs on the real objects
  proc line {command words} {
    variable objects
    set text [list $command]
    set real [list $command]
    foreach word $words {
      if {[dict exists $objects $word]} {
        append text " [text $word]"
        lappend real [real $word]
      } else {
        append text " [list $word]"
        lappend real $word
      }
    }
    uplevel #0 $real
    emit text $text
  }

  proc create_clock {args} {
    lassign [options create_clock $args -add {-name -period -waveform}] found rest
    number create_clock [dict get $found -period]
    if {[llength $rest] != 1} { stop "create_clock takes one source: $args" }
    text [lindex $rest 0]
    line create_clock $args
  }
  proc set_clock_uncertainty {args} {
    lassign [options set_clock_uncertainty $args {-setup -hold} {}] found rest
    if {[llength $rest] != 2} { stop "set_clock_uncertainty takes a value and clocks: $args" }
    number set_clock_uncertainty [lindex $rest 0]
    text [lindex $rest 1]
    line set_clock_uncertainty $args
  }
  proc set_propagated_clock {args} {
    if {[llength $args] != 1} { stop "set_propagated_clock takes clocks: $args" }
    text [lindex $args 0]
    line set_propagated_clock $args
  }
  proc set_case_analysis {args} {
    if {[llength $args] != 2 || [lindex $args 0] ni {0 1 zero one rise fall}} { stop "set_case_analysis: $args" }
    text [lindex $args 1]
    line set_case_analysis $args
  }
  proc set_driving_cell {args} {
    lassign [options set_driving_cell $args {} {-lib_cell -pin}] found rest
    if {[llength $rest] != 1 || ![dict exists $found -lib_cell]} { stop "set_driving_cell: $args" }
    text [lindex $rest 0]
    line set_driving_cell $args
  }
  proc set_load {args} {
    lassign [options set_load $args {-pin_load -wire_load} {}] found rest
    if {[llength $rest] != 2} { stop "set_load takes a value and ports: $args" }
    number set_load [lindex $rest 0]
    text [lindex $rest 1]
    line set_load $args
  }
  proc set_timing_derate {args} {
    lassign [options set_timing_derate $args {-early -late -cell_delay -net_delay -cell_check -data -clock} {}] found rest
    if {[llength $rest] != 1} { stop "set_timing_derate takes a value alone: $args" }
    number set_timing_derate [lindex $rest 0]
    line set_timing_derate $args
  }
  proc set_max_delay {args} {
    lassign [options set_max_delay $args {-ignore_clock_latency} {-from -to -through -comment}] found rest
    if {[llength $rest] != 1} { stop "set_max_delay takes one value: $args" }
    number set_max_delay [lindex $rest 0]
    foreach key {-from -to -through} { if {[dict exists $found $key]} { text [dict get $found $key] } }
    line set_max_delay $args
  }
  proc set_false_path {args} {
    lassign [options set_false_path $args {-setup -hold} {-from -to -through -comment}] found rest
    if {[llength $rest]} { stop "set_false_path: $args" }
    foreach key {-from -to -through} { if {[dict exists $found $key]} { text [dict get $found $key] } }
    line set_false_path $args
  }

  # {-clock CLOCK -reference_pin REFERENCE}: each reference is measured once the constraints are complete
  proc at_mean_arrival {args} {
    variable groups
    if {[llength $args] != 1} { stop "at_mean_arrival takes a clock: $args" }
    set words [uplevel #0 [list ::at_mean_arrival [lindex $args 0]]]
    if {[dict exists $words -reference_pin]} {
      set reference [object "" [dict get $words -reference_pin]]
      dict set groups $reference [list [dict get $words -clock] [get_full_name [dict get $words -reference_pin]] {}]
      dict set words -reference_pin $reference
      emit group $reference
    }
    return $words
  }

  # the delay is kept apart from its reference and written once the arrival is known
  proc port_delay {command args} {
    variable objects
    variable groups
    lassign [options $command $args {-max -min -add_delay} {-clock -reference_pin}] found rest
    if {[llength $rest] != 2 || ![dict exists $found -clock]} { stop "$command takes -clock, a value and ports: $args" }
    set budget [number $command [lindex $rest 0]]
    set ports [text [lindex $rest 1]]
    set reference ""
    if {[dict exists $found -reference_pin]} {
      set reference [dict get $found -reference_pin]
      if {![dict exists $groups $reference]} { stop "$command: the reference pin is not from at_mean_arrival" }
      set entry [dict get $groups $reference]
      lset entry 2 [lsort -unique -real [concat [lindex $entry 2] $budget]]
      dict set groups $reference $entry
    }
    set real [list ::$command]
    foreach word $args {
      if {[dict exists $objects $word]} { lappend real [real $word] } else { lappend real $word }
    }
    uplevel #0 $real
    set sides [lmap side {-max -min} { if {[dict exists $found $side]} { set side } else continue }]
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
      emit delay $command [dict get $found -clock] $side $budget $reference $ports [dict exists $found -add_delay]
    }
  }
  proc set_input_delay {args} { port_delay set_input_delay {*}$args }
  proc set_output_delay {args} { port_delay set_output_delay {*}$args }
}

interp create design
design eval { set ::clock_tree_built 1 }
design alias source plain::source_file
design alias ::plain_comment plain::comment
design alias ::plain_gap plain::gap
foreach command {get_ports get_clocks all_clocks all_inputs all_outputs create_clock set_clock_uncertainty
                 set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate set_max_delay
                 set_false_path at_mean_arrival set_input_delay set_output_delay} {
  design alias $command plain::$command
}
# a script that builds its constraints as text and evaluates them is instrumented the same way
design alias plain_instrument plain::instrument
design eval {
  rename eval tcl_eval
  proc eval {args} { uplevel 1 [list tcl_eval [plain_instrument [concat {*}$args]]] }
}
if {[catch { plain::source_file $design_sdc } message]} {
  puts "handoff_sdc: $design_sdc: $message"
  puts [join [lrange [split $::errorInfo \n] 0 3] \n]
  exit 1
}
interp delete design

# as sign-off times: clocks propagated, on-chip variation, asynchronous and gating checks, the SPEF read again
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# each reference pin's late and early arrival of its clock's rising edge
set arrivals {}
dict for {reference entry} $plain::groups {
  lassign $entry clock pin_name budgets
  set vertex [lindex [[plain::real $reference] vertices] 0]
  foreach side {max min} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name - edge
      if {$name eq $clock && $edge eq "rise"} { lappend found [sta::time_sta_ui $time] }
    }
    if {[llength $found] != 1} { plain::stop "$pin_name: [llength $found] $side arrivals of $clock" }
    dict set arrivals $reference $side [lindex $found 0]
  }
}

proc figure {value} {
  set text [format %.4f $value]
  if {$text eq "-0.0000"} { set text 0.0000 }
  return $text
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# Generated by flow/handoff_sdc.tcl, do not edit: mode $mode of $::env(HANDOFF_REVISION) at the $corner corner."
# the commit of the checkout in which this file is written
if {[catch {exec git rev-parse --short=7 HEAD} commit]} {
  set commit "no git commit (not run in a git checkout)"
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  set commit "commit $commit, with local changes"
} else {
  set commit "commit $commit"
}
puts $out "# Made from $design_sdc and the sign-off command's SDC library (its at_mean_arrival), on"
puts $out "# $::env(HANDOFF_DB), in a checkout at $commit, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
puts $out "# One file per mode and corner, because every port delay carries the clock's arrival at the block's"
puts $out "# registers at this corner and an SDC port delay takes no corner. The arrival is that of the register"
puts $out "# clock pin that at_mean_arrival picks, measured on the final database with [file tail $cell_lib],"
puts $out "# the corner's SRAM libraries and [file tail $::env(HANDOFF_SPEF)], as sign-off times it. OpenSTA times a"
puts $out "# port delay with a reference pin from that pin's late arrival for a maximum delay and its early arrival for"
puts $out "# a minimum one, for inputs and outputs alike and with no reconvergence credit. So each input delay here"
puts $out "# adds that arrival to the budget and each output delay subtracts it."
set listed {}
dict for {reference entry} $plain::groups {
  lassign $entry clock pin_name
  if {[dict exists $listed $clock,$pin_name]} continue
  dict set listed $clock,$pin_name 1
  puts $out [format "#   %-10s late %s ns, early %s ns at %s" $clock \
    [figure [dict get $arrivals $reference max]] [figure [dict get $arrivals $reference min]] $pin_name]
}
puts $out ""
puts $out "# units of the cell libraries"
puts $out "set_units -time ns -capacitance pF"
puts $out ""
foreach line $plain::lines {
  set words [lassign $line kind]
  if {$kind eq "group"} {
    set reference [lindex $words 0]
    lassign [dict get $plain::groups $reference] clock pin_name budgets
    set budgets [expr {[llength $budgets] > 1 ? "[join [lrange $budgets 0 end-1] {, }] and [lindex $budgets end]" : $budgets}]
    puts $out [format "# %s budgets of %s ns count from %s, reached %s ns late and %s ns early" $clock $budgets \
      $pin_name [figure [dict get $arrivals $reference max]] [figure [dict get $arrivals $reference min]]]
  } elseif {$kind eq "delay"} {
    lassign $words command clock side budget reference ports add
    set value $budget
    if {$reference ne ""} {
      set late [dict get $arrivals $reference max]
      set early [dict get $arrivals $reference min]
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    }
    puts $out "$command -clock $clock $side[expr {$add ? " -add_delay" : ""}] [figure $value] $ports"
  } else {
    puts $out [lindex $words 0]
  }
}
close $out
puts "handoff_sdc: wrote $::env(HANDOFF_OUT)"
