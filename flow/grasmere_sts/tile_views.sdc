# sts_tile clock for its timing views

# Units are ps and fF. The views carry no driving cell, derate or
# uncertainty, because the top applies its own to the tile's arcs.
create_clock -name clk -period 1001.6 [get_ports clk]
