# Detailed route, for either level

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/markers.tcl

open_level_after_tree $build_dir/5_1_grt.odb
set reports $build_dir/reports
file mkdir $reports $build_dir/logs

# Route from the stored global guides, with M1 for pin access only and
# signals on the floorplan's layers
set floorplan [dict get $settings floorplan]
set_routing_layers -signal [dict get $floorplan signal_layers] \
  -clock [dict get $floorplan clock_layers]
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $build_dir/logs/5_2_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Repair antennas and route the changed nets again. Each check writes the
# report, so the last one stands for the result.
set rounds 0
while {[check_antennas -report_file $reports/5_2_antennas.rpt] && $rounds < 3} {
  repair_antennas -iterations 1
  detailed_route \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1
  incr rounds
}

stop_on_route_errors 5_2_route
write_stage 5_2_route
