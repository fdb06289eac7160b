# sts_tile hand-off views at one corner

source [file join [file dirname [info script]] ../common corner_cells.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build_dir/views
file mkdir $views
suppress_message STA 1212

# Load the routed tile with this corner's cells only, because with several
# corners loaded every view takes the slow clock-to-output
read_db $build_dir/6_final.odb
read_corner_cells $::env(FLOW_HOME) $corner $::env(FLOW_VT)

# Extract the wires and propagate the clock through the tile's tree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/sts_tile_$corner.spef
read_spef $views/sts_tile_$corner.spef
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name sts_tile_$corner -cell_name sts_tile $views/sts_tile_$corner.lib
puts "Wrote $views/sts_tile_$corner.lib and sts_tile_$corner.spef"

# Write the corner-free views once, with the slow corner
if {$corner eq "ss"} {
  # Block M1 to M6 over the whole die, so that the abstract is the same
  # from any stage of the tile and the top routes over it on M7 only
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/sts_tile.lef
  write_verilog $views/sts_tile.v
  puts "Wrote $views/sts_tile.lef and sts_tile.v"
}
