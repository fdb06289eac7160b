# sts_tile global placement and scan stitching

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/3_pdn.odb

# Keep a free site on each side of every cell, so that the M2 pin access
# of neighbours does not collide. Without it the first detailed route left
# 15,451 markers, most of them M2 end-of-line spacing.
set padding [dict get $settings place padding_sites]
set_placement_padding -global -left $padding -right $padding
set place [dict get $settings place]

# Buffer the ports, so each one sees a single cell
buffer_ports -inputs -outputs

# Place timing-driven and routability-driven
global_placement -timing_driven -routability_driven -density [dict get $place density]

# Stitch the chains by location
scan_stitch scan_in scan_out [dict get $place scan_chains]

# Buffer each scan output, which the stitch joined straight to its last
# flop, so that every port sees a buffer as the other outputs do
scan_buffer_outputs scan_out

# Split the tie cells and connect new cells to the supplies
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
global_connect

# Stop on timing that is not constrained
estimate_parasitics -placement
require_constrained

write_stage 4_1_global_place

# Legalize a copy of the placement for the gate checks: every instance,
# macros included, must be legal, and every supply pin must reach the grid
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
