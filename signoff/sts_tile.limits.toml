# Grasmere-STS correlator tile (hardened partition, eight copies)
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF

kind = "block"
kit = "asap7"

# Twice the tile's planned 26,000 cells at 32 taps
cells = 52000

[limits]
# Share of the 3% static IR budget per rail; the top holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: 998.4 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0016
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift mode: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Tile outline at RTL freeze: 52% of the core at the start of placement
# (about 3,250 um2 of cells with scan flops, 1:2) plus the core margins,
# held between 51% and 53%
[[goal]]
figure = "die_area_um2"
min = 6600
max = 6880
