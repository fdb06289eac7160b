# Reference clock arrivals of one mode at one corner

source [file join [file dirname [info script]] ../flow/common open_final.tcl]

set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
suppress_message STA 1212

# Read the final database with this corner alone and its extracted wires,
# then the mode's constraints as sign-off reads them after the tree
open_final $::env(HANDOFF_DB) $corner $::env(HANDOFF_VT) $::env(HANDOFF_MACRO_LIBS)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Record each clock's reference register, as at_mean_arrival picks it, with
# the late and early arrival of the clock's rising edge at its clock pin
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    puts "FAIL reference arrival: $clock has no reference register ($words)"
    exit 1
  }
  set pin [lindex $words [expr {$index + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend rows [format "%s %s %.3f %.3f" $clock [get_full_name $pin] $late $early]
  puts [format "Reference arrival: %s at %s, late %.2f ps, early %.2f ps" $clock [get_full_name $pin] $late $early]
}

# Write the table
set stream [open $::env(HANDOFF_TABLE) w]
puts $stream "# [file tail $sdc] $corner"
puts $stream "# clock reference_pin late early (ps)"
puts $stream [join $rows \n]
close $stream
puts "Wrote $::env(HANDOFF_TABLE)"
