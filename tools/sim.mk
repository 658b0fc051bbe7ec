# ===========================================================================
# sim.mk : Poppy four-state reset check of the top
# ===========================================================================

POPPY        ?= poppy
XRESET_DIR    = $(BUILD)/xreset
XRESET_TB     = tests/xreset/xreset_tb.sv
XRESET_MODELS = rtl/cells/ICGx1_ASAP7_75t_R.v $(wildcard rtl/macros/*.v)
XRESET_BAD    = tests/cases/xreset/souris_dmr_unreset.sv

HELP_TARGETS += xreset xreset-bad
HELP_xreset     = four-state run: no control output of the top unknown after reset
HELP_xreset-bad = the same check on a stand-in with an unreset output, which must fail

.PHONY: xreset xreset-bad

xreset:
	@mkdir -p $(XRESET_DIR)
	$(POPPY) sim $(call design_files,design.json) $(XRESET_MODELS) $(XRESET_TB) \
	  --top xreset_tb --threads 2 > $(XRESET_DIR)/rtl.log 2>&1 || { tail -n 20 $(XRESET_DIR)/rtl.log; exit 1; }
	@grep -q '^XRESET PASS' $(XRESET_DIR)/rtl.log && tail -n 1 $(XRESET_DIR)/rtl.log

# Passes only when the check fails on the stand-in, as it must
xreset-bad:
	@mkdir -p $(XRESET_DIR)
	@if $(POPPY) sim $(XRESET_BAD) $(XRESET_TB) --top xreset_tb > $(XRESET_DIR)/bad.log 2>&1; then \
	  echo "the reset check passed an unreset output"; exit 1; \
	else \
	  grep 'XRESET FAIL' $(XRESET_DIR)/bad.log; \
	fi
