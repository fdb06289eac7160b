# sts_tile synthesis

export PLATFORM = asap7
export DESIGN_NAME = sts_tile
export DESIGN_NICKNAME = sts_tile

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/sts_pkg.sv \
                        $(PROJECT_ROOT)/rtl/lib/clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sts_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1001.6

# Map at the slow corner, LVT first. SLVT is left to timing repair, which
# keeps its share low.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT

# Fast adders from the generic map, not the kit's full-adder cells
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the register file and the lanes as modules for the floorplan
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
