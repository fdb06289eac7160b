# Fill and final database, for either level, from the database that
# FLOW_FINAL_INPUT names

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl

open_level_after_tree $::env(FLOW_FINAL_INPUT)
set_level_layer_rc

# Fill every free site. The filler takes the implant of its neighbours, so
# each flavour's fillers are offered.
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final database, DEF and netlist before extraction, which drops
# the router's patches
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "Wrote $build_dir/6_final.def and 6_final.v"

# Extract, then time both corners with the tree's port budgets, each corner
# on its own read of the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
read_tree_constraints
require_constrained
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_level_clocks 6_final
report_stage 6_final
