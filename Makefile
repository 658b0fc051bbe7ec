# ===========================================================================
# Makefile : Souris-DMR synthesis, layout, benches and checks
# ===========================================================================

SHELL  := /bin/bash
BUILD  := build
LEVELS := dmr_tile souris_dmr

FLOW_HOME  ?= /opt/orfs/flow
SIGNOFF    ?= signoff
CHECK_CPUS ?= 8-11
VERILATOR  ?= verilator

.DEFAULT_GOAL := help

# Targets listed by 'make help'; every include adds its own
HELP_TARGETS = help synth synth-tile synth-top early lint clean-synth
HELP_help        = list the targets
HELP_synth       = synthesize both levels and print their cell counts, area and Vt shares
HELP_synth-tile  = synthesize the tile alone
HELP_synth-top   = synthesize the top, with the tile as a black box
HELP_early       = run the early sign-off on each level's placed DEF, else its netlist
HELP_lint        = lint the RTL of both levels
HELP_clean-synth = remove the synthesis results of both levels

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Simulation models of the kit cells and macros that the RTL instantiates
LINT_MODELS = $(wildcard rtl/cells/*.v) $(wildcard rtl/macros/*.v)

include tools/synth.mk
-include tools/pnr.mk
-include tools/eco.mk
-include tb/bench.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/scan.mk
-include tools/flat.mk
-include checks/ir.mk
-include checks/ci.mk

# ---------------------------------------------------------------------------
# Early sign-off
# ---------------------------------------------------------------------------

# The placed DEF of a level is judged once the layout flow has written it
EARLY_INPUT_dmr_tile   ?= $(firstword $(wildcard $(BUILD)/dmr_tile/layout/placed.def) \
                                      $(BUILD)/dmr_tile/synth/synth.v)
EARLY_INPUT_souris_dmr ?= $(firstword $(wildcard $(BUILD)/souris_dmr/layout/placed.def) \
                                      $(BUILD)/souris_dmr/synth/synth.v)

.PHONY: early
early: $(foreach level,$(LEVELS),$(filter %.v,$(EARLY_INPUT_$(level))))
	@status=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    dmr_tile)   input=$(EARLY_INPUT_dmr_tile) ;; \
	    souris_dmr) input=$(EARLY_INPUT_souris_dmr) ;; \
	  esac; \
	  echo "early sign-off of $$level on $$input"; \
	  taskset -c $(CHECK_CPUS) $(SIGNOFF) run signoff/$$level.toml --early $$input || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Sign-off and hand-off
# ---------------------------------------------------------------------------

HELP_TARGETS += signoff handoff
HELP_signoff = build both levels to GDS with the Vt ECO, sign off each level before and after it, run the own checks
HELP_handoff = collect the post-ECO hand-off views of both levels into build/handoff

SIGNOFF_OUT = $(BUILD)/signoff
HANDOFF     = $(BUILD)/handoff

# The tile is judged first, since the top's check of its levels reads the
# tile's verdict. Every step runs, and the target fails if any failed.
.PHONY: signoff handoff
signoff:
	@$(MAKE) --no-print-directory gds-tile views-tile gds-top eco-tile eco-top handoff
	@status=0; \
	for level in $(LEVELS) $(LEVELS:%=%_eco); do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for check in release-layouts scan-shift-tile scan-shift-top xreset flat-timing flat-timing-eco ir-top vt-check vt-eco \
	             floorplan-check slack-check spares-check spares-eco spares-bad; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check failed"; status=1; }; \
	done; \
	exit $$status

# The layouts before the ECO are those of run R20: each rebuilt file named in
# RELEASE_FILES must carry its hash in RELEASE_HASHES. The tile's files are
# also release 1.0's (runs/release_1.0.sha256).
RELEASE_NAME   = run R20
RELEASE_HASHES = runs/r20_layouts.sha256
RELEASE_FILES ?= $(BUILD)/dmr_tile/layout/final.def $(BUILD)/dmr_tile/layout/final.gds \
                 $(BUILD)/souris_dmr/layout/final.def $(BUILD)/souris_dmr/layout/final.gds

HELP_TARGETS += release-layouts
HELP_release-layouts = compare the rebuilt layouts before the ECO with run R20's, byte for byte

.PHONY: release-layouts
release-layouts:
	@status=0; \
	for file in $(RELEASE_FILES); do \
	  name=build/$${file#$(BUILD)/}; \
	  hash=$$(awk -v name=$$name '$$2 == name { print $$1 }' $(RELEASE_HASHES)); \
	  if [ -z "$$hash" ]; then echo "FAIL  $$name has no hash of $(RELEASE_NAME)"; status=1; \
	  elif [ ! -f $$file ]; then echo "FAIL  $$file missing"; status=1; \
	  elif [ "$$(sha256sum < $$file | cut -d' ' -f1)" != "$$hash" ]; then echo "FAIL  $$file differs from $(RELEASE_NAME)"; status=1; \
	  else echo "pass  $$file equals $(RELEASE_NAME)"; fi; \
	done; \
	exit $$status

# Hand-off views: the post-ECO layouts of both levels, with the tile's views
# written from its post-ECO database, one session a corner
HANDOFF_TILE = $(TILE_ECO)/eco.gds $(TILE_ECO)/eco.v $(TILE_ECO)/eco.spef $(TILE_ECO)/swaps.tsv \
               $(TILE_ECO_VIEW_FILES) constraints/dmr_tile.func.sdc constraints/dmr_tile.shift.sdc
HANDOFF_TOP  = $(TOP_ECO)/eco.gds $(TOP_ECO)/eco.v $(TOP_ECO)/eco.spef $(TOP_ECO)/swaps.tsv \
               constraints/souris_dmr.func.sdc constraints/souris_dmr.shift.sdc

handoff: $(HANDOFF_TILE) $(HANDOFF_TOP)
	@mkdir -p $(HANDOFF)/dmr_tile $(HANDOFF)/souris_dmr
	@for file in $(HANDOFF_TILE); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF)/dmr_tile/$${name/eco/dmr_tile}; \
	done
	@for file in $(HANDOFF_TOP); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF)/souris_dmr/$${name/eco/souris_dmr}; \
	done
	@python3 checks/pending.py spares_dmr_tile || \
	  python3 checks/spares.py list --def $(TILE_ECO)/eco.def --lef $(SPARES_LEF_dmr_tile) \
	  -o $(HANDOFF)/dmr_tile/dmr_tile_spares.tsv
	@python3 checks/pending.py spares_souris_dmr || \
	  python3 checks/spares.py list --def $(TOP_ECO)/eco.def --lef $(SPARES_LEF_souris_dmr) \
	  -o $(HANDOFF)/souris_dmr/souris_dmr_spares.tsv
	@ls $(HANDOFF)/dmr_tile $(HANDOFF)/souris_dmr

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

LINT_DIR = $(BUILD)/lint

# The RTL's own waivers, each with its reason, kept beside the unit benches
LINT_WAIVERS_TILE = tests/unit/tile/lint.vlt
LINT_WAIVERS_TOP  = tests/unit/tile/lint.vlt tests/unit/top/lint.vlt

.PHONY: lint lint-files lint-verilator
lint: lint-files lint-verilator

# Every RTL file must be named in the design description of its level
lint-files:
	@missing=$$(comm -23 <(ls rtl/*.sv rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv | sort) \
	                     <(printf '%s\n' $(call design_files,design.json) | sort)); \
	missing="$$missing $$(comm -23 <(ls rtl/tile/*.sv | sort) \
	                             <(printf '%s\n' $(call design_files,designs/dmr_tile.json) | sort))"; \
	if [ -n "$${missing// }" ]; then echo "RTL files missing from the design descriptions:" $$missing; exit 1; fi

lint-verilator:
	@mkdir -p $(LINT_DIR)
	@printf '%s\n' '`verilator_config' 'lint_off -file "*/rtl/cells/*"' 'lint_off -file "*/rtl/macros/*"' \
	  > $(LINT_DIR)/models.vlt
	$(VERILATOR) --lint-only -Wall --top-module dmr_tile $(LINT_DIR)/models.vlt $(LINT_WAIVERS_TILE) \
	  $(LINT_MODELS) $(call design_files,designs/dmr_tile.json)
	$(VERILATOR) --lint-only -Wall --top-module souris_dmr $(LINT_DIR)/models.vlt $(LINT_WAIVERS_TOP) \
	  $(LINT_MODELS) $(call design_files,design.json)

# ---------------------------------------------------------------------------
# Picture for the README
# ---------------------------------------------------------------------------

# Scaled from the final layout pictures of both levels
.PHONY: picture
HELP_TARGETS += picture
HELP_picture = scale both levels' final layout pictures into doc/
picture: $(BUILD)/souris_dmr/layout_final.png $(BUILD)/dmr_tile/layout.png
	magick $(BUILD)/souris_dmr/layout_final.png -resize 800x doc/layout.png
	magick $(BUILD)/dmr_tile/layout.png -resize 800x doc/layout_tile.png

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

.PHONY: help clean-synth
help:
	@echo "Targets:"
	@$(foreach target,$(HELP_TARGETS),printf '  %-16s %s\n' "$(target)" "$(HELP_$(target))";)

clean-synth:
	rm -rf $(LEVELS:%=$(BUILD)/%/synth) $(BUILD)/synth_summary.txt
