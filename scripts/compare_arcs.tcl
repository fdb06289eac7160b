#!/usr/bin/env tclsh
# Timing model against the own netlist, port by port

if {[llength $argv] != 3} {
  puts stderr "usage: compare_arcs.tcl OWN_TABLE MODEL_TABLE OUTPUT"
  exit 2
}
lassign $argv own_file model_file output

# Stop when the comparison cannot be made, with a nonzero exit
proc fail {message} {
  puts "FAIL model arcs: $message"
  exit 1
}

# Read a table of "direction port clock late early" rows
proc read_table {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set rows [dict create]
  set title ""
  foreach line [split [read $stream] \n] {
    if {[string match "#*" $line]} {
      if {$title eq ""} {
        set title [string trim [string range $line 1 end]]
      }
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]
        || ![string is double -strict [lindex $line 4]]} {
      fail "$file: cannot read '$line'"
    }
    lassign $line direction port clock late early
    dict set rows [list $direction $port $clock] [list $late $early]
  }
  close $stream
  if {[dict size $rows] == 0} {
    fail "$file has no rows"
  }
  return [list $title $rows]
}

lassign [read_table $own_file] own_title own
lassign [read_table $model_file] model_title model
puts "Model arcs: $model_title against $own_title"

# Every arc must be in both tables
foreach key [dict keys $own] {
  if {![dict exists $model $key]} {
    fail "the model has no arc for [join $key { }]"
  }
}
foreach key [dict keys $model] {
  if {![dict exists $own $key]} {
    fail "the own netlist has no arc for [join $key { }]"
  }
}

# Write each arc's difference, model less own
set stream [open $output w]
puts $stream "# model less own (ps): direction port clock own_late model_late late_difference own_early model_early early_difference"
set summary [dict create]
foreach key [lsort [dict keys $own]] {
  lassign [dict get $own $key] own_late own_early
  lassign [dict get $model $key] model_late model_early
  set late [expr {$model_late - $own_late}]
  set early [expr {$model_early - $own_early}]
  puts $stream [format "%s %.2f %.2f %+.2f %.2f %.2f %+.2f" [join $key { }] \
                  $own_late $model_late $late $own_early $model_early $early]
  lassign $key direction port clock
  foreach side {late early} {
    set group [list $direction $clock $side]
    set difference [set $side]
    dict lappend summary $group [list $difference $port]
  }
}
close $stream

# Report the spread of each group and its largest difference
foreach group [lsort [dict keys $summary]] {
  set entries [dict get $summary $group]
  set differences [lmap entry $entries {lindex $entry 0}]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
    list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
  puts [format "Model arcs: %-6s %-7s %-5s %4d arcs, %+7.2f to %+7.2f ps, largest %+.2f at %s" \
          {*}$group [llength $entries] [tcl::mathfunc::min {*}$differences] \
          [tcl::mathfunc::max {*}$differences] [lindex $worst 1] [lindex $worst 2]]
}
puts "Wrote $output"
