# ===========================================================================
# pnr.mk : laypnr tile layout and shared layout rules
# ===========================================================================

LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PNR_THREADS ?= 8
PNR_CPUS    ?= 0-7

# Every run is held to its own cores, with the thread count to match
PNR_RUN = taskset -c $(PNR_CPUS) $(LAYPNR) -exit

TILE_LAYOUT = $(BUILD)/dmr_tile/layout
TOP_LAYOUT  = $(BUILD)/souris_dmr/layout
TILE_VIEWS  = $(BUILD)/dmr_tile/views

TILE_NETLIST ?= $(BUILD)/dmr_tile/synth/synth.v
TOP_NETLIST  ?= $(BUILD)/souris_dmr/synth/synth.v
TILE_SDC     ?= constraints/dmr_tile.func.sdc
TOP_SDC      ?= constraints/souris_dmr.func.sdc

# The stage whose database gives the tile's abstract and timing views
TILE_VIEW_STAGE ?= final

HELP_TARGETS      += floorplan-tile place-tile cts-tile route-tile gds-tile views-tile
HELP_floorplan-tile = tile outline, band, grid, pins and scan flops
HELP_place-tile     = tile placement, scan chains and timing at SS
HELP_cts-tile       = tile clock tree and repair at SS and FF
HELP_route-tile     = tile global and detailed routing
HELP_gds-tile       = tile fill, final database, netlist, GDS and picture
HELP_views-tile     = tile abstract and timing views for the top

COMMON_FLOW = flow/common/libraries.tcl flow/common/outline.tcl flow/common/scan.tcl \
              flow/common/report.tcl flow/common/spares.tcl tools/pnr.mk

# pnr_stage(LOG, SCRIPT, VARIABLES): one laypnr session, its log kept
define pnr_stage
	@mkdir -p $(@D)
	@echo "laypnr $(2)"
	@$(3) BUILD_DIR=$(abspath $(@D)) PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
endef

# picture(DEF, IMAGE, LEFS, UM_PER_PIXEL): layout picture drawn by OpenROAD
# from a DEF, about 2,000 pixels wide at either level, with the spare
# clusters outlined by ImageMagick
define picture
	@QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(abspath $(2)) BLOCK_LEFS="$(3)" RESOLUTION=$(4) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit flow/common/picture.tcl > $(2:.png=.log) 2>&1 \
	  || { tail -20 $(2:.png=.log); exit 1; }
	@marks=(); while read -r line; do marks+=(-draw "$$line"); done < $(2:.png=.mvg); \
	  magick $(2) -fill none -stroke '#ff00ff' -strokewidth 4 "$${marks[@]}" $(2)
	@echo "picture $(2), $$(wc -l < $(2:.png=.mvg)) spare clusters marked"
endef

# stream(DEF, GDS, LEFS, GDS_FILES): cells and macros merged into a GDS by KLayout
KIT_DIR        = $(FLOW_HOME)/platforms/asap7
KIT_MACRO_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(KIT_DIR)/lef/$(macro).lef)
KIT_MACRO_GDS  = $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
PYTHON_EXE    ?= python3

define stream
	@$(PYTHON_EXE) flow/common/stream.py --def $(1) --out $(2) --lef $(3) --gds $(4) \
	  > $(2:.gds=_stream.log) 2>&1 || { tail -20 $(2:.gds=_stream.log); exit 1; }
	@echo "stream $(2)"
endef

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_SETUP = flow/tile/setup.tcl

# TILE_SPARES=1 places the tile's spare clusters (run R19); a change of it
# needs the placement rebuilt (make -W flow/tile/place.tcl)
TILE_SPARES ?= 0

TILE_VARIABLES = NETLIST=$(abspath $(TILE_NETLIST)) SDC=$(abspath $(TILE_SDC)) \
                 TOP_NETLIST=$(abspath $(TOP_NETLIST)) TILE_SPARES=$(TILE_SPARES)

# The tile's outline is planned from the top's synthesized cells too, so the
# top is synthesized first; a build that started without it laid the tile
# out again on the next call.
$(TILE_LAYOUT)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(TOP_NETLIST) \
                                flow/tile/floorplan.tcl flow/tile/pdn.tcl $(TILE_SETUP) $(COMMON_FLOW)
	$(call pnr_stage,1_floorplan,flow/tile/floorplan.tcl,$(TILE_VARIABLES))
	@grep -E '^(outline|band|pdn):' $(@D)/1_floorplan.log

$(TILE_LAYOUT)/2_scan.odb: $(TILE_LAYOUT)/1_floorplan.odb flow/common/scan_swap.tcl
	$(call pnr_stage,2_scan,flow/common/scan_swap.tcl,$(TILE_VARIABLES))
	@grep -E '^scan:' $(@D)/2_scan.log

$(TILE_LAYOUT)/3_place.odb: $(TILE_LAYOUT)/2_scan.odb flow/tile/place.tcl flow/common/spares.tcl $(TILE_SETUP)
	$(call pnr_stage,3_place,flow/tile/place.tcl,$(TILE_VARIABLES))
	@grep -E '^(scan|utilization|cells|vt|timing):|^(wns|tns) |^Total ' $(@D)/3_place.log

$(TILE_LAYOUT)/4_cts.odb: $(TILE_LAYOUT)/3_place.odb flow/tile/cts.tcl $(TILE_SETUP)
	$(call pnr_stage,4_cts,flow/tile/cts.tcl,$(TILE_VARIABLES))
	@grep -E '^(cells|vt):|^worst slack|^tns |skew' $(@D)/4_cts.log

$(TILE_LAYOUT)/5_route.odb: $(TILE_LAYOUT)/4_cts.odb flow/tile/route.tcl $(TILE_SETUP)
	$(call pnr_stage,5_route,flow/tile/route.tcl,$(TILE_VARIABLES))
	@grep -E '^(route|cells|vt):|^worst slack|^tns ' $(@D)/5_route.log

$(TILE_LAYOUT)/final.odb: $(TILE_LAYOUT)/5_route.odb flow/tile/finish.tcl $(TILE_SETUP)
	$(call pnr_stage,6_final,flow/tile/finish.tcl,$(TILE_VARIABLES))
	@grep -E '^(final|cells|vt|utilization):|^worst slack|^tns ' $(@D)/6_final.log

$(TILE_LAYOUT)/final.def $(TILE_LAYOUT)/final.v $(TILE_LAYOUT)/final.spef: $(TILE_LAYOUT)/final.odb ;

$(TILE_LAYOUT)/final.gds: $(TILE_LAYOUT)/final.odb flow/common/stream.py
	$(call stream,$(TILE_LAYOUT)/final.def,$@,$(KIT_MACRO_LEFS),$(KIT_MACRO_GDS))

$(BUILD)/dmr_tile/layout.png: $(TILE_LAYOUT)/final.odb flow/common/picture.tcl
	$(call picture,$(TILE_LAYOUT)/final.def,$@,,0.06)

TILE_VIEW_FILES = $(TILE_VIEWS)/dmr_tile.lef \
                  $(foreach corner,slow typical fast,$(TILE_VIEWS)/dmr_tile_$(corner).lib) \
                  $(foreach corner,slow typical fast,$(TILE_VIEWS)/dmr_tile_$(corner).latency)

# One session a corner, so that no view takes another corner's delays
$(TILE_VIEW_FILES) &: $(TILE_LAYOUT)/$(TILE_VIEW_STAGE).odb flow/tile/views.tcl
	@for corner in slow typical fast; do \
	  echo "laypnr flow/tile/views.tcl ($$corner)"; \
	  CORNER=$$corner VIEW_STAGE=$(TILE_VIEW_STAGE) SDC=$(abspath $(TILE_SDC)) \
	  BUILD_DIR=$(abspath $(TILE_LAYOUT)) VIEWS_DIR=$(abspath $(TILE_VIEWS)) \
	  PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_RUN) flow/tile/views.tcl > $(TILE_LAYOUT)/views_$$corner.log 2>&1 \
	    || { tail -30 $(TILE_LAYOUT)/views_$$corner.log; exit 1; }; \
	done

.PHONY: floorplan-tile place-tile cts-tile route-tile gds-tile views-tile
floorplan-tile: $(TILE_LAYOUT)/2_scan.odb
place-tile: $(TILE_LAYOUT)/3_place.odb
cts-tile: $(TILE_LAYOUT)/4_cts.odb
route-tile: $(TILE_LAYOUT)/5_route.odb
gds-tile: $(TILE_LAYOUT)/final.gds $(BUILD)/dmr_tile/layout.png
views-tile: $(TILE_VIEW_FILES)

-include tools/pnr_top.mk
