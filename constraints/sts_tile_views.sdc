# sts_tile timing views

# Units are ps and fF. The views carry no driving cell, load, derate or
# uncertainty: the top applies its own to the tile's arcs, and a driving
# cell here would be counted into every arc.
create_clock -name clk -period 1001.6 [get_ports clk]
