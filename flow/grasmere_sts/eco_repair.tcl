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

# Wire entries of every routed signal net
proc wire_entries {} {
  set entries {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set entries [$net getName] [$wire length]
    }
  }
  return $entries
}
set ::wires_before [wire_entries]

# The ECO round judges its clock edits before the changed clock nets have
# wires. Here they have their routed wires, so a top register on a tile
# path that now comes before its window gets delay buffers at its clock pin
# (placed beside it, so that the leaf net keeps its wire), with 3 ps of the
# limit kept for the stubs that have no wires until the final stage. A late
# register is only listed: the clock tree is not moved here.
source $::env(FLOW_TOP)/boundary.tcl
read_boundary_windows $::env(FLOW_BOUNDARY_TABLES)
set bounds [register_bounds 3.0]
delay_early_registers $bounds 2 {}
report_top_clocks 5_4_repair_boundary_edits

# The ECO round repairs slew on the changed nets before they have wires. At
# 833b99f the routed wires of one scan_en branch in the feeder read 321.1 ps
# at SS against the library's 320 ps (six SE pins): the stage reports list
# such pins, but no stage stops on them, and the whole run failed on them.
# Here every net but this round's own has its routed wires, so slew and
# capacitance are repaired with the 10% margin that global route keeps for
# wires not yet drawn; 70 pins read over 288 ps on that build, so the
# margin touches a few nets only.
repair_design -slew_margin 10 -cap_margin 10

# Margins for the round's own new nets, which are short and have no wires
# until the final stage extracts them
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
report_stage 5_4_repair_repaired
boundary_misses $bounds "after the repairs"

# A repair that the resizer tries and takes back can leave a net with the
# pins and places that it had and without its wires (net _00034_ at
# b6bfa01), which close_eco, comparing pins, would not route again. Count
# such a net as changed, so that it is routed again globally and in detail.
set block [ord::get_db_block]
set lost {}
dict for {net_name entries} $::wires_before {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] != $entries} {
    dict set ::eco_nets $net_name "wires changed"
    lappend lost $net_name
  }
}
puts "Repair: [llength $lost] nets whose wires the repairs changed: [lrange $lost 0 19]"

close_eco 5_4_repair

# Stop on any signal net left without wires, whether or not close_eco ran
# the detailed router
if {![design_is_routed -verbose]} {
  write_db $build_dir/5_4_repair_open.odb
  error "nets without wires after 5_4_repair"
}
