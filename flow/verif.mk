# Verification scripts outside signoff

.PHONY: four-state

# Icarus run of the top: no control output unknown after reset
four-state:
	bash scripts/four_state.sh

# Every run of the testbench on the RTL, with each pass timed from its SEARCH to its last
# corrected tap written
PASS_TIMING_JOBS ?= 4
.PHONY: pass-timing
pass-timing:
	PASS_TIMING_JOBS=$(PASS_TIMING_JOBS) bash scripts/pass_timing.sh

# Scan flush through the seven chains of the top's final netlist, the eight tiles
# read from the tile's final netlist
SCAN_JOBS ?= 4
.PHONY: top-scan
top-scan:
	python3 scripts/scan_flush.py build/grasmere_sts/6_final.v --top grasmere_sts --chains 7 \
	  --block sts_tile=build/sts_tile/6_final.v --model tb/models/fakeram_256x64.v \
	  --model tb/models/fakeram7_256x32.v --clocks clk axi_clk --resets rst_n axi_rst_n \
	  --asynchronous rst_n axi_rst_n --flavours "$(TOP_VT)" --work build/grasmere_sts/scan_flush \
	  --jobs $(SCAN_JOBS)

# Top-level testbench on the final netlists of the top and of its eight tiles,
# every result word compared with vectors that the model writes afresh
NETSIM_TOP_NETLIST ?= build/grasmere_sts/6_final.v
NETSIM_TILE_NETLIST ?= build/sts_tile/6_final.v
NETSIM_WORK ?= build/grasmere_sts/netlist_sim
NETSIM_VECTORS ?= $(NETSIM_WORK)/vectors
NETSIM_CASES ?= workload pass_pair back_to_back saturation ties overflow core_reset axi template realign_stall \
  realign_late template_reset
NETSIM_SEED ?= 1
NETSIM_JOBS ?= 3
.PHONY: netlist-sim
netlist-sim:
	python3 model/gen_cases.py --out $(NETSIM_WORK)/vectors
	python3 scripts/netlist_sim.py $(NETSIM_TOP_NETLIST) --block sts_tile=$(NETSIM_TILE_NETLIST) \
	  --model tb/models/fakeram_256x64.v --model tb/models/fakeram7_256x32.v --flavours "LVT RVT SLVT" \
	  --cases $(NETSIM_CASES) --vectors $(NETSIM_VECTORS) --work $(NETSIM_WORK) --seed $(NETSIM_SEED) \
	  --jobs $(NETSIM_JOBS)
