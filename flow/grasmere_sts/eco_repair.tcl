# grasmere_sts repair round on the ECO round's routed database
#
# The ECO round edits the clock tree and judges its repairs before the
# changed clock nets have wires: at 8745b87 it reckoned +20.0 ps of hold and
# the final stage's extraction read -24.8 ps, at a register whose clock net
# the round had changed. This round reads the ECO round's routed wires,
# extracted in a session of their own, and repairs setup at SS and hold at
# FF with small margins, without touching the clock tree, so that only the
# few nets of its own buffers are judged without wires.

source $::env(FLOW_LEVEL_DIR)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/eco_common.tcl

open_eco $build_dir/5_3_eco.odb $build_dir/5_4_repair_before.spef 5_4_repair

# Margins for the round's own new nets, which are short and have no wires
# until the final stage extracts them
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
report_stage 5_4_repair_repaired

close_eco 5_4_repair
