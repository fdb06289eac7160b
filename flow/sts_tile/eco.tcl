# sts_tile ECO on the routed database
#
# Global route repairs slew and capacitance with a 10% margin for the
# extracted wires. An earlier tile without that margin reached 330 ps of
# slew at SS on one register file read-select net (86 loads on a BUFx10)
# against 320 once routed. This stage repairs slew, capacitance and fanout
# on the extracted wires with the same margin, then setup and hold, and
# routes the changed nets again with their neighbours' wires within 1 um,
# or leaves the routing as it was when nothing changed.

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

open_eco $build_dir/5_2_route.odb $build_dir/5_3_eco_before.spef 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 5_3_eco_repaired

close_eco 5_3_eco
