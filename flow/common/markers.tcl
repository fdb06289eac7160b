# Stop on open nets or router markers after a detailed route named NAME,
# keeping the database for a look at them
proc stop_on_route_errors {name} {
  global build_dir
  set report $build_dir/reports/${name}_drc.rpt
  if {![design_is_routed]} {
    write_db $build_dir/${name}_open.odb
    error "the design has unrouted nets after $name"
  }
  set markers 0
  if {[file exists $report]} {
    set drc_report [open $report]
    set markers [regexp -all -line {^violation type} [read $drc_report]]
    close $drc_report
  }
  puts "Report: router_markers $markers"
  if {$markers > 0} {
    write_db $build_dir/${name}_markers.odb
    error "detailed route left $markers markers after $name, see $report"
  }
}
