# sts_tile functional mode

# Units are ps and fF
source /opt/signoff/sdc.tcl

# Core clock, 998.4 MHz
create_clock -name clk -period 1001.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Stream in, west edge
set stream_in [get_ports {west_valid west_first west_i west_q west_pol_sign west_pol_live}]
set_input_delay {*}$outside -max 600 $stream_in
set_input_delay {*}$outside -min -60 $stream_in

# Stream out, east edge
set stream_out [get_ports {east_valid east_first east_i east_q east_pol_sign east_pol_live}]
set_output_delay {*}$outside -max 650 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Service command and autocorrelation load, north edge
set commands [get_ports {svc_op svc_tap svc_amp_i svc_amp_q acf_valid acf_lag acf_value}]
set_input_delay {*}$outside -max 600 $commands
set_input_delay {*}$outside -min -60 $commands

# Search result and readout, north edge
set results [get_ports {srch_valid srch_mag srch_tap rd_valid rd_i rd_q}]
set_output_delay {*}$outside -max 650 $results
set_output_delay {*}$outside -min 0 $results

# Reset and position strap, north edge
set control [get_ports {rst_n tile_index}]
set_input_delay {*}$outside -max 600 $control
set_input_delay {*}$outside -min -60 $control

# Scan, north edge
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min -60 $scan_inputs

# scan_en changes only in test, between shift cycles, and the shift mode
# times its setup at 100 MHz. Its hold and the scan paths stay timed here,
# and it is not held at 0, so its buffer tree is built with the rest.
set_false_path -setup -from [get_ports scan_en]
set_output_delay {*}$outside -max 650 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
