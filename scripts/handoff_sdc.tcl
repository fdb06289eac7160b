#!/usr/bin/env tclsh
# Stand-alone hand-off SDC of one mode

if {[llength $argv] != 4} {
  puts stderr "usage: handoff_sdc.tcl MODE_SDC SLOW_ARRIVALS FAST_ARRIVALS OUTPUT"
  exit 2
}
lassign $argv sdc_file slow_file fast_file output

# Stop when the SDC cannot be written, with a nonzero exit
proc fail {message} {
  puts "FAIL hand-off SDC: $message"
  exit 1
}

# Read a table of "clock reference_pin late early" rows
proc read_arrivals {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set arrivals [dict create]
  foreach line [split [read $stream] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
        || ![string is double -strict [lindex $line 3]]} {
      fail "$file: cannot read '$line'"
    }
    lassign $line clock pin late early
    dict set arrivals $clock [dict create pin $pin late $late early $early]
  }
  close $stream
  return $arrivals
}
set slow [read_arrivals $slow_file]
set fast [read_arrivals $fast_file]

# Objects stand as numbered tokens while the SDC is evaluated, and are
# written back as the command that found them
set objects {}
proc object {command args} {
  set words {}
  foreach word $args {
    if {[string is list $word]} {
      set word [join $word " "]
    }
    lappend words $word
  }
  lappend ::objects "\[[list $command {*}$words]\]"
  return "@object[expr {[llength $::objects] - 1}]"
}

# Write a command with its objects as found and its other words quoted
proc command_text {command words} {
  set text $command
  foreach word $words {
    if {[regexp {^@object(\d+)$} $word -> index]} {
      append text " " [lindex $::objects $index]
    } else {
      append text " " [list $word]
    }
  }
  return $text
}

set lines {}
proc emit {command args} {
  lappend ::lines [command_text $command $args]
}

# Give the clock and a token for its reference register in place of the
# mean arrival. The first call propagates the clocks, as in the flow.
set propagated 0
proc mean_arrival {clock} {
  if {![dict exists $::slow $clock] || ![dict exists $::fast $clock]} {
    fail "no reference arrival of $clock"
  }
  if {!$::propagated} {
    lappend ::lines "" "# Propagate the clocks through the macro's trees" "set_propagated_clock \[all_clocks\]"
    set ::propagated 1
  }
  return [list -clock $clock @arrival:$clock]
}

# Turn a port delay against a reference register into plain numbers: the
# late arrival at the slow corner for -max, the early one at the fast corner
# for -min. An input adds the arrival, an output takes it off.
proc port_delay {command args} {
  set flags {}
  set sides {}
  set clock ""
  set delay ""
  set targets {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^@arrival:(.+)$} $word -> clock]} {
      continue
    }
    switch -- $word {
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock {
        lappend flags -clock [lindex $args [incr index]]
      }
      -reference_pin - -clock_fall {
        fail "$command $word is not supported: [join $args { }]"
      }
      -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {
        lappend flags $word
      }
      default {
        if {$delay eq "" && [string is double -strict $word]} {
          set delay $word
        } else {
          lappend targets $word
        }
      }
    }
  }
  if {$delay eq "" || [llength $targets] == 0} {
    fail "cannot read $command [join $args { }]"
  }
  if {$clock eq ""} {
    emit $command {*}$args
    return
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  foreach side $sides {
    if {$side eq "max"} {
      set arrival [dict get $::slow $clock late]
    } else {
      set arrival [dict get $::fast $clock early]
    }
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    emit $command {*}$flags -$side [format %.2f $value] {*}$targets
  }
}

# Evaluate the SDC in an interpreter of its own, where each command writes
# itself out. A command not listed here stops the generator.
set evaluator [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers} {
  $evaluator alias $command object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate
                 set_case_analysis set_driving_cell set_load set_input_transition
                 set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_clock_groups set_disable_timing set_max_transition set_max_fanout
                 set_propagated_clock set_clock_latency set_clock_transition group_path} {
  $evaluator alias $command emit $command
}
$evaluator alias set_input_delay port_delay set_input_delay
$evaluator alias set_output_delay port_delay set_output_delay
$evaluator alias at_mean_arrival mean_arrival
$evaluator alias mean_clock_arrival unsupported mean_clock_arrival
$evaluator alias source source_file
proc unsupported {command args} {
  fail "$command is not supported"
}
proc source_file {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    fail "source $file is not supported"
  }
}

# Copy the comments and write each command in turn
set stream [open $sdc_file]
set text [read $stream]
close $stream
set command ""
foreach line [split $text \n] {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend lines $line
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    if {[catch {$evaluator eval $command} message]} {
      fail "$sdc_file: $message"
    }
    set command ""
  }
}
if {$command ne ""} {
  fail "$sdc_file ends inside a command"
}
if {!$propagated} {
  fail "$sdc_file measures no clock arrival"
}

# Drop the title and blank runs, and head the file with the arrivals used
set body {}
foreach line [lrange $lines 1 end] {
  if {$line eq "" && ([llength $body] == 0 || [lindex $body end] eq "")} {
    continue
  }
  lappend body $line
}
set header [list "[lindex $lines 0], hand-off" "#" \
  "# Written by scripts/handoff_sdc.tcl from $sdc_file; do not edit." \
  "# Each port delay counts from the clock's edge at its pin. It is the budget" \
  "# plus the clock's arrival at the register nearest the mean arrival, late at" \
  "# SS for -max and early at FF for -min, measured on the final database with" \
  "# its extracted wires. Read at SS, the file gives sign-off's setup, and at FF" \
  "# its hold. Hold at SS and setup at FF are off by the shift of the arrival" \
  "# between the corners, pessimistic at inputs and optimistic at outputs." "#"]
dict for {clock slow_arrival} $slow {
  set fast_arrival [dict get $fast $clock]
  lappend header \
    [format "#   %s late at SS %.2f ps, early at FF %.2f ps; shift %.2f ps late, %.2f ps early" $clock \
       [dict get $slow_arrival late] [dict get $fast_arrival early] \
       [expr {[dict get $slow_arrival late] - [dict get $fast_arrival late]}] \
       [expr {[dict get $slow_arrival early] - [dict get $fast_arrival early]}]] \
    "#     at [dict get $slow_arrival pin] (SS), [dict get $fast_arrival pin] (FF)"
}
set stream [open $output w]
puts $stream [join [concat $header {""} $body] \n]
close $stream
puts "Wrote $output"
