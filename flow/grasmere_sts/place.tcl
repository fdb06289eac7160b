# grasmere_sts repair and detailed placement

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/report.tcl

open_top $build_dir/4_1_global_place.odb

# Repair slew, capacitance and fanout, then setup with a margin for the
# clock tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [dict get $settings place setup_margin_ps]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
require_constrained
write_stage 4_place
write_verilog $build_dir/4_place.v
report_stage 4_place
