# Port arcs of a level at one corner

source [file join [file dirname [info script]] ../flow/common open_final.tcl]

set corner $::env(HANDOFF_CORNER)
suppress_msg 1212

# Stop when the table cannot be made, with a nonzero exit
proc fail {message} {
  puts "FAIL port arcs: $message"
  exit 1
}

# Write a top module that holds one copy of the model, so that sta can
# link it and time its pins as ports
proc write_wrapper {cell_name file} {
  set cell [sta::find_liberty_cell $cell_name]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "no cell $cell_name in the model"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set direction [dict get {input input output output bidirect inout tristate output} \
                     [sta::liberty_port_direction $port]]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [[$members next] name]
      }
      $members finish
      regexp {\[(\d+)\]$} [lindex $bits 0] -> first
      regexp {\[(\d+)\]$} [lindex $bits end] -> last
      set range "\[$first:$last\] "
    }
    lappend names $name
    lappend declarations "  $direction ${range}$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set stream [open $file w]
  puts $stream "module ${cell_name}_model ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $cell_name u_model (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
}

# Read the level's own final database, or its timing model in a top of its own
if {[info exists ::env(HANDOFF_MODEL)]} {
  set side model
  set level $::env(HANDOFF_LEVEL)
  read_liberty $::env(HANDOFF_MODEL)
  read_corner_cells $::env(FLOW_HOME) $corner RVT
  set wrapper [file rootname $::env(HANDOFF_TABLE)].v
  write_wrapper $level $wrapper
  read_verilog $wrapper
  link_design ${level}_model
} else {
  set side own
  open_final $::env(HANDOFF_DB) $corner $::env(HANDOFF_VT) $::env(HANDOFF_MACRO_LIBS)
  set level [[ord::get_db_block] getName]
}
puts "Port arcs: $level, $side, $corner"

# Apply the views' clocks and the interface's driver and load. Paths
# between the two clocks are left out, so each arc has one clock.
read_sdc $::env(HANDOFF_VIEWS_SDC)
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Read the wires after the loads are set
if {$side eq "own"} {
  read_spef $::env(HANDOFF_SPEF)
}

# Time every port from each clock in turn with zero outside delay. An
# input gives its setup (period less setup slack) and hold (less hold
# slack), an output its latest and earliest clock-to-output.
set ports [lsort [lmap port [concat $data_inputs [all_outputs]] {get_full_name $port}]]
set rows {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set timed 0
  foreach name $ports {
    set port [get_ports $name]

    # Skip a port that no cell reads or drives, which openroad gives a
    # slack of zero rather than none
    if {$side eq "own"} {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
      }
    }
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {![string is double -strict $late] || abs($late) > 1e6
        || ![string is double -strict $early] || abs($early) > 1e6} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend rows [format "input %s %s %.2f %.2f" $name $clock [expr {$period - $late}] [expr {-$early}]]
    } else {
      lappend rows [format "output %s %s %.2f %.2f" $name $clock [expr {$period - $late}] $early]
    }
    incr timed
  }
  puts "Port arcs: $timed ports timed from $clock"
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}
if {[llength $rows] == 0} {
  fail "no port has a timed path"
}

# Write the table
set stream [open $::env(HANDOFF_TABLE) w]
puts $stream "# $level $side $corner"
puts $stream "# direction port clock late early (ps)"
puts $stream [join $rows \n]
close $stream
puts "Wrote $::env(HANDOFF_TABLE)"
