# grasmere_sts timing views

# Units are ps and fF. The views carry no driving cell, load, derate or
# uncertainty, because the chip applies its own to the macro's arcs, and a
# driving cell here would be counted into every arc.
create_clock -name clk -period 1001.6 [get_ports clk]
create_clock -name axi_clk -period 2003.2 -waveform {0 1001.6} [get_ports axi_clk]
