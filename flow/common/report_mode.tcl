# Placed timing in another mode

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/report.tcl

open_design $build_dir/4_place.odb
estimate_parasitics -placement
require_constrained
report_stage $::env(FLOW_REPORT)
