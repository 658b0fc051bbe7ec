# ===========================================================================
# synth.mk : gatesyn synthesis and lint rules for the tile and the top
# ===========================================================================

GATESYN       ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 8-11

# Each run is held to its own cores, apart from those of the layout runs
SYNTH_RUN = taskset -c $(SYNTH_CPUS) $(GATESYN)

KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_NLDM     = $(KIT_PLATFORM)/lib/NLDM
KIT_UNPACKED = $(BUILD)/kit/lib

# ---------------------------------------------------------------------------
# Kit Liberty
# ---------------------------------------------------------------------------

# The packed SS views are unpacked once into the build folder
SYNTH_FLAVOURS_ALL = RVT LVT SLVT
KIT_PACKED = $(foreach flavour,$(SYNTH_FLAVOURS_ALL), \
               asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122 \
               asap7sc7p5t_AO_$(flavour)_SS_nldm_211120 \
               asap7sc7p5t_OA_$(flavour)_SS_nldm_211120 \
               asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120)
KIT_LIBERTY = $(KIT_PACKED:%=$(KIT_UNPACKED)/%.lib)

$(KIT_UNPACKED)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Per level: top module, design description, constraints, resets, black
# boxes and macros. RVT and LVT are tried first, and SLVT is added only if
# that run misses the clock.
SYNTH_TOP_dmr_tile        = dmr_tile
SYNTH_DESIGN_dmr_tile     = designs/dmr_tile.json
SYNTH_RESETS_dmr_tile     = rst_n
SYNTH_BLACKBOXES_dmr_tile =
SYNTH_MACROS_dmr_tile     =

SYNTH_TOP_souris_dmr        = souris_dmr
SYNTH_DESIGN_souris_dmr     = design.json
SYNTH_RESETS_souris_dmr     = rst_n s_axil_aresetn
SYNTH_BLACKBOXES_souris_dmr = dmr_tile
SYNTH_MACROS_souris_dmr     = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

# The stream input's registers load on s_axis_tvalid, which arrives 290 ps
# into the clock; behind a clock gate that left setup at +2.7 ps and moved by
# 30 to 70 ps with any floorplan change (runs R09, R10).
SYNTH_UNGATED_souris_dmr    = u_stream_in.*

SYNTH_FLAVOURS       ?= RVT LVT
SYNTH_FLAVOURS_SLACK ?= RVT LVT SLVT

# The price of a leakier twin, as a share of its area. At the default of 0.04
# the first tile netlist took 27.5% SLVT, and at 0.6 it took 1.7% and still
# met the clock.
SYNTH_LEAK_PRICE ?= 0.6

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# synth_level(LEVEL): the netlist of one level, rebuilt when the content of
# any input or setting changes
define synth_level
SYNTH_DIR_$(1)   = $(BUILD)/$(1)/synth
SYNTH_FILES_$(1) = $$(call design_files,$$(SYNTH_DESIGN_$(1)))
SYNTH_INPUTS_$(1) = $$(SYNTH_FILES_$(1)) $$(SYNTH_DESIGN_$(1)) constraints/$(1).func.sdc \
                    tools/synth.tcl tools/synth.mk
SYNTH_WORDS_$(1) = level $(1) top $$(SYNTH_TOP_$(1)) out $$(SYNTH_DIR_$(1)) \
                   files $$(SYNTH_DIR_$(1))/files.txt sdc constraints/$(1).func.sdc \
                   resets '$$(SYNTH_RESETS_$(1))' blackboxes '$$(SYNTH_BLACKBOXES_$(1))' \
                   macros '$$(SYNTH_MACROS_$(1))' kit $(KIT_NLDM) unpacked $(KIT_UNPACKED) \
                   platform $(KIT_PLATFORM) threads $(SYNTH_THREADS) \
                   leak_price $(SYNTH_LEAK_PRICE) \
                   $$(if $$(SYNTH_UNGATED_$(1)),ungated '$$(SYNTH_UNGATED_$(1))')

$$(SYNTH_DIR_$(1))/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(SYNTH_INPUTS_$(1)); \
	   echo "$$(SYNTH_WORDS_$(1)) $$(SYNTH_FLAVOURS) / $$(SYNTH_FLAVOURS_SLACK)"; \
	   $(GATESYN) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(SYNTH_DIR_$(1))/synth.v: $$(SYNTH_DIR_$(1))/inputs.sha256 | $(KIT_LIBERTY)
	rm -rf $$(SYNTH_DIR_$(1))/stages $$(SYNTH_DIR_$(1))/hints $$@
	printf '%s\n' $$(SYNTH_FILES_$(1)) > $$(SYNTH_DIR_$(1))/files.txt
	rm -f $$(SYNTH_DIR_$(1))/*_without_slvt.*
	$(SYNTH_RUN) tools/synth.tcl $$(SYNTH_WORDS_$(1)) flavours '$(SYNTH_FLAVOURS)' \
	  > $$(SYNTH_DIR_$(1))/synth.log 2>&1 || { tail -20 $$(SYNTH_DIR_$(1))/synth.log; exit 1; }
	@if awk '$$$$1 == "estimate_slack_ps" { exit !($$$$2 < 0) }' $$(SYNTH_DIR_$(1))/summary.txt; then \
	  echo "$(1): $(SYNTH_FLAVOURS) misses the clock, adding SLVT"; \
	  for file in summary.txt synth.log estimate.txt; do \
	    mv $$(SYNTH_DIR_$(1))/$$$$file $$(SYNTH_DIR_$(1))/$$$${file%.*}_without_slvt.$$$${file##*.}; \
	  done; \
	  rm -rf $$(SYNTH_DIR_$(1))/stages $$(SYNTH_DIR_$(1))/hints $$@; \
	  $(SYNTH_RUN) tools/synth.tcl $$(SYNTH_WORDS_$(1)) flavours '$(SYNTH_FLAVOURS_SLACK)' \
	    > $$(SYNTH_DIR_$(1))/synth.log 2>&1 || { tail -20 $$(SYNTH_DIR_$(1))/synth.log; exit 1; }; \
	fi
	@if grep -q 'SDC-002' $$(SYNTH_DIR_$(1))/synth.log; then \
	  grep 'SDC-002' $$(SYNTH_DIR_$(1))/synth.log; \
	  echo "$(1): constraints that synthesis could not apply"; rm -f $$@; exit 1; \
	fi
	@grep -h 'FLOW-040' $$(SYNTH_DIR_$(1))/synth.log
	@cat $$(SYNTH_DIR_$(1))/summary.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth synth-tile synth-top lint-rules FORCE

synth-tile: $(BUILD)/dmr_tile/synth/synth.v
synth-top:  $(BUILD)/souris_dmr/synth/synth.v

synth: synth-tile synth-top
	@for level in $(LEVELS); do cat $(BUILD)/$$level/synth/summary.txt; echo; done \
	  > $(BUILD)/synth_summary.txt
	@cat $(BUILD)/synth_summary.txt

# The kit cells and macros in the RTL are read as trusted models
lint-rules:
	$(GATESYN) lint --rules chip --top dmr_tile \
	  $(LINT_MODELS:%=--ours %) $(call design_files,designs/dmr_tile.json)
	$(GATESYN) lint --rules chip --top souris_dmr \
	  $(LINT_MODELS:%=--ours %) $(call design_files,design.json)

lint: lint-rules

FORCE:
