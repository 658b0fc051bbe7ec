# ===========================================================================
# Makefile : quick harness for the top level on Verilator
# ===========================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/top_unit
SEED   ?= 1
TILE   ?= stub

RTL    := $(ROOT)/rtl/dmr_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv)
MODELS := $(wildcard $(ROOT)/rtl/macros/*.v) $(wildcard $(ROOT)/rtl/cells/*.v)
ifeq ($(TILE),stub)
TILE_RTL := dmr_tile_stub.sv
else
TILE_RTL := $(ROOT)/rtl/tile/dmr_tile_pkg.sv $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/tile/*.sv))
endif

.PHONY: lint run clean

lint:
	verilator --lint-only -Wall --top-module souris_dmr lint.vlt $(RTL) $(TILE_RTL) $(MODELS)

$(BUILD)/$(TILE)/vectors/stripes.txt: make_vectors.py $(ROOT)/model/dmr_model.py
	python3 make_vectors.py $(dir $@) --seed $(SEED) --tile $(TILE)

$(BUILD)/$(TILE)/obj/Vtb_top: tb_top.sv $(RTL) $(TILE_RTL) $(MODELS)
	mkdir -p $(BUILD)/$(TILE)/obj
	verilator --binary --timing -j 4 -fno-inline -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
	  -Mdir $(BUILD)/$(TILE)/obj $(RTL) $(TILE_RTL) $(MODELS) tb_top.sv

run: $(BUILD)/$(TILE)/obj/Vtb_top $(BUILD)/$(TILE)/vectors/stripes.txt
	$< +vectors=$(BUILD)/$(TILE)/vectors +verilator+seed+$(SEED) | tee $(BUILD)/$(TILE)/run.log
	grep -q '^PASS' $(BUILD)/$(TILE)/run.log

clean:
	rm -rf $(BUILD)
