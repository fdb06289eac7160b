# grasmere_sts synthesis

export PLATFORM = asap7
export DESIGN_NAME = grasmere_sts
export DESIGN_NICKNAME = grasmere_sts

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/sts_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/grasmere_sts_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1001.6

# The tile is a hardened macro. Its RTL is left out, so that its Liberty
# view stands for it as a black box.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/grasmere_sts/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(TILE_VIEWS)/sts_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(TILE_VIEWS)/sts_tile_ss.lib

# Map at the slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# Fast adders from the generic map, not the kit's full-adder cells
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
