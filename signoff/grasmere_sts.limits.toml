# Grasmere-STS top level
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF

kind = "block"
kit = "asap7"

# Twice the top's own planned 17,000 cells; the eight tiles are hardened blocks
cells = 34000

# The AXI clock is synchronous to the core clock at half rate
related_clocks = [["clk", "axi_clk"]]

[limits]
# Share of the 3% static IR budget per rail; each tile holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static IR analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.0 }

# Core clock, functional mode: 998.4 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0016
uncertainty_ns = [0.008, 0.030]

# AXI clock, functional mode: 499.2 MHz, synchronous to clk at half rate
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0032
uncertainty_ns = [0.008, 0.030]

# Both clocks in scan shift mode: 100 MHz
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Samples from the adjacent front end
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Polarities from the distant security subsystem
[[timing.port]]
name = ["pol_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# Template taps from the preamble accumulator
[[timing.port]]
name = ["tpl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Result stream; its ready takes the stream's own 450 ps
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AXI4-Lite and its interrupt, on axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Every other port, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained segment rate: one STS segment every 65,536 cycles
[[goal]]
figure = "bench_segment_cycles"
max = 65536

# Requirement 3, a cancellation pass of at most 56 cycles from the start of
# its search to the last corrected tap written, ends inside the tiles, where
# no port shows it and the bench may not look. It is not a bench goal here:
# the project's own check measures it on the RTL against 56 cycles.

# Top outline at RTL freeze: the 2:1 rectangle that the row of eight
# 52% tiles with 12 um channels, the feeder and the result stream needs
[[goal]]
figure = "die_area_um2"
max = 204000
