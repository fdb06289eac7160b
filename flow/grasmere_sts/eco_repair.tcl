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

# A net that a repair changed and then put back as it was keeps its pins
# and places, so close_eco would leave its routing as it stands, although
# the change took its wires off: at b6bfa01 the hold repair left
# u_path_select.pair_mag[50]'s output net open, with no cell changed. Every
# net of two pins or more whose driver has lost its extracted parasitics
# is routed again.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![string match "*unannotated drivers*" $text]} {
  error "the parasitic annotation could not be reported"
}
set lost 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isSpecial]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[dict exists $::eco_nets [$net getName]]} {
    dict set ::eco_nets [$net getName] {}
    incr lost
    puts "Repair: [$net getName] has lost its extracted wires and is routed again"
  }
}
puts "Repair: $lost nets routed again for lost wires"

close_eco 5_4_repair
