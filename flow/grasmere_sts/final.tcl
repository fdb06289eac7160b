# grasmere_sts fill and final database

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_TOP)/open_tree.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_TOP)/clock_report.tcl

open_top_after_tree $build_dir/5_5_eco_boundary.odb

# Give M8 and M9 the extraction rules' sheet resistance. The platform
# leaves them at zero, which stops any grid analysis on the mesh (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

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
report_top_clocks 6_final
report_stage 6_final
