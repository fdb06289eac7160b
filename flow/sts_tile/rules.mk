# sts_tile flow targets

TILE_BUILD := build/sts_tile
TILE_ORFS := $(TILE_BUILD)/orfs
TILE_SYNTH_VT := LVT RVT
TILE_VT := $(TILE_SYNTH_VT) SLVT
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) SDF*
TILE_RTL := rtl/sts_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_FUNC_SDC := constraints/sts_tile_func.sdc
TILE_SHIFT_SDC := constraints/sts_tile_shift.sdc
TILE_SETTINGS := flow/sts_tile/settings.json
TILE_TCL := flow/common/open.tcl flow/common/report.tcl $(TILE_SETTINGS) $(TILE_FUNC_SDC)

TILE_CHECK_DB ?= $(TILE_BUILD)/4_place.odb

# OpenROAD in one mode: $(call tile_openroad,SDC)
tile_openroad = env FLOW_LEVEL=sts_tile FLOW_BUILD=$(TILE_BUILD) FLOW_COMMON=flow/common \
  FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_VT="$(TILE_VT)" FLOW_DONT_USE="$(TILE_DONT_USE)" \
  FLOW_SDC=$(1) $(OPENROAD)

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-picture tile-ci tile-check

# Synthesis in ORFS, from a clean work folder every time it runs
tile-synth:
	@$(STAGE) $(TILE_BUILD)/1_synth \
	  --in "$(TILE_RTL) flow/sts_tile/config.mk" \
	  --out $(TILE_BUILD)/1_synth.v \
	  -- 'rm -rf $(TILE_ORFS) \
	      && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	           DESIGN_CONFIG=flow/sts_tile/config.mk WORK_HOME=$(TILE_ORFS) NUM_CORES=$(THREADS) \
	           ASAP7_USE_VT="$(TILE_SYNTH_VT)" DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth \
	      && cp $(TILE_ORFS)/results/asap7/sts_tile/base/1_2_yosys.v $(TILE_BUILD)/1_synth.v \
	      && mkdir -p $(TILE_BUILD)/reports \
	      && cp $(TILE_ORFS)/reports/asap7/sts_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt \
	      && sed -n "s/^ *Chip area for top module.*: */Synthesis: area um2 /p" $(TILE_BUILD)/reports/1_synth_stat.txt'

tile-floorplan: tile-synth
	@$(STAGE) $(TILE_BUILD)/2_floorplan \
	  --in "$(TILE_BUILD)/1_synth.v flow/sts_tile/floorplan.tcl flow/common/pins.tcl flow/common/scan.tcl $(TILE_TCL)" \
	  --out $(TILE_BUILD)/2_floorplan.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/sts_tile/floorplan.tcl'

tile-pdn: tile-floorplan
	@$(STAGE) $(TILE_BUILD)/3_pdn \
	  --in "$(TILE_BUILD)/2_floorplan.odb flow/sts_tile/pdn.tcl $(TILE_TCL)" \
	  --out $(TILE_BUILD)/3_pdn.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/sts_tile/pdn.tcl'

# Global placement with the gate checks; CI stops here
tile-global-place: tile-pdn
	@$(STAGE) $(TILE_BUILD)/4_1_global_place \
	  --in "$(TILE_BUILD)/3_pdn.odb flow/sts_tile/global_place.tcl flow/common/scan.tcl $(TILE_TCL)" \
	  --out $(TILE_BUILD)/4_1_global_place.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/sts_tile/global_place.tcl'

tile-ci: tile-global-place

tile-place: tile-global-place
	@$(STAGE) $(TILE_BUILD)/4_place \
	  --in "$(TILE_BUILD)/4_1_global_place.odb flow/sts_tile/place.tcl $(TILE_TCL)" \
	  --out $(TILE_BUILD)/4_place.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/sts_tile/place.tcl'
	@$(STAGE) $(TILE_BUILD)/4_place_shift \
	  --in "$(TILE_BUILD)/4_place.odb flow/common/report_mode.tcl $(TILE_TCL) $(TILE_SHIFT_SDC)" \
	  --out $(TILE_BUILD)/reports/4_place_shift_summary.txt \
	  -- 'FLOW_REPORT=4_place_shift $(call tile_openroad,$(TILE_SHIFT_SDC)) flow/common/report_mode.tcl'

# Picture of the placement, one colour a module
tile-picture: tile-place
	@$(STAGE) $(TILE_BUILD)/4_place_picture \
	  --in "$(TILE_BUILD)/4_place.odb flow/common/picture.tcl" \
	  --out $(TILE_BUILD)/reports/4_place.png \
	  -- 'QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DB=$(TILE_BUILD)/4_place.odb \
	      FLOW_PICTURE=$(TILE_BUILD)/reports/4_place.png \
	      FLOW_PICTURE_GROUPS="u_regfile/* g_lane??[01]??.u_lane/* g_lane??[23]??.u_lane/* u_stream/* u_correct/* u_search/* u_service/*" \
	      openroad -no_init -threads $(THREADS) -gui -exit flow/common/picture.tcl'

# Floorplan and scan rules on the placed database
tile-check: tile-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/sts_tile/targets.json \
	  $(TILE_SETTINGS) $(TILE_CHECK_DB)
