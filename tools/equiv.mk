# ===========================================================================
# equiv.mk : eqcheck of each level's netlist against its RTL
# ===========================================================================

EQCHECK       ?= eqcheck
OPENROAD      ?= openroad
EQUIV_CPUS    ?= 12-13
EQUIV_THREADS ?= 2
EQUIV_WALL_S  ?= 1800

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_ROOT = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv

# Every kit flavour at SS, then the macros
EQUIV_LIBERTY = $(abspath $(KIT_LIBERTY)) \
                $(foreach flavour,$(SYNTH_FLAVOURS_ALL),$(KIT_NLDM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(KIT_NLDM)/$(macro).lib)

design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

HELP_TARGETS += equiv-tile equiv-top equiv-bad
HELP_equiv-tile = prove the tile's last netlist equal to its RTL (NETLIST= to choose)
HELP_equiv-top  = prove the top's last netlist equal to its RTL, tiles and SRAMs as boxes
HELP_equiv-bad  = the same check on a top netlist with one gate changed, which must fail

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The netlist is NETLIST if given, else the last that the flow wrote (routed,
# placed, synthesized). No rule of the flow is a prerequisite, so a check never
# starts synthesis or layout; a missing input fails it.
EQUIV_BLOCK_LEFS_dmr_tile   =
EQUIV_BLOCK_LEFS_souris_dmr = $(abspath $(BUILD)/dmr_tile/views/dmr_tile.lef)

# equiv_run(LEVEL, WORK, EXPECT, CHANGE)
define equiv_run
	@netlist=$(NETLIST); \
	[ -n "$$netlist" ] || netlist=$$(CPUS=$(EQUIV_CPUS) OPENROAD=$(OPENROAD) tools/equiv/netlist.sh $(BUILD) $(1) \
	  $(EQUIV_ROOT)/$(1) $(EQUIV_BLOCK_LEFS_$(1))) || { echo "equiv $(1): FAIL, no netlist"; exit 1; }; \
	LEVEL=$(1) TOP=$(SYNTH_TOP_$(1)) NETLIST=$$netlist WORK=$(2) EXPECT=$(3) CHANGE=$(4) \
	  FILES="$(call design_files,$(SYNTH_DESIGN_$(1)))" LIBERTY="$(EQUIV_LIBERTY)" \
	  BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" CLOCKS="$(call design_clocks,$(SYNTH_DESIGN_$(1)))" \
	  HINTS=$(BUILD)/$(1)/synth/hints WALL=$(EQUIV_WALL_S) THREADS=$(EQUIV_THREADS) CPUS=$(EQUIV_CPUS) \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equiv/check.sh
endef

.PHONY: equiv-tile equiv-top equiv-bad

equiv-tile: | $(KIT_LIBERTY)
	$(call equiv_run,dmr_tile,$(EQUIV_ROOT)/dmr_tile,0,)

equiv-top: | $(KIT_LIBERTY)
	$(call equiv_run,souris_dmr,$(EQUIV_ROOT)/souris_dmr,0,)

# Passes only when eqcheck finds the changed gate (exit 1); any other exit,
# an equivalence included, fails
equiv-bad: | $(KIT_LIBERTY)
	$(call equiv_run,souris_dmr,$(EQUIV_ROOT)/bad,1,auto)
