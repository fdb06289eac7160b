# grasmere_sts scan shift mode

# Units are ps and fF
source /opt/signoff/sdc.tcl

# Both clocks shift at 100 MHz, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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

# Scan chains, north edge. Chain 6 runs through the axi_clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$axi -max 2000 [get_ports {scan_in[6]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$axi -max 2000 [get_ports {scan_out[6]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[6]}]

# Core ports, west and east edges
set core_in [get_ports {smp_* pol_valid pol_sign pol_first pol_seg tpl_valid tpl_last tpl_i tpl_q res_ready}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {pol_ready tpl_ready res_valid res_data res_report res_last}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-Lite and interrupt, north edge
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                       s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_input_delay {*}$axi -max 2000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                        s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}]
set_output_delay {*}$axi -max 2000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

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
