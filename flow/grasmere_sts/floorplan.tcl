# grasmere_sts floorplan

source $::env(FLOW_TOP)/open.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_TOP)/scan.tcl

open_top $build_dir/1_synth.v
require_constrained
set block [ord::get_db_block]
set db [ord::get_db]
set floorplan [dict get $settings floorplan]

# Count the top's own cells, without the macros
set cell_count 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
odb::dbIntProperty_create $block synth_cell_count $cell_count
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
puts [format "Floorplan: %d cells of the top's own, %.1f um2" $cell_count $cell_area]

# Find the macros
set tiles [instances_of sts_tile]
set buffer_rams [instances_of fakeram_256x64]
set template_rams [instances_of fakeram7_256x32]
if {[llength $tiles] != 8 || [llength $buffer_rams] != 8 || [llength $template_rams] != 1} {
  error "expected 8 sts_tile, 8 fakeram_256x64 and 1 fakeram7_256x32"
}

# Order the tiles along the stream, starting at the one that no tile feeds
proc upstream_tile {tile} {
  foreach iterm [[[$tile findITerm west_valid] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sts_tile"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set row {}
foreach tile $tiles {
  if {[upstream_tile $tile] eq ""} { lappend row $tile }
}
for {set step 1} {$step < 8 && [llength $row] == $step} {incr step} {
  foreach tile $tiles {
    if {[upstream_tile $tile] eq [lindex $row end]} {
      lappend row $tile
      break
    }
  }
}
if {[llength $row] != 8} {
  error "the tiles do not form one stream"
}
puts "Floorplan: tile row [lmap tile $row {$tile getName}]"

# Size the die from the tile row: eight tiles with their channels, the
# feeder to the west and the result stream to the east, at 2:1. Macro
# origins sit on a 0.432 x 2.16 um grid, the least common multiple of the
# sites (0.054 x 0.27) and of the M4 and M5 tracks (0.048), so that the
# macros lie on the placement grid and their pins on the tracks.
set site_width 0.054
set row_height 0.27
set grid_x 0.432
set grid_y 2.16
set tile_master [$db findMaster sts_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tile_pitch [expr {floor(($tile_width + [dict get $floorplan channel_um]) / $grid_x) * $grid_x}]
set channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {7 * $tile_pitch + $tile_width}]
set margin [dict get $floorplan margin_um]
set ratio [dict get $floorplan height_to_width]
set needed_width [expr {[dict get $floorplan feeder_width_um] + $row_width + [dict get $floorplan result_width_um]}]
set core_height [expr {ceil((($needed_width + 2 * $margin) * $ratio - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$die_height / $ratio}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "Floorplan: tile %.3f x %.3f um, channel %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
        $tile_width $tile_height $channel $core_width $core_height $die_width $die_height]

initialize_floorplan -site [dict get $floorplan site] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place a macro with its lower-left corner at a core-relative point, rounded
# down onto the macro grid
proc place_on_grid {inst x y orientation} {
  global margin grid_x grid_y
  set location [list [expr {floor(($margin + $x) / $grid_x + 1e-6) * $grid_x}] \
                     [expr {floor(($margin + $y) / $grid_y + 1e-6) * $grid_y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# Place the tile row along the south edge, centred
set row_start [expr {floor(($core_width - $row_width) / 2.0 / $grid_x) * $grid_x}]
set index 0
foreach tile $row {
  place_on_grid $tile [expr {$row_start + $index * $tile_pitch}] 0 R0
  incr index
}

# Place the buffer SRAMs as two columns of four at the north-west corner,
# side 0 in the west column and side 1 in the east. The west column is
# mirrored, so that both columns face the logic channel between them.
set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_pitch [expr {ceil($ram_height / $grid_y) * $grid_y}]
set ram_top [expr {$core_height - $ram_height}]
set column_x [list 0 [expr {ceil(($ram_width + [dict get $floorplan sram_channel_um]) / $grid_x) * $grid_x}]]
set index 0
foreach ram $buffer_rams {
  set column [expr {$index / 4}]
  place_on_grid $ram [lindex $column_x $column] [expr {$ram_top - ($index % 4) * $ram_pitch}] \
    [lindex {MY R0} $column]
  incr index
}
set ram_bottom [expr {[lindex [[lindex $buffer_rams 3] getLocation] 1] / double($dbu)}]

# Place the template SRAM above tiles 3 and 4, over the service stations
set template [lindex $template_rams 0]
set template_width [expr {double([[$template getMaster] getWidth]) / $dbu}]
set row_centre [expr {$row_start + 4 * $tile_pitch - $channel / 2.0}]
place_on_grid $template [expr {$row_centre - $template_width / 2.0}] \
  [expr {$tile_height + [dict get $floorplan station_band_um]}] R0

set halo [dict get $floorplan macro_halo_um]

# Swap flops for scan flops
swap_top_flops scan_en

# Cut the rows around the macros and insert taps. Row pieces shorter than
# the minimum are removed, so the channels between tiles hold no cells
# beyond a tap's reach.
tapcell -distance [dict get $floorplan tap_distance_um] \
  -tapcell_master [dict get $floorplan tap_cell] \
  -endcap_master [dict get $floorplan tap_cell] \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [dict get $floorplan tap_row_min_um]

# Place the west pins below the SRAM columns, samples nearest the input stage
set pitch [dict get $floorplan pin_pitch_um]
set west_terms [edge_terms {
  smp_valid smp_start smp_seg smp_i smp_q
  pol_valid pol_ready pol_first pol_seg pol_sign
  tpl_valid tpl_ready tpl_last tpl_i tpl_q
}]
place_edge_pins west M4 $west_terms [expr {($ram_bottom - 4.0) / 2.0 + 2.0}] $pitch

# Place the result pins east of tile 7, at the row's mid-height
set east_terms [edge_terms {res_valid res_ready res_last res_report res_data}]
place_edge_pins east M4 $east_terms [expr {$margin + $tile_height / 2.0}] $pitch

# Place the north pins: the tile chains' scan pins above the row's ends,
# the top's own chains beside them, and AXI, clocks and resets at the
# centre above the AXI block
set row_west [expr {$margin + $row_start}]
set row_east [expr {$row_west + $row_width}]
place_edge_pins north M5 [edge_terms {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_out[4]}] \
  [expr {$row_west + $tile_width / 2.0}] $pitch
place_edge_pins north M5 [edge_terms {scan_in[5] scan_out[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] \
  [expr {$row_east - $tile_width / 2.0}] $pitch
set centre_terms [edge_terms {
  s_axi_awvalid s_axi_awready s_axi_awaddr
  s_axi_wvalid s_axi_wready s_axi_wstrb s_axi_wdata
  s_axi_bvalid s_axi_bready s_axi_bresp
  scan_in[6] scan_out[6] scan_en axi_rst_n axi_clk clk rst_n irq
  s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rresp s_axi_rdata
}]
place_edge_pins north M5 $centre_terms [expr {$die_width / 2.0}] $pitch

# Check that every port has a pin
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# Limit routing to M7
set_routing_layers -signal [dict get $floorplan signal_layers] \
  -clock [dict get $floorplan clock_layers]

write_stage 2_floorplan
