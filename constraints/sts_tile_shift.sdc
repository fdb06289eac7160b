# sts_tile scan shift mode

# Units are ps and fF
source /opt/signoff/sdc.tcl

# Core clock, 100 MHz shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains and enable, north edge
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min -60 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional ports, all edges
set other_inputs [get_ports {west_* svc_* acf_* rst_n tile_index}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min -60 $other_inputs
set other_outputs [get_ports {east_* srch_* rd_*}]
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
