# Clock insertion delay and skew at one corner

source [file join [file dirname [info script]] ../flow/common corner_cells.tcl]

# Stop on any failure, with a nonzero exit
proc fail {message} {
  puts "FAIL clock tree: $message"
  exit 1
}

# Take the database, its SPEF, the mode's SDC, one corner, the cell flavours,
# the limits ("insertion_ps skew_ps") and the table's path from the environment
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_VT CLOCK_LIMITS CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner $::env(CLOCK_CORNER)
lassign $::env(CLOCK_LIMITS) max_insertion max_skew

# Least excess of a late clock arrival over its midpoint, in percent, that
# shows the SDC's 5% late derate at work. With the derates it is 5% or
# more, and the kit's pin capacitance ranges alone give about 3%.
set min_derate_pct 4.5
suppress_message STA 1212

# Load one corner, the extracted wires and the built tree
puts "Clock tree: reading $::env(CLOCK_DB) at $corner"
read_db $::env(CLOCK_DB)
read_corner_cells $::env(FLOW_HOME) $corner $::env(CLOCK_VT)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Count the flops in the database, clock gates aside
set block [ord::get_db_block]
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flop_count
  }
}
if {$flop_count == 0} {
  fail "the database has no flops"
}

# Take each flop's latency at its late arrival with the SDC's derate, as
# the specification's limits hold with 5% OCV
set table [open $::env(CLOCK_TABLE) w]
puts $table "pin early_ps late_ps"
set latencies {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || $late > 1e6 || $early <= 0} {
    lappend unclocked $name
    continue
  }
  lappend latencies [list $late $name $early]
  puts $table [format "%s %.1f %.1f" $name $early $late]
}
close $table

# Every flop must be reached by the clock
if {[llength $unclocked]} {
  fail "[llength $unclocked] flops have no clock arrival, first [lindex $unclocked 0]"
}
if {[llength $latencies] != $flop_count} {
  fail "[llength $latencies] clocked flops found, the database has $flop_count"
}

# Report and hold the figures to the limits
set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted 0] low low_pin
lassign [lindex $sorted end] high high_pin high_early
set total 0.0
foreach entry $latencies {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {$high - $low}]
set derate_pct [expr {100.0 * (2.0 * $high / ($high + $high_early) - 1.0)}]
puts [format "Clock tree: %s, %d flops, late insertion %.1f to %.1f ps (average %.1f), skew %.1f ps" \
        $corner [llength $latencies] $low $high $mean $skew]
puts "Clock tree: earliest $low_pin, latest $high_pin"
puts [format "Clock tree: latest flop early %.1f ps, late %.1f%% over the midpoint" $high_early $derate_pct]

# Check that the late derate reached the tree. Without it the late arrival
# differs from the early one only by the pin capacitance ranges, and the
# limits would be judged without variation.
if {$derate_pct < $min_derate_pct} {
  fail [format "late arrival at %s is %.1f%% over its midpoint, under %.1f%%: the SDC's late derate is not applied" \
          $high_pin $derate_pct $min_derate_pct]
}
set failed 0
if {$high > $max_insertion} {
  puts [format "FAIL clock tree: late insertion %.1f ps over %s ps at %s" $high $max_insertion $high_pin]
  set failed 1
}
if {$skew > $max_skew} {
  puts [format "FAIL clock tree: late skew %.1f ps over %s ps, %s to %s" $skew $max_skew $low_pin $high_pin]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock tree at $corner"
