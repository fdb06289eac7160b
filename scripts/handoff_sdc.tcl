#!/usr/bin/env tclsh
# Stand-alone hand-off SDC of one mode and corner

if {[llength $argv] != 4} {
  puts stderr "usage: handoff_sdc.tcl MODE_SDC CORNER ARRIVALS OUTPUT"
  exit 2
}
lassign $argv sdc_file corner arrival_file output
set corner_name [string toupper $corner]

# Stop when the SDC cannot be written, with a nonzero exit
proc fail {message} {
  puts "FAIL hand-off SDC: $message"
  exit 1
}

# Read a table of "clock reference_pin late early" rows. Its title line must
# name this mode's SDC and this corner, so that a table of another corner
# or mode is never written into the file.
proc read_arrivals {file sdc_file corner} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set title [list "#" [file tail $sdc_file] $corner]
  if {[lindex $lines 0] ne [join $title " "]} {
    fail "$file is not the table of [file tail $sdc_file] at $corner: '[lindex $lines 0]'"
  }
  set arrivals [dict create]
  foreach line $lines {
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
  return $arrivals
}
set arrivals [read_arrivals $arrival_file $sdc_file $corner]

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
  if {![dict exists $::arrivals $clock]} {
    fail "no reference arrival of $clock"
  }
  if {!$::propagated} {
    lappend ::lines "" "# Propagate the clocks through the macro's trees" "set_propagated_clock \[all_clocks\]"
    set ::propagated 1
  }
  return [list -clock $clock @arrival:$clock]
}

# Turn a port delay against a reference register into plain numbers: the
# late arrival for -max, the early one for -min, both at this corner. An
# input adds the arrival, an output takes it off.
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
      set arrival [dict get $::arrivals $clock late]
    } else {
      set arrival [dict get $::arrivals $clock early]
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
set header [list "[lindex $lines 0], hand-off at $corner_name" "#" \
  "# Written by scripts/handoff_sdc.tcl from $sdc_file" \
  "# and the clock arrivals at $corner_name. Do not edit." "#" \
  "# Read this file at $corner_name only. Each port delay counts from the clock's edge" \
  "# at its pin. It is the budget plus the clock's arrival at the register nearest" \
  "# the mean arrival, late for -max and early for -min, measured at $corner_name on the" \
  "# final database with its extracted wires." "#"]
dict for {clock arrival} $arrivals {
  lappend header \
    [format "#   %s late %.2f ps, early %.2f ps, at %s" $clock \
       [dict get $arrival late] [dict get $arrival early] [dict get $arrival pin]]
}
set stream [open $output w]
puts $stream [join [concat $header {""} $body] \n]
close $stream
puts "Wrote $output"
