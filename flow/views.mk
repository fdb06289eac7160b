# Hand-off views of both levels

HANDOFF := build/views
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TILE := $(HANDOFF)/sts_tile
HANDOFF_TOP := $(HANDOFF)/grasmere_sts
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SRAM_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_256x32.lib

# The final stages behind the views. Empty, the views are written from the
# databases already in build/ without running the flow first.
VIEWS_TILE_STAGE ?= tile-views
VIEWS_TOP_STAGE ?= top-gds

HANDOFF_TILE_DB := $(TILE_BUILD)/6_final.odb
HANDOFF_TILE_SPEF := $(TILE_VIEWS)/sts_tile_ss.spef
HANDOFF_TOP_DB := $(TOP_BUILD)/6_final.odb
HANDOFF_TOP_SPEF := $(TOP_BUILD)/6_final.spef
HANDOFF_SCRIPTS := flow/common/open_final.tcl flow/common/corner_cells.tcl

.PHONY: views views-tile views-top views-compare

views: views-tile views-top

# Reference arrivals of each mode at each corner, then one stand-alone SDC
# of that mode and corner from them: $(call handoff_sdcs,LEVEL,DATABASE,SPEF,VT,MACRO_LIBS),
# where the macro libraries may name the corner as $$corner
HANDOFF_CORNERS := ss tt ff
define handoff_sdcs
for mode in func shift; do \
  for corner in $(HANDOFF_CORNERS); do \
    arrivals=$(HANDOFF_WORK)/$(1)_arrival_$${mode}_$$corner.txt; \
    sdc=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc; \
    $(STAGE) $(HANDOFF_WORK)/$(1)_arrival_$${mode}_$$corner \
      --in "$(2) $(3) $(5) constraints/$(1)_$$mode.sdc scripts/reference_arrival.tcl $(HANDOFF_SCRIPTS)" \
      --out $$arrivals \
      -- "env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$$corner HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) \
            HANDOFF_VT='$(4)' HANDOFF_MACRO_LIBS='$(5)' HANDOFF_SDC=constraints/$(1)_$$mode.sdc \
            HANDOFF_TABLE=$$arrivals $(OPENROAD) scripts/reference_arrival.tcl" || exit 1; \
    $(STAGE) $(HANDOFF_WORK)/$(1)_sdc_$${mode}_$$corner \
      --in "constraints/$(1)_$$mode.sdc $$arrivals scripts/handoff_sdc.tcl" \
      --out $$sdc \
      -- "mkdir -p $(HANDOFF)/$(1) && tclsh scripts/handoff_sdc.tcl constraints/$(1)_$$mode.sdc \
            $$corner $$arrivals $$sdc" || exit 1; \
  done; \
done
endef

# Tile: the views of make tile-views under the hand-off names, with one SPEF
# because the kit's extraction rules have one corner
TILE_HANDOFF_FILES := sts_tile.gds sts_tile.lef sts_tile_ss.lib sts_tile_tt.lib sts_tile_ff.lib sts_tile.v
views-tile: $(VIEWS_TILE_STAGE)
	@$(STAGE) $(HANDOFF_WORK)/sts_tile_views \
	  --in "$(addprefix $(TILE_VIEWS)/,$(TILE_HANDOFF_FILES)) $(HANDOFF_TILE_SPEF)" \
	  --out "$(addprefix $(HANDOFF_TILE)/,$(TILE_HANDOFF_FILES)) $(HANDOFF_TILE)/sts_tile.spef" \
	  -- 'mkdir -p $(HANDOFF_TILE) && cp $(addprefix $(TILE_VIEWS)/,$(TILE_HANDOFF_FILES)) $(HANDOFF_TILE)/ \
	      && cp $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE)/sts_tile.spef'
	@$(call handoff_sdcs,sts_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_SPEF),$(TILE_VT),)

# Top: a timing model of the whole macro at each corner, one corner a
# session, the abstract with the slow one, then the layout, netlist and
# wires of the final stage. The tiles inside are timed by the tile's own
# hand-off views, as sign-off reads them.
top_handoff = env FLOW_HOME=$(FLOW_HOME) FLOW_CORNER=$(1) FLOW_HANDOFF=$(HANDOFF_TOP) \
  FLOW_DB=$(HANDOFF_TOP_DB) FLOW_SPEF=$(HANDOFF_TOP_SPEF) FLOW_VT="$(TOP_VT)" \
  FLOW_MACRO_LIBS="$(TOP_SRAM_LIBS) $(TILE_VIEWS)/sts_tile_$(1).lib" \
  FLOW_VIEWS_SDC=constraints/grasmere_sts_views.sdc $(OPENROAD) flow/grasmere_sts/handoff.tcl
TOP_HANDOFF_IN := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(TOP_SRAM_LIBS) flow/grasmere_sts/handoff.tcl \
  $(HANDOFF_SCRIPTS) constraints/grasmere_sts_views.sdc

views-top: $(VIEWS_TOP_STAGE)
	@$(STAGE) $(HANDOFF_WORK)/grasmere_sts_ss \
	  --in "$(TOP_HANDOFF_IN) $(TILE_VIEWS)/sts_tile_ss.lib" \
	  --out "$(HANDOFF_TOP)/grasmere_sts_ss.lib $(HANDOFF_TOP)/grasmere_sts.lef" \
	  -- '$(call top_handoff,ss)'
	@$(STAGE) $(HANDOFF_WORK)/grasmere_sts_tt \
	  --in "$(TOP_HANDOFF_IN) $(TILE_VIEWS)/sts_tile_tt.lib" \
	  --out $(HANDOFF_TOP)/grasmere_sts_tt.lib \
	  -- '$(call top_handoff,tt)'
	@$(STAGE) $(HANDOFF_WORK)/grasmere_sts_ff \
	  --in "$(TOP_HANDOFF_IN) $(TILE_VIEWS)/sts_tile_ff.lib" \
	  --out $(HANDOFF_TOP)/grasmere_sts_ff.lib \
	  -- '$(call top_handoff,ff)'
	@$(STAGE) $(HANDOFF_WORK)/grasmere_sts_views \
	  --in "$(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(HANDOFF_TOP_SPEF)" \
	  --out "$(HANDOFF_TOP)/grasmere_sts.gds $(HANDOFF_TOP)/grasmere_sts.v $(HANDOFF_TOP)/grasmere_sts.spef" \
	  -- 'cp $(TOP_BUILD)/6_final.gds $(HANDOFF_TOP)/grasmere_sts.gds \
	      && cp $(TOP_BUILD)/6_final.v $(HANDOFF_TOP)/grasmere_sts.v \
	      && cp $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP)/grasmere_sts.spef'
	@$(call handoff_sdcs,grasmere_sts,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SPEF),$(TOP_VT),$(TOP_SRAM_LIBS) $(TILE_VIEWS)/sts_tile_$$corner.lib)

# Each Liberty model against its level's own final database at that corner,
# port by port, with the interface's driver and load: the own side in
# openroad, the model in sta
define handoff_compare
for corner in ss tt ff; do \
  $(STAGE) $(HANDOFF_WORK)/$(1)_own_$$corner \
    --in "$(2) $(3) $(5) $(6) scripts/port_arcs.tcl $(HANDOFF_SCRIPTS)" \
    --out $(HANDOFF_WORK)/$(1)_own_$$corner.txt \
    -- "env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$$corner HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) \
          HANDOFF_VT='$(4)' HANDOFF_MACRO_LIBS='$(5)' HANDOFF_VIEWS_SDC=$(6) \
          HANDOFF_TABLE=$(HANDOFF_WORK)/$(1)_own_$$corner.txt $(OPENROAD) scripts/port_arcs.tcl" || exit 1; \
  $(STAGE) $(HANDOFF_WORK)/$(1)_model_$$corner \
    --in "$(HANDOFF)/$(1)/$(1)_$$corner.lib $(6) scripts/port_arcs.tcl $(HANDOFF_SCRIPTS)" \
    --out $(HANDOFF_WORK)/$(1)_model_$$corner.txt \
    -- "env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$$corner HANDOFF_MODEL=$(HANDOFF)/$(1)/$(1)_$$corner.lib \
          HANDOFF_LEVEL=$(1) HANDOFF_VIEWS_SDC=$(6) HANDOFF_TABLE=$(HANDOFF_WORK)/$(1)_model_$$corner.txt \
          sta -no_init -exit -threads $(THREADS) scripts/port_arcs.tcl" || exit 1; \
  tclsh scripts/compare_arcs.tcl $(HANDOFF_WORK)/$(1)_own_$$corner.txt $(HANDOFF_WORK)/$(1)_model_$$corner.txt \
    $(HANDOFF_WORK)/$(1)_compare_$$corner.txt || exit 1; \
done
endef

views-compare: views
	@$(call handoff_compare,sts_tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE_SPEF),$(TILE_VT),,constraints/sts_tile_views.sdc)
	@$(call handoff_compare,grasmere_sts,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SPEF),$(TOP_VT),$(TOP_SRAM_LIBS) $(TILE_VIEWS)/sts_tile_$$corner.lib,constraints/grasmere_sts_views.sdc)
