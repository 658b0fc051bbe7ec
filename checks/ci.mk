# ===========================================================================
# ci.mk : continuous integration steps on a clean checkout
# ===========================================================================

CI_OUT   = $(BUILD)/ci
KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef/*.lef

HELP_TARGETS += ci checks-test floorplan-check vt-check vt-eco slack-check spares-check spares-eco spares-bad
HELP_ci              = every CI step in order, ending in a pass and fail count
HELP_checks-test     = show that the own checks fail on bad inputs
HELP_floorplan-check = hold both placed layouts to the floorplan and scan targets
HELP_vt-check        = Vt shares of both levels at every stage (SLVT at most 32%)
HELP_vt-eco          = Vt shares by count and area and TT leakage of both levels before and after the ECO
HELP_slack-check     = slack and router markers of both levels, unless listed as pending
HELP_spares-check    = spare cells of both final layouts: coverage, area, mix, ties, clock and every stage's list
HELP_spares-eco      = spare cells of both post-ECO layouts, unmoved since the final layouts
HELP_spares-bad      = the spare check on each final layout less one cluster, which must fail on coverage

.PHONY: ci checks-test floorplan-check vt-check vt-eco slack-check spares-check spares-eco spares-bad

# Placement, router markers and the final database at both corners
slack-check:
	python3 checks/slack_check.py \
	  place_dmr_tile_wns=$(BUILD)/dmr_tile/layout/3_place.log \
	  dmr_tile_route=$(BUILD)/dmr_tile/layout/5_route.log \
	  dmr_tile_final=$(BUILD)/dmr_tile/layout/6_final.log \
	  place_souris_dmr_wns=$(BUILD)/souris_dmr/layout/3_place.log \
	  souris_dmr_route=$(BUILD)/souris_dmr/layout/5_route.log \
	  souris_dmr_trim_route=$(BUILD)/souris_dmr/layout/5_trim.log \
	  souris_dmr_final=$(BUILD)/souris_dmr/layout/6_final.log

checks-test:
	python3 -m pytest -q checks

floorplan-check:
	python3 checks/floorplan_check.py tile $(BUILD)/dmr_tile/layout/placed.def --scan \
	  --lef '$(KIT_LEF)' --flow flow/tile/*.tcl --netlist $(BUILD)/dmr_tile/synth/synth.v
	python3 checks/floorplan_check.py top $(BUILD)/souris_dmr/layout/placed.def --scan \
	  --lef '$(KIT_LEF)' '$(BUILD)/dmr_tile/views/dmr_tile.lef' --flow flow/top/*.tcl --netlist $(BUILD)/souris_dmr/synth/synth.v

# Every stage of both levels, synthesis to the final database; the top's
# clock tree and route stages are read from their logs
VT_STAGES_dmr_tile   = synth/synth.v layout/placed.def layout/4_cts.v layout/5_route.v layout/final.def
VT_STAGES_souris_dmr = synth/synth.v layout/placed.def layout/4_cts.log layout/5_route.log layout/final.def

vt-check:
	python3 checks/vt_shares.py $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,$(VT_STAGES_$(level))))

# The Vt recovery of each level: RVT at least 35% and SLVT at most 32% of
# the cells after it, and the leakage that it saved
vt-eco:
	python3 checks/leakage.py --min-rvt 35 dmr_tile_closed=$(BUILD)/dmr_tile/layout/final.def \
	  dmr_tile_eco=$(BUILD)/dmr_tile/eco/eco.def
	python3 checks/leakage.py --min-rvt 35 souris_dmr_closed=$(BUILD)/souris_dmr/layout/final.def \
	  souris_dmr_eco=$(BUILD)/souris_dmr/eco/eco.def

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

SPARES_OUT            = $(BUILD)/spares
SPARES_STAGES         = 3_place 4_cts 5_route final
SPARES_LEF_dmr_tile   = '$(KIT_LEF)'
SPARES_LEF_souris_dmr = '$(KIT_LEF)' '$(BUILD)/dmr_tile/views/dmr_tile.lef'

# spares_check(LEVEL): the final layout, with the placed one and every
# stage's list
spares_check = python3 checks/spares.py check --def $(BUILD)/$(1)/layout/final.def --lef $(SPARES_LEF_$(1)) \
  --stage-def placed=$(BUILD)/$(1)/layout/placed.def \
  $(foreach stage,$(SPARES_STAGES),--stage $(stage)=$(BUILD)/$(1)/layout/spares_$(stage).tsv)

# spares_eco(LEVEL): the post-ECO layout and its list against the final
# layout, since the recovery must leave every spare where it was
spares_eco = python3 checks/spares.py check --def $(BUILD)/$(1)/eco/eco.def --lef $(SPARES_LEF_$(1)) \
  --stage-def final=$(BUILD)/$(1)/layout/final.def --stage eco=$(BUILD)/$(1)/eco/spares_eco.tsv

# spares_bad(LEVEL): the final layout less the cluster whose loss leaves a
# cell furthest out; passes only when the check fails on coverage
spares_bad = python3 checks/spares.py remove-cluster --def $(BUILD)/$(1)/layout/final.def --lef $(SPARES_LEF_$(1)) \
    -o $(SPARES_OUT)/$(1)_bad.def && \
  { python3 checks/spares.py check --def $(SPARES_OUT)/$(1)_bad.def --lef $(SPARES_LEF_$(1)) > $(SPARES_OUT)/$(1)_bad.log; \
    code=$$?; cat $(SPARES_OUT)/$(1)_bad.log; \
    [ $$code -eq 1 ] && grep -q '^FAIL  coverage' $(SPARES_OUT)/$(1)_bad.log; } && \
  echo "pass  $(1): the spare check fails on coverage without the cluster" || \
  { echo "FAIL  $(1): the spare check did not fail on coverage without the cluster"; false; }

# Both levels run, and the target fails if either failed. A level whose
# spares are listed as pending (spares_LEVEL) is reported open and skipped.
spares_open = python3 checks/pending.py spares_$(1)

spares-check:
	@status=0; \
	$(foreach level,$(LEVELS),$(call spares_open,$(level)) || \
	  { echo "$(call spares_check,$(level))"; $(call spares_check,$(level)) || status=1; };) \
	exit $$status

spares-eco:
	@status=0; \
	$(foreach level,$(LEVELS),$(call spares_open,$(level)) || \
	  { echo "$(call spares_eco,$(level))"; $(call spares_eco,$(level)) || status=1; };) \
	exit $$status

spares-bad:
	@mkdir -p $(SPARES_OUT); \
	status=0; \
	$(foreach level,$(LEVELS),$(call spares_open,$(level)) || ( $(call spares_bad,$(level)) ) || status=1;) \
	exit $$status

# Each step is name=command; the tally is the last line
ci:
	@checks/ci_steps.sh \
	  "model=python3 -m pytest -q model" \
	  "checks=$(MAKE) --no-print-directory checks-test" \
	  "lint=$(MAKE) --no-print-directory lint" \
	  "xreset=$(MAKE) --no-print-directory xreset xreset-bad" \
	  "signoff-tile=signoff run signoff/dmr_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff-tile" \
	  "signoff-top=signoff run signoff/souris_dmr.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff-top" \
	  "synth=$(MAKE) --no-print-directory synth" \
	  "layout=$(MAKE) --no-print-directory gds-tile views-tile final-top" \
	  "release-layouts=$(MAKE) --no-print-directory release-layouts RELEASE_FILES='$(BUILD)/dmr_tile/layout/final.def $(BUILD)/dmr_tile/layout/final.gds $(BUILD)/souris_dmr/layout/final.def'" \
	  "early=$(MAKE) --no-print-directory early" \
	  "floorplan=$(MAKE) --no-print-directory floorplan-check" \
	  "vt=$(MAKE) --no-print-directory vt-check" \
	  "slack=$(MAKE) --no-print-directory slack-check" \
	  "equiv=$(MAKE) -k --no-print-directory equiv-tile equiv-top equiv-bad" \
	  "scan-shift=$(MAKE) -k --no-print-directory scan-shift-tile scan-shift-top scan-shift-bad"
