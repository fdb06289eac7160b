# Global route and repair, for either level

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl

open_level_after_tree $build_dir/4_cts.odb
set floorplan [dict get $settings floorplan]
set route [dict get $settings route]
set reports $build_dir/reports
file mkdir $reports

# Keep the placement padding of global placement, where the level has one
if {[dict exists $settings place padding_sites]} {
  set padding [dict get $settings place padding_sites]
  set_placement_padding -global -left $padding -right $padding
}

# Route on the floorplan's layers, with the share of each layer that the
# level's settings hold back for pin access and the detailed router
set_routing_layers -signal [dict get $floorplan signal_layers] \
  -clock [dict get $floorplan clock_layers]
foreach {layers share} [dict get $route layer_adjustments] {
  set_global_routing_layer_adjustment $layers $share
}

# Route
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
report_level_clocks 5_1_grt_before_repair

# Repair slew and capacitance with a margin for the extracted wires, which
# run longer than the global route's estimate, then setup and hold
set margin [dict get $route design_margin_pct]
repair_design -slew_margin $margin -cap_margin $margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# Repair antennas on the global routes
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_antenna.rpt

# Connect new cells and check both supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -global_routing
require_constrained
write_guides $build_dir/5_1_grt.guide
write_stage 5_1_grt
report_stage 5_1_grt
report_level_clocks 5_1_grt
