# sts_tile floorplan

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_COMMON)/scan.tcl

open_design $build_dir/1_synth.v
require_constrained
set block [ord::get_db_block]
set floorplan [dict get $settings floorplan]

# Measure the synthesized cell area
proc cell_area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
set synth_area [cell_area_um2 $block]
set cell_count [llength [$block getInsts]]
odb::dbDoubleProperty_create $block synth_cell_area_um2 $synth_area
odb::dbIntProperty_create $block synth_cell_count $cell_count
puts [format "Floorplan: %d cells, %.1f um2 synthesized" $cell_count $synth_area]

# Swap flops for scan flops before sizing, so that the core is sized from
# the cell area that placement starts with (specification, "Floorplan")
scan_swap_flops scan_en
set cell_area [cell_area_um2 $block]
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area
puts [format "Floorplan: %.1f um2 with scan flops" $cell_area]

# Size the core from the cell area at 1:2, in whole rows and sites
set utilization [dict get $floorplan utilization]
set ratio [dict get $floorplan height_to_width]
set row_height 0.27
set site_width 0.054
set rows [expr {round(sqrt($cell_area / $utilization * $ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height / $ratio / $site_width) * $site_width}]
lassign [dict get $floorplan margin_um] margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
        $core_width $core_height $die_width $die_height \
        [expr {$cell_area / $core_width / $core_height}]]

initialize_floorplan -site [dict get $floorplan site] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps and end caps
tapcell -distance [dict get $floorplan tap_distance_um] \
  -tapcell_master [dict get $floorplan tap_cell] \
  -endcap_master [dict get $floorplan tap_cell]

# Place stream pins at mid-height, east_* level with the next tile's west_*
set stream_pitch 0.384
set middle [expr {$die_height / 2}]
foreach edge {west east} {
  set names [lmap field {valid first i q pol_sign pol_live} {string cat ${edge}_ $field}]
  place_edge_pins $edge M4 [edge_terms $names] $middle $stream_pitch
}

# Place north pins west to east in the order of the data flow: tables and
# commands in, clock at the centre, results out. Each scan pair sits above
# the strip of the tile that its chain covers.
set north_order {
  scan_in[0] scan_out[0]
  tile_index rst_n
  acf_valid acf_lag acf_value
  scan_in[1] scan_out[1]
  svc_op svc_tap svc_amp_i svc_amp_q
  clk scan_en
  scan_in[2] scan_out[2]
  srch_valid srch_tap srch_mag
  rd_valid rd_i rd_q
  scan_in[3] scan_out[3]
}
set north_terms [edge_terms $north_order]
set track 0.048
set north_pitch [expr {floor(($die_width - 4.0) / [llength $north_terms] / $track) * $track}]
place_edge_pins north M5 $north_terms [expr {$die_width / 2}] $north_pitch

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

# Limit routing to M6
set_routing_layers -signal [dict get $floorplan signal_layers] \
  -clock [dict get $floorplan clock_layers]

write_stage 2_floorplan
