# grasmere_sts placed timing in another mode

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/report.tcl

open_top $build_dir/4_place.odb
estimate_parasitics -placement
require_constrained
report_stage $::env(FLOW_REPORT)
