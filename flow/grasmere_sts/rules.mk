# grasmere_sts flow targets

TOP_BUILD := build/grasmere_sts
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SYNTH_VT := LVT RVT
TOP_VT := $(TOP_SYNTH_VT) SLVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*
TOP_RTL := rtl/sts_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := constraints/grasmere_sts_func.sdc
TOP_SHIFT_SDC := constraints/grasmere_sts_shift.sdc
TOP_SETTINGS := flow/grasmere_sts/settings.json

# Synthesis reads the slow view alone, so CI asks for TOP_VIEW_CORNERS=ss
TOP_VIEW_CORNERS ?= ss ff tt
TOP_VIEW_FILES := $(TOP_VIEWS)/sts_tile.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/sts_tile_$(corner).lib)
TOP_TCL := flow/common/open.tcl flow/common/report.tcl flow/grasmere_sts/open.tcl $(TOP_SETTINGS) \
  $(TOP_FUNC_SDC) $(TOP_VIEW_FILES)

# The tile views that the top is built on are the routed tile's own hand-off
# views. CI writes them here from an earlier tile database instead, with
# TOP_TILE_DB=build/sts_tile/4_place.odb TOP_TILE_STAGE=tile-place.
TOP_TILE_DB ?=
TOP_TILE_STAGE ?= tile-boundary

# The tile pins' boundary clock windows, for the clock tree and the ECO
TOP_BOUNDARY_TABLES := $(TOP_VIEWS)/sts_tile_boundary_ss.txt $(TOP_VIEWS)/sts_tile_boundary_ff.txt

TOP_CHECK_DB ?= $(TOP_BUILD)/4_place.odb

# OpenROAD in one mode: $(call top_openroad,SDC)
top_openroad = env FLOW_LEVEL=grasmere_sts FLOW_LEVEL_DIR=flow/grasmere_sts FLOW_BUILD=$(TOP_BUILD) FLOW_COMMON=flow/common \
  FLOW_TOP=flow/grasmere_sts FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_VT="$(TOP_VT)" \
  FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_TILE_VIEWS=$(TOP_VIEWS) FLOW_SDC=$(1) $(OPENROAD)

# Tile views at one corner: $(call top_view,CORNER)
top_view = env FLOW_CORNER=$(1) FLOW_TILE_DB=$(TOP_TILE_DB) FLOW_TILE_VIEWS=$(TOP_VIEWS) \
  FLOW_VT="$(TILE_VT)" FLOW_VIEWS_SDC=flow/grasmere_sts/tile_views.sdc $(OPENROAD) flow/grasmere_sts/views.tcl

.PHONY: top-views top-synth top-floorplan top-pdn top-global-place top-place top-shift
.PHONY: top-picture top-ci top-check

# Tile abstract and timing views. Written from an earlier tile database, they
# take one corner a session, because with several corners loaded the fast
# view takes the slow clock-to-output. Sign-off also reads the typical view.
top-views: $(TOP_TILE_STAGE)
ifeq ($(TOP_TILE_DB),)
	@$(STAGE) $(TOP_BUILD)/0_views \
	  --in "$(addprefix $(TILE_VIEWS)/,$(notdir $(TOP_VIEW_FILES) $(TOP_BOUNDARY_TABLES)))" \
	  --out "$(TOP_VIEW_FILES) $(TOP_BOUNDARY_TABLES)" \
	  -- 'mkdir -p $(TOP_VIEWS) && cp $(addprefix $(TILE_VIEWS)/,$(notdir $(TOP_VIEW_FILES) $(TOP_BOUNDARY_TABLES))) $(TOP_VIEWS)/'
else
	@$(STAGE) $(TOP_BUILD)/0_views_ss \
	  --in "$(TOP_TILE_DB) flow/grasmere_sts/views.tcl flow/common/corner_cells.tcl flow/grasmere_sts/tile_views.sdc" \
	  --out "$(TOP_VIEWS)/sts_tile.lef $(TOP_VIEWS)/sts_tile_ss.lib" \
	  -- '$(call top_view,ss)'
	$(if $(filter ff,$(TOP_VIEW_CORNERS)),@$(STAGE) $(TOP_BUILD)/0_views_ff \
	  --in "$(TOP_TILE_DB) flow/grasmere_sts/views.tcl flow/common/corner_cells.tcl flow/grasmere_sts/tile_views.sdc" \
	  --out $(TOP_VIEWS)/sts_tile_ff.lib \
	  -- '$(call top_view,ff)')
	$(if $(filter tt,$(TOP_VIEW_CORNERS)),@$(STAGE) $(TOP_BUILD)/0_views_tt \
	  --in "$(TOP_TILE_DB) flow/grasmere_sts/views.tcl flow/common/corner_cells.tcl flow/grasmere_sts/tile_views.sdc" \
	  --out $(TOP_VIEWS)/sts_tile_tt.lib \
	  -- '$(call top_view,tt)')
endif

# Synthesis in ORFS with the tile and the SRAMs as macros, from a clean
# work folder every time it runs
top-synth: top-views
	@$(STAGE) $(TOP_BUILD)/1_synth \
	  --in "$(TOP_RTL) flow/grasmere_sts/config.mk $(TOP_VIEW_FILES)" \
	  --out $(TOP_BUILD)/1_synth.v \
	  -- 'rm -rf $(TOP_ORFS) \
	      && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	           DESIGN_CONFIG=flow/grasmere_sts/config.mk WORK_HOME=$(TOP_ORFS) NUM_CORES=$(THREADS) \
	           ASAP7_USE_VT="$(TOP_SYNTH_VT)" \
	           DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth \
	      && cp $(TOP_ORFS)/results/asap7/grasmere_sts/base/1_2_yosys.v $(TOP_BUILD)/1_synth.v \
	      && mkdir -p $(TOP_BUILD)/reports \
	      && cp $(TOP_ORFS)/reports/asap7/grasmere_sts/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt \
	      && sed -n "s/^ *Chip area for top module.*: */Synthesis: area um2 /p" $(TOP_BUILD)/reports/1_synth_stat.txt'

top-floorplan: top-synth
	@$(STAGE) $(TOP_BUILD)/2_floorplan \
	  --in "$(TOP_BUILD)/1_synth.v flow/grasmere_sts/floorplan.tcl flow/grasmere_sts/scan.tcl flow/common/pins.tcl $(TOP_TCL)" \
	  --out $(TOP_BUILD)/2_floorplan.odb \
	  -- '$(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/floorplan.tcl'

top-pdn: top-floorplan
	@$(STAGE) $(TOP_BUILD)/3_pdn \
	  --in "$(TOP_BUILD)/2_floorplan.odb flow/grasmere_sts/pdn.tcl $(TOP_TCL)" \
	  --out $(TOP_BUILD)/3_pdn.odb \
	  -- '$(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/pdn.tcl'

# Global placement with the gate checks
top-global-place: top-pdn
	@$(STAGE) $(TOP_BUILD)/4_1_global_place \
	  --in "$(TOP_BUILD)/3_pdn.odb flow/grasmere_sts/global_place.tcl flow/grasmere_sts/scan.tcl flow/common/scan.tcl \
	        flow/common/scan_ports.tcl $(TOP_TCL)" \
	  --out $(TOP_BUILD)/4_1_global_place.odb \
	  -- '$(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/global_place.tcl'

top-ci: top-global-place

top-place: top-global-place
	@$(STAGE) $(TOP_BUILD)/4_place \
	  --in "$(TOP_BUILD)/4_1_global_place.odb flow/grasmere_sts/place.tcl $(TOP_TCL)" \
	  --out $(TOP_BUILD)/4_place.odb \
	  -- '$(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/place.tcl'
	@$(STAGE) $(TOP_BUILD)/4_place_shift \
	  --in "$(TOP_BUILD)/4_place.odb flow/grasmere_sts/report_mode.tcl $(TOP_TCL) $(TOP_SHIFT_SDC)" \
	  --out $(TOP_BUILD)/reports/4_place_shift_summary.txt \
	  -- 'FLOW_REPORT=4_place_shift $(call top_openroad,$(TOP_SHIFT_SDC)) flow/grasmere_sts/report_mode.tcl'

# Picture of the placement: SRAMs, tiles, then the top's units
top-picture: top-place
	@$(STAGE) $(TOP_BUILD)/4_place_picture \
	  --in "$(TOP_BUILD)/4_place.odb flow/common/picture.tcl" \
	  --out $(TOP_BUILD)/reports/4_place.png \
	  -- 'QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DB=$(TOP_BUILD)/4_place.odb \
	      FLOW_PICTURE=$(TOP_BUILD)/reports/4_place.png \
	      FLOW_PICTURE_GROUPS="u_input_stage.* u_polarity_acf.* u_feeder.* g_station* u_path_select.* u_gain_unit.* u_axi_regs.* u_result_stream.*" \
	      openroad -no_init -gui -exit flow/common/picture.tcl'

# Floorplan and scan rules on the placed database
top-check: top-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/grasmere_sts/targets.json \
	  $(TOP_SETTINGS) $(TOP_CHECK_DB)

# OpenROAD in one mode with its own thread count: $(call top_openroad_threads,SDC,THREADS)
top_openroad_threads = env FLOW_LEVEL=grasmere_sts FLOW_LEVEL_DIR=flow/grasmere_sts FLOW_BUILD=$(TOP_BUILD) FLOW_COMMON=flow/common \
  FLOW_TOP=flow/grasmere_sts FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_VT="$(TOP_VT)" \
  FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_TILE_VIEWS=$(TOP_VIEWS) FLOW_SDC=$(1) \
  openroad -exit -no_init -threads $(2)

TOP_TREE_TCL := $(TOP_TCL) flow/common/open_tree.tcl flow/grasmere_sts/open_tree.tcl \
  flow/grasmere_sts/clock_report.tcl flow/grasmere_sts/level.tcl

# Detailed routing takes most of the run time, so its thread count is set apart
TOP_ROUTE_THREADS ?= 10

.PHONY: top-cts top-grt top-route top-eco top-repair top-swap top-final top-gds top-route-picture

# Clock tree with the SRAMs on the register tree, the top registers on tile
# paths on small trees off their tile's clock pin, and axi_clk matched to
# clk, then the port budgets moved to the tree and both corners repaired
top-cts: top-place
	@$(STAGE) $(TOP_BUILD)/4_cts \
	  --in "$(TOP_BUILD)/4_place.odb flow/grasmere_sts/cts.tcl flow/grasmere_sts/clock_report.tcl \
	        flow/grasmere_sts/boundary.tcl $(TOP_BOUNDARY_TABLES) $(TOP_TCL)" \
	  --out $(TOP_BUILD)/4_cts.odb \
	  -- 'FLOW_BOUNDARY_TABLES="$(TOP_BOUNDARY_TABLES)" $(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/cts.tcl'

# Global route with repair; judge congestion and timing here before routing
top-grt: top-cts
	@$(STAGE) $(TOP_BUILD)/5_1_grt \
	  --in "$(TOP_BUILD)/4_cts.odb flow/common/grt.tcl $(TOP_TREE_TCL)" \
	  --out $(TOP_BUILD)/5_1_grt.odb \
	  -- '$(call top_openroad,$(TOP_FUNC_SDC)) flow/common/grt.tcl'

top-route: top-grt
	@$(STAGE) $(TOP_BUILD)/5_2_route \
	  --in "$(TOP_BUILD)/5_1_grt.odb flow/common/route.tcl flow/common/markers.tcl $(TOP_TREE_TCL)" \
	  --out $(TOP_BUILD)/5_2_route.odb \
	  -- '$(call top_openroad_threads,$(TOP_FUNC_SDC),$(TOP_ROUTE_THREADS)) flow/common/route.tcl'

# ECO on the routed database, judged on extracted wires: the clock groups
# and the boundary registers are balanced again, setup and hold repaired,
# and the changed nets routed again
TOP_ECO_TCL := $(TOP_TREE_TCL) flow/common/report.tcl flow/common/eco_common.tcl flow/common/markers.tcl \
  flow/grasmere_sts/boundary.tcl

# Extraction of a routed database in a session of its own:
# $(call top_extract,DATABASE,SPEF), both in the top's build folder
top_extract = FLOW_EXTRACT_DB=$(TOP_BUILD)/$(1) FLOW_EXTRACT_SPEF=$(TOP_BUILD)/$(2) \
  $(call top_openroad,/dev/null) flow/common/extract.tcl

# Detailed routing of the ECO sweeps the whole die at each iteration, so it
# takes its own thread count
TOP_ECO_THREADS ?= 14

top-eco: top-route
	@$(STAGE) $(TOP_BUILD)/5_3_eco \
	  --in "$(TOP_BUILD)/5_2_route.odb flow/grasmere_sts/eco.tcl flow/common/extract.tcl $(TOP_ECO_TCL) \
	        $(TOP_BOUNDARY_TABLES)" \
	  --out $(TOP_BUILD)/5_3_eco.odb \
	  -- '$(call top_extract,5_2_route.odb,5_3_eco_before.spef) && \
	      env FLOW_BOUNDARY_TABLES="$(TOP_BOUNDARY_TABLES)" \
	        $(call top_openroad_threads,$(TOP_FUNC_SDC),$(TOP_ECO_THREADS)) flow/grasmere_sts/eco.tcl'

# Repair round on the ECO round's extracted wires: setup and hold only, so
# that the ECO round's clock edits are judged on their routed wires
top-repair: top-eco
	@$(STAGE) $(TOP_BUILD)/5_4_repair \
	  --in "$(TOP_BUILD)/5_3_eco.odb flow/grasmere_sts/eco_repair.tcl flow/common/extract.tcl $(TOP_ECO_TCL) \
	        $(TOP_BOUNDARY_TABLES)" \
	  --out $(TOP_BUILD)/5_4_repair.odb \
	  -- '$(call top_extract,5_3_eco.odb,5_4_repair_before.spef) && \
	      env FLOW_BOUNDARY_TABLES="$(TOP_BOUNDARY_TABLES)" \
	        $(call top_openroad_threads,$(TOP_FUNC_SDC),$(TOP_ECO_THREADS)) flow/grasmere_sts/eco_repair.tcl'

# Threshold round on the repair round's extracted wires: SLVT twins of the
# same footprint on the paths under a small setup margin, no wire changed
top-swap: top-repair
	@$(STAGE) $(TOP_BUILD)/5_5_swap \
	  --in "$(TOP_BUILD)/5_4_repair.odb flow/grasmere_sts/eco_swap.tcl flow/common/extract.tcl $(TOP_ECO_TCL)" \
	  --out $(TOP_BUILD)/5_5_swap.odb \
	  -- '$(call top_extract,5_4_repair.odb,5_5_swap_before.spef) && \
	      $(call top_openroad,$(TOP_FUNC_SDC)) flow/grasmere_sts/eco_swap.tcl'

# Fill, final database, DEF and netlist, timed on extracted wires
top-final: top-swap
	@$(STAGE) $(TOP_BUILD)/6_final \
	  --in "$(TOP_BUILD)/5_5_swap.odb flow/common/final.tcl $(TOP_TREE_TCL)" \
	  --out "$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v" \
	  -- 'FLOW_FINAL_INPUT=$(TOP_BUILD)/5_5_swap.odb $(call top_openroad,$(TOP_FUNC_SDC)) flow/common/final.tcl'

# GDS with the tile and SRAM layouts merged under the routed top cell
TOP_TILE_GDS ?= $(TILE_BUILD)/6_final.gds
top-gds: top-final
	@$(STAGE) $(TOP_BUILD)/6_gds \
	  --in "$(TOP_BUILD)/6_final.def $(TOP_VIEWS)/sts_tile.lef $(TOP_TILE_GDS) flow/grasmere_sts/stream_gds.sh" \
	  --out $(TOP_BUILD)/6_final.gds \
	  -- 'FLOW_HOME=$(FLOW_HOME) flow/grasmere_sts/stream_gds.sh $(TOP_BUILD)/6_final.def \
	      $(TOP_BUILD)/6_final.gds "L R SL" $(TOP_VIEWS)/sts_tile.lef $(TOP_TILE_GDS)'

# Picture of the routed top's wires, M2 to M7, with the tiles' and SRAMs' outlines
top-route-picture: top-final
	@$(STAGE) $(TOP_BUILD)/6_final_picture \
	  --in "$(TOP_BUILD)/6_final.odb flow/common/picture.tcl" \
	  --out $(TOP_BUILD)/reports/6_final.png \
	  -- 'QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DB=$(TOP_BUILD)/6_final.odb \
	      FLOW_PICTURE=$(TOP_BUILD)/reports/6_final.png FLOW_PICTURE_RESOLUTION=0.6 \
	      FLOW_PICTURE_WIRES="M2 M3 M4 M5 M6 M7" \
	      openroad -no_init -threads 1 -gui -exit flow/common/picture.tcl'
