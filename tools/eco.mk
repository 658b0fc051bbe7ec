# ===========================================================================
# eco.mk : laypnr threshold voltage recovery of both levels
# ===========================================================================

TILE_ECO       = $(BUILD)/dmr_tile/eco
TOP_ECO        = $(BUILD)/souris_dmr/eco
TILE_ECO_VIEWS = $(TILE_ECO)/views

TILE_SHIFT_SDC ?= constraints/dmr_tile.shift.sdc
TOP_SHIFT_SDC  ?= constraints/souris_dmr.shift.sdc

# Passes of swaps in one session, and rounds of fresh checks and back-off
# before the stage gives up. The slack that a swap must leave, and the
# checks' margins, stand in each level's flow/<level>/eco_guard.tcl.
ECO_PASSES       ?= 3
ECO_ROUNDS       ?= 4
ECO_CORNERS       = slow typical fast
ECO_FLAT_CORNERS  = slow fast

HELP_TARGETS   += eco-tile eco-top
HELP_eco-tile   = tile Vt recovery on its closed database, checks by corner, GDS and views
HELP_eco-top    = top Vt recovery on its closed database, checks by corner and GDS

ECO_FLOW = flow/common/eco.tcl flow/common/eco_check.tcl flow/common/libraries.tcl flow/common/outline.tcl \
           flow/common/report.tcl flow/common/spares.tcl tools/eco.mk

# eco_session(LOG, SCRIPT, VARIABLES): one laypnr session, as a shell command
eco_session = $(3) PNR_THREADS=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) $(2) > $(1) 2>&1 \
              || { tail -30 $(1); exit 1; }

# eco_checks(FOLDER, LABEL, DB, SPEF, SWAPS, VARIABLES): one session a
# corner, each writing the swapped cells on its failing paths and its limit
# misses; with SWAPS, the misses of the closed database are the base
eco_checks = for corner in $(ECO_CORNERS); do \
               echo "laypnr flow/common/eco_check.tcl ($(2) $$corner)"; \
               $(call eco_session,$(1)/$(2)_$$corner.log,flow/common/eco_check.tcl,CORNER=$$corner \
                 LABEL=$(2) DB=$(3) SPEF=$(4) SWAPS=$(5) BACKOFF=$(1)/$(2)_$$corner.backoff \
                 LIMITS=$(1)/$(2)_$$corner.limits BASE_LIMITS=$(if $(5),$(1)/before_$$corner.limits) \
                 SLACKS=$(1)/$(2)_$$corner.slacks BASE_SLACKS=$(if $(5),$(1)/before_$$corner.slacks) $(6)); \
             done

# eco_rounds(FOLDER, SCRIPT, VARIABLES, CHECK_VARIABLES, MORE_CHECKS):
# swaps, then the checks; the cells that they name are kept in the next round
eco_rounds = rm -f $(1)/kept.txt; \
             for round in $$(seq $(ECO_ROUNDS)); do \
               echo "laypnr $(2) (round $$round)"; \
               $(call eco_session,$(1)/eco.log,$(2),BUILD_DIR=$(abspath $(1)) \
                 ECO_PASSES=$(ECO_PASSES) $(3)); \
               $(call eco_checks,$(1),after,$(abspath $(1)/eco.odb),$(abspath $(1)/eco.spef),$(abspath $(1)/swaps.tsv),$(4)); \
               $(5) \
               cat $(1)/after_*.backoff >> $(1)/kept.txt; \
               if ! grep -q . $(1)/after_*.backoff; then break; fi; \
               if [ $$round = $(ECO_ROUNDS) ]; then \
                 echo "eco: checks still fail after $(ECO_ROUNDS) rounds"; exit 1; \
               fi; \
               echo "eco: $$(sort -u $(1)/kept.txt | wc -l) swapped cells kept back for the next round"; \
             done

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_ECO_CHECK = FUNC_SDC=$(abspath $(TILE_SDC)) SHIFT_SDC=$(abspath $(TILE_SHIFT_SDC)) BLOCK_LIBERTY= \
                 GUARD=$(abspath flow/tile/eco_guard.tcl)
TILE_ECO_FILES = $(TILE_ECO)/eco.odb $(TILE_ECO)/eco.def $(TILE_ECO)/eco.v $(TILE_ECO)/eco.spef \
                 $(TILE_ECO)/swaps.tsv

# eco_flat_checks(FOLDER, LEVEL, TOP, TILE): the level's swaps judged
# flat at SS and FF, one session a mode and corner, from each level's
# netlist and wires (TOP and TILE without their suffix), since neither
# level's own session sees all that the other gives it (run R16)
ECO_FLAT_INPUTS = constraints/souris_dmr.func.sdc constraints/souris_dmr.shift.sdc flow/common/eco_flat_check.tcl
eco_flat_checks = for mode in func shift; do \
                    for corner in $(ECO_FLAT_CORNERS); do \
                      echo "laypnr flow/common/eco_flat_check.tcl ($(2) $$mode $$corner)"; \
                      $(call eco_session,$(1)/after_flat_$${mode}_$$corner.log,flow/common/eco_flat_check.tcl,\
                        CORNER=$$corner MODE=$$mode LEVEL=$(2) LABEL=after SDC=$(abspath constraints/souris_dmr.$$mode.sdc) \
                        TOP_NETLIST=$(abspath $(3)).v TOP_SPEF=$(abspath $(3)).spef \
                        TILE_NETLIST=$(abspath $(4)).v TILE_SPEF=$(abspath $(4)).spef \
                        SWAPS=$(abspath $(1)/swaps.tsv) BACKOFF=$(1)/after_flat_$${mode}_$$corner.backoff); \
                    done; \
                  done;

# The tile's flat checks take the routed top, so the top's layout is built
# before the tile's ECO.
$(TILE_ECO_FILES) &: $(TILE_LAYOUT)/final.odb $(TILE_LAYOUT)/final.spef $(TILE_SDC) $(TILE_SHIFT_SDC) \
                     flow/tile/eco.tcl flow/tile/eco_guard.tcl $(TILE_SETUP) $(ECO_FLOW) $(ECO_FLAT_INPUTS) \
                     $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.spef
	@mkdir -p $(TILE_ECO)
	@$(call eco_checks,$(TILE_ECO),before,$(abspath $(TILE_LAYOUT)/final.odb),$(abspath $(TILE_LAYOUT)/final.spef),,$(TILE_ECO_CHECK))
	@$(call eco_rounds,$(TILE_ECO),flow/tile/eco.tcl,START_DB=$(abspath $(TILE_LAYOUT)/final.odb) \
	  START_SPEF=$(abspath $(TILE_LAYOUT)/final.spef) $(TILE_ECO_CHECK),$(TILE_ECO_CHECK),$(call eco_flat_checks,$(TILE_ECO),tile,$(TOP_LAYOUT)/final,$(TILE_ECO)/eco))
	@grep -hE '^(before|after|check):' $(foreach corner,$(ECO_CORNERS),$(TILE_ECO)/before_$(corner).log $(TILE_ECO)/after_$(corner).log) \
	  $(TILE_ECO)/after_flat_*.log
	@grep -E '^(eco|swaps|cells|vt|leakage):' $(TILE_ECO)/eco.log

$(TILE_ECO)/eco.gds: $(TILE_ECO)/eco.def flow/common/stream.py
	$(call stream,$(TILE_ECO)/eco.def,$@,$(KIT_MACRO_LEFS),$(KIT_MACRO_GDS))

TILE_ECO_VIEW_FILES = $(TILE_ECO_VIEWS)/dmr_tile.lef \
                      $(foreach corner,slow typical fast,$(TILE_ECO_VIEWS)/dmr_tile_$(corner).lib) \
                      $(foreach corner,slow typical fast,$(TILE_ECO_VIEWS)/dmr_tile_$(corner).latency)

# The view script extracts the wires only for a stage named final, so the
# ECO database stands under that name in its own folder.
$(TILE_ECO_VIEW_FILES) &: $(TILE_ECO)/eco.odb flow/tile/views.tcl
	@ln -sf eco.odb $(TILE_ECO)/final.odb
	@for corner in slow typical fast; do \
	  echo "laypnr flow/tile/views.tcl ($$corner, ECO)"; \
	  $(call eco_session,$(TILE_ECO)/views_$$corner.log,flow/tile/views.tcl,CORNER=$$corner VIEW_STAGE=final \
	    SDC=$(abspath $(TILE_SDC)) BUILD_DIR=$(abspath $(TILE_ECO)) VIEWS_DIR=$(abspath $(TILE_ECO_VIEWS))); \
	done

.PHONY: eco-tile
eco-tile: $(TILE_ECO_FILES) $(TILE_ECO)/eco.gds $(TILE_ECO_VIEW_FILES)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The top is timed with the views of the tile after its own ECO
TOP_ECO_CHECK = FUNC_SDC=$(abspath $(TOP_SDC)) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
                BLOCK_LIBERTY=$(abspath $(TILE_ECO_VIEWS))/dmr_tile_CORNER.lib GUARD=$(abspath flow/top/eco_guard.tcl)
TOP_ECO_FILES = $(TOP_ECO)/eco.odb $(TOP_ECO)/eco.def $(TOP_ECO)/eco.v $(TOP_ECO)/eco.spef \
                $(TOP_ECO)/swaps.tsv

$(TOP_ECO_FILES) &: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.spef $(TOP_SDC) $(TOP_SHIFT_SDC) \
                    $(TILE_ECO_VIEW_FILES) $(TILE_ECO)/eco.v $(TILE_ECO)/eco.spef flow/top/eco.tcl flow/top/eco_guard.tcl $(ECO_FLOW) \
                    $(ECO_FLAT_INPUTS)
	@mkdir -p $(TOP_ECO)
	@$(call eco_checks,$(TOP_ECO),before,$(abspath $(TOP_LAYOUT)/final.odb),$(abspath $(TOP_LAYOUT)/final.spef),,$(TOP_ECO_CHECK))
	@$(call eco_rounds,$(TOP_ECO),flow/top/eco.tcl,START_DB=$(abspath $(TOP_LAYOUT)/final.odb) \
	  START_SPEF=$(abspath $(TOP_LAYOUT)/final.spef) TILE_VIEWS=$(abspath $(TILE_ECO_VIEWS)) $(TOP_ECO_CHECK),$(TOP_ECO_CHECK),\
	  $(call eco_flat_checks,$(TOP_ECO),top,$(TOP_ECO)/eco,$(TILE_ECO)/eco))
	@grep -hE '^(before|after|check):' $(foreach corner,$(ECO_CORNERS),$(TOP_ECO)/before_$(corner).log $(TOP_ECO)/after_$(corner).log) \
	  $(TOP_ECO)/after_flat_*.log
	@grep -E '^(eco|swaps|cells|vt|leakage):' $(TOP_ECO)/eco.log

# The SRAMs have no GDS in the kit and stay empty cells under their names
$(TOP_ECO)/eco.gds: $(TOP_ECO)/eco.def $(TILE_ECO)/eco.gds $(TILE_ECO_VIEW_FILES) flow/common/stream.py
	$(call stream,$(TOP_ECO)/eco.def,$@,$(KIT_MACRO_LEFS) $(TILE_ECO_VIEWS)/dmr_tile.lef,$(KIT_MACRO_GDS) $(TILE_ECO)/eco.gds)
	@grep -E '^stream:' $(@D)/eco_stream.log

.PHONY: eco-top
eco-top: $(TOP_ECO_FILES) $(TOP_ECO)/eco.gds

# ---------------------------------------------------------------------------
# Correlation with the sign-off
# ---------------------------------------------------------------------------

HELP_TARGETS     += eco-correlation
HELP_eco-correlation = time both post-ECO levels in the flow beside their last sign-off runs, endpoint by endpoint

# The sign-off folders of the post-ECO levels, as a whole run leaves them.
# The closed layouts are correlated with CORRELATE_RUN= (the runs before the
# ECO), CORRELATE_DB=layout/final.odb and CORRELATE_SPEF=layout/final.spef;
# the wires are the same before and after the recovery.
CORRELATE_SIGNOFF ?= $(BUILD)/signoff
CORRELATE_SLACK   ?= 40
CORRELATE_RUN     ?= _eco
CORRELATE_DB      ?= eco/eco.odb
CORRELATE_SPEF    ?= eco/eco.spef

# correlate_sessions(LEVEL_DIR, SIGNOFF_DIR, VARIABLES): the ECO's session
# of all scenes, each corner alone, and each corner alone on the
# sign-off's wires
correlate_sessions = mkdir -p $(1)/correlation; \
  echo "laypnr flow/common/correlate.tcl ($(1), all corners)"; \
  $(call eco_session,$(1)/correlation/session.log,flow/common/correlate.tcl,LABEL=session \
    SCENE_CORNERS='slow typical fast' CORNERS='slow fast' DB=$(abspath $(1)/$(CORRELATE_DB)) \
    SPEF=$(abspath $(1)/$(CORRELATE_SPEF)) OUT=$(abspath $(1)/correlation)/session_CORNER.tsv \
    SLACK_MAX=$(CORRELATE_SLACK) $(3)); \
  for pair in slow:SS fast:FF; do \
    corner=$$(echo $$pair | cut -d: -f1); kind=$$(echo $$pair | cut -d: -f2); \
    echo "laypnr flow/common/correlate.tcl ($(1), $$corner alone)"; \
    $(call eco_session,$(1)/correlation/alone_$$corner.log,flow/common/correlate.tcl,LABEL=alone \
      SCENE_CORNERS=$$corner CORNERS=$$corner DB=$(abspath $(1)/$(CORRELATE_DB)) \
      SPEF=$(abspath $(1)/$(CORRELATE_SPEF)) OUT=$(abspath $(1)/correlation)/alone_CORNER.tsv \
      SLACK_MAX=$(CORRELATE_SLACK) $(3)); \
    echo "laypnr flow/common/correlate.tcl ($(1), $$corner on the sign-off's wires)"; \
    $(call eco_session,$(1)/correlation/wires_$$corner.log,flow/common/correlate.tcl,LABEL=wires \
      SCENE_CORNERS=$$corner CORNERS=$$corner DB=$(abspath $(1)/$(CORRELATE_DB)) \
      SPEF=$(abspath $(2))/parasitics/$$kind.spef OUT=$(abspath $(1)/correlation)/wires_CORNER.tsv \
      SLACK_MAX=$(CORRELATE_SLACK) $(3)); \
  done

CORRELATE_LEVELS  ?= dmr_tile souris_dmr
CORRELATE_CHECK_dmr_tile   = $(TILE_ECO_CHECK)
CORRELATE_CHECK_souris_dmr = $(TOP_ECO_CHECK)

.PHONY: eco-correlation
eco-correlation:
	@for level in $(CORRELATE_LEVELS); do \
	  for file in $(CORRELATE_SIGNOFF)/$$level$(CORRELATE_RUN)/timing/func/SS/sta.tsv \
	              $(CORRELATE_SIGNOFF)/$$level$(CORRELATE_RUN)/timing/func/FF/sta.tsv; do \
	    [ -f $$file ] || { echo "eco-correlation: $$file missing, run the sign-off first"; exit 1; }; \
	  done; \
	done
	@$(foreach level,$(CORRELATE_LEVELS),$(call correlate_sessions,$(BUILD)/$(level),$(CORRELATE_SIGNOFF)/$(level)$(CORRELATE_RUN),$(CORRELATE_CHECK_$(level))) && ) true
	@for level in $(CORRELATE_LEVELS); do \
	  python3 flow/common/correlate.py --label $$level --signoff $(CORRELATE_SIGNOFF)/$$level$(CORRELATE_RUN) \
	    --flow $(BUILD)/$$level/correlation > $(BUILD)/$$level/correlation/tables.rst || exit 1; \
	  cat $(BUILD)/$$level/correlation/tables.rst; \
	done
