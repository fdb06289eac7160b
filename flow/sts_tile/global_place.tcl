# sts_tile global placement and scan stitching

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/3_pdn.odb
set place [dict get $settings place]

# Buffer the ports, so each one sees a single cell
buffer_ports -inputs -outputs

# Place timing-driven
global_placement -timing_driven -density [dict get $place density]

# Stitch the chains by location
scan_stitch scan_in scan_out [dict get $place scan_chains]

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
