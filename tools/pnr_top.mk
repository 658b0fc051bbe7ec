# ===========================================================================
# pnr_top.mk : laypnr top layout with the hardened tiles
# ===========================================================================

HELP_TARGETS += floorplan-top place-top cts-top route-top trim-top final-top gds-top picture-top
HELP_floorplan-top  = die, tiles, SRAM spine, grid, pins and scan flops
HELP_place-top      = top placement, scan chains and timing at SS
HELP_cts-top        = top clock trunk and trees, setup and hold repair at SS and FF
HELP_route-top      = top global route, repair and detailed route with its DRC report
HELP_trim-top       = top clock balance of tiles and port registers trimmed on extracted wires
HELP_final-top      = top fill, final database, DEF and netlist, extracted timing
HELP_gds-top        = top GDS with the kit cells and the tiles merged in
HELP_picture-top    = picture of the top's final layout, scaled into doc/layout_top.png

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

TOP_SETUP = flow/top/setup.tcl

# TOP_SPARES=1 places the top's spare clusters (run R19); a change of it
# needs the placement rebuilt (make -W flow/top/place.tcl)
TOP_SPARES ?= 0

TOP_VARIABLES = NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
                TILE_VIEWS=$(abspath $(TILE_VIEWS)) TOP_SPARES=$(TOP_SPARES)

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEW_FILES) \
                               flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_SETUP) $(COMMON_FLOW)
	$(call pnr_stage,1_floorplan,flow/top/floorplan.tcl,$(TOP_VARIABLES))
	@grep -E '^(outline|spine|pdn):' $(@D)/1_floorplan.log

$(TOP_LAYOUT)/2_scan.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/common/scan_swap.tcl
	$(call pnr_stage,2_scan,flow/common/scan_swap.tcl,$(TOP_VARIABLES))
	@grep -E '^scan:' $(@D)/2_scan.log

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_scan.odb flow/top/place.tcl flow/common/spares.tcl $(TOP_SETUP)
	$(call pnr_stage,3_place,flow/top/place.tcl,$(TOP_VARIABLES))
	@grep -E '^(scan|utilization|cells|vt|timing):|^(wns|tns) |^Total ' $(@D)/3_place.log

$(BUILD)/souris_dmr/layout.png: $(TOP_LAYOUT)/3_place.odb flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/placed.def,$@,$(abspath $(TILE_VIEWS)/dmr_tile.lef),0.25)

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_LAYOUT)/2_scan.odb
place-top: $(TOP_LAYOUT)/3_place.odb $(BUILD)/souris_dmr/layout.png

# ---------------------------------------------------------------------------
# Top: clock tree, routing and final views
# ---------------------------------------------------------------------------

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.odb flow/top/cts.tcl $(TOP_SETUP)
	$(call pnr_stage,4_cts,flow/top/cts.tcl,$(TOP_VARIABLES))
	@grep -E '^(clocks: (clk|s_axil_aclk|tile) |clocks: [0-9]+ buffers|timing:|cells:|vt:)' $(@D)/4_cts.log

$(TOP_LAYOUT)/5_route.odb: $(TOP_LAYOUT)/4_cts.odb flow/top/route.tcl $(TOP_SETUP)
	$(call pnr_stage,5_route,flow/top/route.tcl,$(TOP_VARIABLES))
	@grep -E '^(timing|route):|GRT-0018|GRT-9011' $(@D)/5_route.log

$(TOP_LAYOUT)/5_trim.odb: $(TOP_LAYOUT)/5_route.odb flow/top/trim.tcl $(TOP_SETUP)
	$(call pnr_stage,5_trim,flow/top/trim.tcl,$(TOP_VARIABLES))
	@grep -E '^(trim|timing|route):' $(@D)/5_trim.log

TOP_FINAL_FILES = $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef

$(TOP_FINAL_FILES) &: $(TOP_LAYOUT)/5_trim.odb flow/top/finish.tcl $(TOP_SETUP)
	$(call pnr_stage,6_final,flow/top/finish.tcl,$(TOP_VARIABLES))
	@grep -E '^(timing|cells|vt):|DPL-0001' $(@D)/6_final.log

# The SRAMs have no GDS in the kit and stay empty cells under their names
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(TILE_LAYOUT)/final.gds flow/common/stream.py
	$(call stream,$(TOP_LAYOUT)/final.def,$@,$(KIT_MACRO_LEFS) $(TILE_VIEWS)/dmr_tile.lef,$(KIT_MACRO_GDS) $(TILE_LAYOUT)/final.gds)
	@grep -E '^stream:' $(@D)/final_stream.log

$(BUILD)/souris_dmr/layout_final.png: $(TOP_LAYOUT)/final.def flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/final.def,$@,$(abspath $(TILE_VIEWS)/dmr_tile.lef),0.25)

.PHONY: cts-top route-top trim-top final-top gds-top picture-top
cts-top: $(TOP_LAYOUT)/4_cts.odb
route-top: $(TOP_LAYOUT)/5_route.odb
trim-top: $(TOP_LAYOUT)/5_trim.odb
final-top: $(TOP_FINAL_FILES)
gds-top: $(TOP_LAYOUT)/final.gds
picture-top: $(BUILD)/souris_dmr/layout_final.png
	magick $< -resize 1000x doc/layout_top.png
