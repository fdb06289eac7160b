# grasmere_sts global placement and scan stitching

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/scan_ports.tcl
source $::env(FLOW_TOP)/scan.tcl

open_top $build_dir/3_pdn.odb
set place [dict get $settings place]

# Buffer the ports, so each one sees a single cell
buffer_ports -inputs -outputs

# The result stream is placed freely, its output stage too. Held beside the
# res_* pins, the output registers left res_ready's path into them to cross
# the band to the stream's buffer and back: -133.7 ps at SS after
# placement's repair. Held whole in the column east of tile 7, the stream
# stretched every station's readout across the die; as a region group of
# the 43 output registers alone, the placer's divergence check stopped
# global placement (GPL-0307).

# Place timing-driven
global_placement -timing_driven -density [dict get $place density]

# Stitch the top's own chains by clock and location, with a head flop on
# each tile chain, and buffer every scan port
stitch_top_chains {rst_n axi_rst_n} {0 1 2 3}
scan_buffer_outputs scan_out
scan_buffer_inputs scan_in

# Split the tie cells and connect new cells to the supplies
foreach {master pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
    repair_tie_fanout -separation 2 [get_lib_pins $master/$pin]
  }
}
global_connect

# Stop on timing that is not constrained
estimate_parasitics -placement
require_constrained

write_stage 4_1_global_place

# Legalize a copy of the placement for the gate checks: every instance,
# macros included, must be legal
detailed_placement
check_placement -verbose
