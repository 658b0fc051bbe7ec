# ===========================================================================
# flat.mk : laypnr flat timing of the top with its tiles
# ===========================================================================

FLAT_DIR  ?= $(BUILD)/flat
FLAT_NAME ?= souris_dmr_flat
FLAT_MODES = func shift

HELP_TARGETS += flat-timing
HELP_flat-timing = time the top and its eight tiles flat, and judge the clock balance

# Each level's routed netlist and wires. The ECO target takes the post-ECO
# ones and, like flat-timing, starts no layout step.
FLAT_TOP  ?= $(TOP_LAYOUT)/final
FLAT_TILE ?= $(TILE_LAYOUT)/final

FLAT_INPUTS = TOP_NETLIST=$(abspath $(FLAT_TOP).v) TILE_NETLIST=$(abspath $(FLAT_TILE).v) \
              TOP_SPEF=$(abspath $(FLAT_TOP).spef) TILE_SPEF=$(abspath $(FLAT_TILE).spef) \
              FLOW_HOME=$(FLOW_HOME)

HELP_TARGETS += flat-timing-eco
HELP_flat-timing-eco = flat timing and clock balance of both levels after the Vt ECO

.PHONY: flat-timing-eco
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(TOP_ECO)/eco FLAT_TILE=$(TILE_ECO)/eco \
	  FLAT_DIR=$(BUILD)/flat_eco FLAT_NAME=souris_dmr_eco_flat

# One session a corner, so that no corner takes another's delays
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    echo "laypnr checks/flat_timing.tcl ($$mode, $$corner)"; \
	    $(FLAT_INPUTS) MODE=$$mode CORNER=$$corner SDC=$(abspath constraints/souris_dmr.$$mode.sdc) \
	      OUT=$(abspath $(FLAT_DIR))/$${mode}_$$corner \
	      $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	python3 checks/slack_check.py $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,\
	  $(FLAT_NAME)=$(FLAT_DIR)/$(mode)_$(corner).log)) || status=1; \
	python3 checks/clock_balance.py $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,\
	  $(FLAT_DIR)/$(mode)_$(corner).log)) || status=1; \
	exit $$status
