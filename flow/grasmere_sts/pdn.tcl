# grasmere_sts power grid

source $::env(FLOW_TOP)/open.tcl

open_top $build_dir/2_floorplan.odb
set pin_layer [dict get $settings pdn pin_layer]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the band's rails and straps, and the mesh whose M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the
# kit's via spacing rules (V6 45 nm, V8 57 nm)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land M5 straps on the SRAMs' M4 rails
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Land M7 straps on the tiles' M6 power pins
define_pdn_grid -name tile -macro -cells sts_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
