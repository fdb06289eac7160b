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

# Shared stage scripts with the tile's hooks
TILE_TREE_TCL := flow/sts_tile/level.tcl flow/common/open_tree.tcl $(TILE_TCL)

TILE_CHECK_DB ?= $(TILE_BUILD)/4_place.odb

# Detailed routing takes most of the run time, so it gets more threads than the other stages
ROUTE_THREADS := 10

# OpenROAD in one mode: $(call tile_openroad,SDC)
tile_openroad = env FLOW_LEVEL=sts_tile FLOW_LEVEL_DIR=flow/sts_tile FLOW_BUILD=$(TILE_BUILD) FLOW_COMMON=flow/common \
  FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_VT="$(TILE_VT)" FLOW_DONT_USE="$(TILE_DONT_USE)" \
  FLOW_SDC=$(1) $(OPENROAD)
tile_openroad_threads = env FLOW_LEVEL=sts_tile FLOW_LEVEL_DIR=flow/sts_tile FLOW_BUILD=$(TILE_BUILD) FLOW_COMMON=flow/common \
  FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_VT="$(TILE_VT)" FLOW_DONT_USE="$(TILE_DONT_USE)" \
  FLOW_SDC=$(1) openroad -exit -no_init -threads $(2)

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-picture tile-ci tile-check \
  tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-boundary tile-scan tile-clock tile-route-picture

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

# Clock tree, with the port budgets moved to the tree and both corners repaired
tile-cts: tile-place
	@$(STAGE) $(TILE_BUILD)/4_cts \
	  --in "$(TILE_BUILD)/4_place.odb flow/sts_tile/cts.tcl $(TILE_TCL)" \
	  --out $(TILE_BUILD)/4_cts.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/sts_tile/cts.tcl'

# Global route with repair; judge congestion and timing here before routing
tile-grt: tile-cts
	@$(STAGE) $(TILE_BUILD)/5_1_grt \
	  --in "$(TILE_BUILD)/4_cts.odb flow/common/grt.tcl $(TILE_TREE_TCL)" \
	  --out $(TILE_BUILD)/5_1_grt.odb \
	  -- '$(call tile_openroad,$(TILE_FUNC_SDC)) flow/common/grt.tcl'

tile-route: tile-grt
	@$(STAGE) $(TILE_BUILD)/5_2_route \
	  --in "$(TILE_BUILD)/5_1_grt.odb flow/common/route.tcl flow/common/markers.tcl $(TILE_TREE_TCL)" \
	  --out $(TILE_BUILD)/5_2_route.odb \
	  -- '$(call tile_openroad_threads,$(TILE_FUNC_SDC),$(ROUTE_THREADS)) flow/common/route.tcl'

# Repair on the extracted wires of the routed tile (flow/sts_tile/eco.tcl),
# with extraction in a session of its own
TILE_ECO_THREADS := 8
TILE_ECO_TCL := flow/sts_tile/eco.tcl flow/common/extract.tcl flow/common/eco_common.tcl \
  flow/common/markers.tcl $(TILE_TREE_TCL)
tile-eco: tile-route
	@$(STAGE) $(TILE_BUILD)/5_3_eco \
	  --in "$(TILE_BUILD)/5_2_route.odb $(TILE_ECO_TCL)" \
	  --out $(TILE_BUILD)/5_3_eco.odb \
	  -- 'env FLOW_EXTRACT_DB=$(TILE_BUILD)/5_2_route.odb FLOW_EXTRACT_SPEF=$(TILE_BUILD)/5_3_eco_before.spef \
	        $(call tile_openroad,/dev/null) flow/common/extract.tcl && \
	      $(call tile_openroad_threads,$(TILE_FUNC_SDC),$(TILE_ECO_THREADS)) flow/sts_tile/eco.tcl'

# Fill, final database, DEF and netlist, timed on extracted wires
tile-final: tile-eco
	@$(STAGE) $(TILE_BUILD)/6_final \
	  --in "$(TILE_BUILD)/5_3_eco.odb flow/common/final.tcl $(TILE_TREE_TCL)" \
	  --out "$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v" \
	  -- 'FLOW_FINAL_INPUT=$(TILE_BUILD)/5_3_eco.odb $(call tile_openroad,$(TILE_FUNC_SDC)) flow/common/final.tcl'

tile-gds: tile-final
	@$(STAGE) $(TILE_BUILD)/6_gds \
	  --in "$(TILE_BUILD)/6_final.def flow/common/stream_gds.sh" \
	  --out $(TILE_BUILD)/6_final.gds \
	  -- 'FLOW_HOME=$(FLOW_HOME) flow/common/stream_gds.sh sts_tile $(TILE_BUILD)/6_final.def \
	      $(TILE_BUILD)/6_final.gds "L R SL"'

# Hand-off views, one corner a session
TILE_VIEWS := $(TILE_BUILD)/views
tile_view = env FLOW_BUILD=$(TILE_BUILD) FLOW_CORNER=$(1) FLOW_VT="$(TILE_VT)" \
  FLOW_VIEWS_SDC=constraints/sts_tile_views.sdc $(OPENROAD) flow/sts_tile/views.tcl

tile-views: tile-gds
	@$(STAGE) $(TILE_BUILD)/7_views_ss \
	  --in "$(TILE_BUILD)/6_final.odb flow/sts_tile/views.tcl flow/common/corner_cells.tcl constraints/sts_tile_views.sdc" \
	  --out "$(TILE_VIEWS)/sts_tile_ss.lib $(TILE_VIEWS)/sts_tile.lef $(TILE_VIEWS)/sts_tile.v" \
	  -- '$(call tile_view,ss)'
	@$(STAGE) $(TILE_BUILD)/7_views_tt \
	  --in "$(TILE_BUILD)/6_final.odb flow/sts_tile/views.tcl flow/common/corner_cells.tcl constraints/sts_tile_views.sdc" \
	  --out $(TILE_VIEWS)/sts_tile_tt.lib \
	  -- '$(call tile_view,tt)'
	@$(STAGE) $(TILE_BUILD)/7_views_ff \
	  --in "$(TILE_BUILD)/6_final.odb flow/sts_tile/views.tcl flow/common/corner_cells.tcl constraints/sts_tile_views.sdc" \
	  --out $(TILE_VIEWS)/sts_tile_ff.lib \
	  -- '$(call tile_view,ff)'
	cp $(TILE_BUILD)/6_final.gds $(TILE_VIEWS)/sts_tile.gds
	cp $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_VIEWS)/

# Boundary clock windows of the tile's pins for the top's third ECO round,
# one corner a session, on the views' extracted wires
TILE_BOUNDARY_TABLES := $(TILE_VIEWS)/sts_tile_boundary_ss.txt $(TILE_VIEWS)/sts_tile_boundary_ff.txt
tile_boundary = env FLOW_BUILD=$(TILE_BUILD) FLOW_CORNER=$(1) FLOW_VT="$(TILE_VT)" \
  FLOW_VIEWS_SDC=constraints/sts_tile_views.sdc $(OPENROAD) flow/sts_tile/boundary.tcl

tile-boundary: tile-views
	@for corner in ss ff; do \
	  $(STAGE) $(TILE_BUILD)/7_boundary_$$corner \
	    --in "$(TILE_BUILD)/6_final.odb $(TILE_VIEWS)/sts_tile_$$corner.spef flow/sts_tile/boundary.tcl flow/common/corner_cells.tcl \
	          constraints/sts_tile_views.sdc" \
	    --out $(TILE_VIEWS)/sts_tile_boundary_$$corner.txt \
	    -- '$(call tile_boundary,'$$corner')' || exit 1; \
	done

# Scan flush through the four chains of the final netlist
tile-scan: tile-final
	python3 scripts/scan_flush.py $(TILE_BUILD)/6_final.v --top sts_tile --chains 4 \
	  --flavours "$(TILE_VT)" --work $(TILE_BUILD)/scan_flush

# Insertion delay and skew to every flop, on the extracted views. The tile
# may take 595 ps less the top's 300 ps trunk, and the skew over both levels
# stays within 100 ps.
TILE_CLOCK_LIMITS := 295 100
tile-clock: tile-views
	@for corner in ss ff; do \
	  env CLOCK_DB=$(TILE_BUILD)/6_final.odb CLOCK_SPEF=$(TILE_VIEWS)/sts_tile_$$corner.spef \
	    CLOCK_SDC=$(TILE_FUNC_SDC) CLOCK_CORNER=$$corner CLOCK_VT="$(TILE_VT)" \
	    CLOCK_LIMITS="$(TILE_CLOCK_LIMITS)" CLOCK_TABLE=$(TILE_BUILD)/reports/clock_$$corner.txt \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/clock_tree_report.tcl \
	    | grep -E '^(Clock tree|PASS|FAIL)' || exit 1; \
	done

# Picture of the routed tile's wires, M2 to M6
tile-route-picture: tile-final
	@$(STAGE) $(TILE_BUILD)/6_final_picture \
	  --in "$(TILE_BUILD)/6_final.odb flow/common/picture.tcl" \
	  --out $(TILE_BUILD)/reports/6_final.png \
	  -- 'QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DB=$(TILE_BUILD)/6_final.odb \
	      FLOW_PICTURE=$(TILE_BUILD)/reports/6_final.png FLOW_PICTURE_RESOLUTION=0.2 \
	      FLOW_PICTURE_WIRES="M2 M3 M4 M5 M6" \
	      openroad -no_init -threads 1 -gui -exit flow/common/picture.tcl'
