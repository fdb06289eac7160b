# grasmere_sts hand-off views at one corner

source [file join [file dirname [info script]] ../common open_final.tcl]

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_HANDOFF)
file mkdir $views
suppress_message STA 1212

# Load the final top with this corner's cells and tile views only, because
# with several corners loaded every model takes the slow clock-to-output.
# The SRAMs have typical views only, so every corner reads the same ones.
open_final $::env(FLOW_DB) $corner $::env(FLOW_VT) $::env(FLOW_MACRO_LIBS)
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Write the timing model of the whole macro, its tiles and SRAMs inside
write_timing_model -library_name grasmere_sts_$corner -cell_name grasmere_sts \
  $views/grasmere_sts_$corner.lib
puts "Wrote $views/grasmere_sts_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  # Block M1 to M7, where the macro routes its signals, and the implants
  # over the whole die. M8 and M9 keep the mesh's own shapes, so that the
  # chip's wires can cross the macro between the straps.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $views/grasmere_sts.lef
  puts "Wrote $views/grasmere_sts.lef"
}
