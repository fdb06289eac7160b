# sts_tile boundary clock windows at one corner
#
# For every tile pin but clk, the earliest and latest clock arrival, counted
# from the tile's clk pin, of the registers that the pin's paths reach (an
# input) or come from (an output), midway between early and late as the flat
# timing script takes them. The top adds these to its arrival at each tile's
# clock pin to compare its own registers with the tile's: review finding R7
# of the design review allows 30 ps between the launching and capturing
# clock arrivals on a path across a partition boundary.

source [file join [file dirname [info script]] ../common corner_cells.tcl]

set build_dir $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build_dir/views
set table_file $views/sts_tile_boundary_$corner.txt
suppress_message STA 1212

proc fail {message} {
  puts "FAIL tile boundary windows: $message"
  exit 1
}

# This corner's cells only, and the corner's extracted wires from the views
read_db $build_dir/6_final.odb
read_corner_cells $::env(FLOW_HOME) $corner $::env(FLOW_VT)
read_spef $views/sts_tile_$corner.spef
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]

# Clock arrival at every register, midway between early and late
set arrival {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || $early <= 0 || $late <= 0 || $early > 1e6 || $late > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival [get_full_name [$pin instance]] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrival]} {
  fail "no register has a clock arrival"
}

# Each pin's window over the registers on its paths
set table [open $table_file w]
puts $table "# sts_tile boundary clock windows at $corner, ps from the clk pin; written by flow/sts_tile/boundary.tcl"
puts $table "pin direction registers earliest_ps latest_ps"
set rows 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set times {}
  foreach pin $pins {
    if {[get_full_name $pin] eq $name} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {[dict exists $arrival $inst]} {
      lappend times [dict get $arrival $inst]
    }
  }
  if {![llength $times]} {
    continue
  }
  puts $table [format "%s %s %d %.1f %.1f" $name $direction [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  incr rows
}
close $table
if {$rows == 0} {
  fail "no tile pin has a register path"
}
puts "Tile boundary windows: $rows pins at $corner in $table_file"
