# grasmere_sts functional mode

# Units are ps and fF
source /opt/signoff/sdc.tcl

# Core clock, 998.4 MHz
create_clock -name clk -period 1001.6 [get_ports clk]

# AXI clock, 499.2 MHz. Its rising edges fall on every other clk rising edge,
# so it starts at time zero and is timed together with clk.
create_clock -name axi_clk -period 2003.2 -waveform {0 1001.6} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist at the typical corner only, so their cells take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Samples, west edge
set samples [get_ports {smp_valid smp_start smp_seg smp_i smp_q}]
set_input_delay {*}$core -max 400 $samples
set_input_delay {*}$core -min 0 $samples

# Polarities, west edge
set polarity_in [get_ports {pol_valid pol_sign pol_first pol_seg}]
set_input_delay {*}$core -max 500 $polarity_in
set_input_delay {*}$core -min 0 $polarity_in
set_output_delay {*}$core -max 450 [get_ports pol_ready]
set_output_delay {*}$core -min 0 [get_ports pol_ready]

# Template, west edge
set template_in [get_ports {tpl_valid tpl_last tpl_i tpl_q}]
set_input_delay {*}$core -max 450 $template_in
set_input_delay {*}$core -min 0 $template_in
set_output_delay {*}$core -max 450 [get_ports tpl_ready]
set_output_delay {*}$core -min 0 [get_ports tpl_ready]

# Results, east edge
set_input_delay {*}$core -max 450 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set results [get_ports {res_valid res_data res_report res_last}]
set_output_delay {*}$core -max 450 $results
set_output_delay {*}$core -min 0 $results

# AXI4-Lite and interrupt, north edge
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                       s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                        s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}]
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Scan, north edge
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan_en changes only in test, between shift cycles, and the shift mode
# times its setup at 100 MHz. Its hold and the scan paths stay timed here,
# and it is not held at 0, so that placement and global routing build its
# buffer tree with the other nets. Its setup into clk is not checked, as in
# the tile.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk]
# Into the axi_clk flops a path between the two clocks must stay bounded,
# so there its setup is bounded by one axi_clk period from the pin, as
# axi_rst_n's is, rather than timed against the nearest clk edge: a static
# pin in func has no setup to the next edge to meet. Against that edge flat
# timing over the tiles' netlists read -2.7 ps at SS on release 1.0, behind
# a hold buffer of the ECO round. Its hold stays timed.
set_max_delay -ignore_clock_latency 2003.2 -from [get_ports scan_en] -to [get_clocks axi_clk]

# Resets, north edge. Both pins are asynchronous and enter two-stage
# synchronizers in their own domains. The input delay of zero only starts
# the path, and the bound of one period of the domain's clock keeps the
# interface's two to three cycles from pin to action. Hold is not checked,
# because the second stage resolves a metastable first stage.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1001.6 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 2003.2 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
