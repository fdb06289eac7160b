# sts_tile abstract and timing view at one corner

source [file join [file dirname [info script]] ../common corner_cells.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_TILE_VIEWS)
suppress_message STA 1212

read_db $::env(FLOW_TILE_DB)
read_corner_cells $::env(FLOW_HOME) $corner $::env(FLOW_VT)
read_sdc $::env(FLOW_VIEWS_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Time the tile with its own tree once it has one
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  puts "Views: clock propagated through the tile's tree"
} else {
  puts "Views: ideal clock, the tile has no tree yet"
}

file mkdir $views
write_timing_model -library_name sts_tile_$corner -cell_name sts_tile $views/sts_tile_$corner.lib
puts "Wrote $views/sts_tile_$corner.lib"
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
  puts "Wrote $views/sts_tile.lef"
}
