# Stage reports at the slow and fast corners

proc report_stage {name} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Count logic cells by flavour, without taps, end caps and fill
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set summary [list \
    cells $cells \
    flops $flops \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    setup_wns_ps [sta::format_time [sta::worst_slack_scene $ss max] 1] \
    setup_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $ss max] 1] \
    hold_wns_ps [sta::format_time [sta::worst_slack_scene $ff min] 1] \
    hold_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $ff min] 1]]

  set summary_file [open $reports/${name}_summary.txt w]
  dict for {key value} $summary {
    puts "Report: $key $value"
    puts $summary_file "$key $value"
  }
  close $summary_file

  # Write the worst paths
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full > $reports/${name}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full > $reports/${name}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
}
