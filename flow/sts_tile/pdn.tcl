# sts_tile power grid

source $::env(FLOW_COMMON)/open.tcl

open_design $build_dir/2_floorplan.odb
set pin_layer [dict get $settings pdn pin_layer]

# Connect cell supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check that both supplies reach their pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 3_pdn
