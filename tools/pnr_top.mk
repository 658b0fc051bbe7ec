# ===========================================================================
# pnr_top.mk : laypnr top layout with the hardened tiles
# ===========================================================================

HELP_TARGETS += floorplan-top place-top
HELP_floorplan-top  = die, tiles, SRAM spine, grid, pins and scan flops
HELP_place-top      = top placement, scan chains and timing at SS

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

TOP_VARIABLES = NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
                TILE_VIEWS=$(abspath $(TILE_VIEWS))

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEW_FILES) \
                               flow/top/floorplan.tcl flow/top/pdn.tcl $(COMMON_FLOW)
	$(call pnr_stage,1_floorplan,flow/top/floorplan.tcl,$(TOP_VARIABLES))
	@grep -E '^(outline|spine|pdn):' $(@D)/1_floorplan.log

$(TOP_LAYOUT)/2_scan.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/common/scan_swap.tcl
	$(call pnr_stage,2_scan,flow/common/scan_swap.tcl,$(TOP_VARIABLES))
	@grep -E '^scan:' $(@D)/2_scan.log

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_scan.odb flow/top/place.tcl
	$(call pnr_stage,3_place,flow/top/place.tcl,$(TOP_VARIABLES))
	@grep -E '^(scan|utilization|cells|vt|timing):|^(wns|tns) |^Total ' $(@D)/3_place.log

$(BUILD)/souris_dmr/layout.png: $(TOP_LAYOUT)/3_place.odb flow/common/picture.tcl
	$(call picture,$(TOP_LAYOUT)/placed.def,$@,$(abspath $(TILE_VIEWS)/dmr_tile.lef),0.25)

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_LAYOUT)/2_scan.odb
place-top: $(TOP_LAYOUT)/3_place.odb $(BUILD)/souris_dmr/layout.png
