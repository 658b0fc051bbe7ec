# ===========================================================================
# scan.mk : Poppy scan shift simulation of each level
# ===========================================================================

POPPY        ?= poppy
OPENROAD     ?= openroad
SCAN_CPUS    ?= 12-13
SCAN_THREADS ?= 2
SCAN_DIR      = $(BUILD)/scan_shift
SCAN_ROOT     = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/scan_shift

# Four states, no timing; the testbench holds scan_en high
SCAN_SIMULATOR = taskset -c $(SCAN_CPUS) $(POPPY) sim --threads $(SCAN_THREADS) -nospecify --top scan_shift_tb

# The kit models RVT cells only, and the own clock gate model, read after the
# kit's, replaces the kit's ICG model
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MODELS = $(SCAN_KIT_MODELS) rtl/cells/ICGx1_ASAP7_75t_R.v $(wildcard rtl/macros/*.v)

# Each tile instance and the scan port index of its first chain at the top
SCAN_TILES = u_tile_0:4 u_tile_1:12 u_tile_2:20 u_tile_3:28 u_tile_4:36 u_tile_5:44 u_tile_6:52 u_tile_7:60

SCAN_CHAINS_TILE = $(BUILD)/dmr_tile/layout/scan_chains.txt
SCAN_CHAINS_TOP  = $(BUILD)/souris_dmr/layout/scan_chains.txt

# The tiles' netlist at the top, if not the tile's last one
SCAN_TILE_NETLIST ?=

# The chain that the bad case cuts
SCAN_BAD_CHAIN ?= 3

HELP_TARGETS += scan-shift-tile scan-shift-top scan-shift-bad
HELP_scan-shift-tile = shift through all 8 tile chains of the tile's last netlist (NETLIST= to choose)
HELP_scan-shift-top  = shift through all 68 chains of the top, tiles as their netlists (SCAN_TILE_NETLIST=)
HELP_scan-shift-bad  = the same on a tile netlist with one chain cut, which must fail

# last_netlist(LEVEL, VARIABLE): the shell variable gets NETLIST, else the
# last netlist that the flow wrote; nothing of the flow is rebuilt
define last_netlist
$(2)=$$(CPUS=$(SCAN_CPUS) OPENROAD=$(OPENROAD) tools/equiv/netlist.sh $(BUILD) $(1) $(SCAN_ROOT)/$(1)/netlist \
  $(if $(filter souris_dmr,$(1)),$(abspath $(BUILD)/dmr_tile/views/dmr_tile.lef))) \
  || { echo "scan shift $(1): FAIL, no netlist"; exit 1; }
endef

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad

scan-shift-tile:
	@netlist=$(NETLIST); [ -n "$$netlist" ] || $(call last_netlist,dmr_tile,netlist); \
	echo "scan shift of dmr_tile on $$netlist"; start=$$(date +%s); \
	python3 checks/scan_shift.py --top dmr_tile --netlist $$netlist --chains $(SCAN_CHAINS_TILE):0:dmr_tile \
	  --models $(SCAN_MODELS) --clock clk --out $(SCAN_DIR)/dmr_tile --simulator "$(SCAN_SIMULATOR)"; \
	status=$$?; echo "scan shift of dmr_tile: $$(( $$(date +%s) - start )) s"; exit $$status

scan-shift-top:
	@netlist=$(NETLIST); [ -n "$$netlist" ] || $(call last_netlist,souris_dmr,netlist); \
	tile_netlist=$(SCAN_TILE_NETLIST); [ -n "$$tile_netlist" ] || $(call last_netlist,dmr_tile,tile_netlist); \
	echo "scan shift of souris_dmr on $$netlist, tiles on $$tile_netlist"; start=$$(date +%s); \
	python3 checks/scan_shift.py --top souris_dmr --netlist $$netlist --netlist $$tile_netlist \
	  --chains $(SCAN_CHAINS_TOP):0:souris_dmr \
	  $(foreach tile,$(SCAN_TILES),--chains $(SCAN_CHAINS_TILE):$(lastword $(subst :, ,$(tile))):$(firstword $(subst :, ,$(tile)))) \
	  --models $(SCAN_MODELS) --clock clk --clock s_axil_aclk --out $(SCAN_DIR)/souris_dmr \
	  --simulator "$(SCAN_SIMULATOR)"; \
	status=$$?; echo "scan shift of souris_dmr: $$(( $$(date +%s) - start )) s"; exit $$status

# Passes only when the cut chain fails and every other chain passes
scan-shift-bad:
	@$(call last_netlist,dmr_tile,netlist); mkdir -p $(SCAN_DIR)/bad; \
	python3 tests/cases/checks/scan_break.py $$netlist $(SCAN_CHAINS_TILE) $(SCAN_BAD_CHAIN) \
	  $(SCAN_DIR)/bad/dmr_tile_cut.v || exit 1; \
	python3 checks/scan_shift.py --top dmr_tile --netlist $(SCAN_DIR)/bad/dmr_tile_cut.v \
	  --chains $(SCAN_CHAINS_TILE):0:dmr_tile --models $(SCAN_MODELS) --clock clk --out $(SCAN_DIR)/bad \
	  --simulator "$(SCAN_SIMULATOR)" > $(SCAN_DIR)/bad/result.txt; \
	status=$$?; cat $(SCAN_DIR)/bad/result.txt; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL' $(SCAN_DIR)/bad/result.txt)" -ne 1 ] \
	   || ! grep -q "^FAIL  scan port  *$(SCAN_BAD_CHAIN) " $(SCAN_DIR)/bad/result.txt; then \
	  echo "scan-shift-bad: FAIL, the check did not single out the cut chain $(SCAN_BAD_CHAIN)"; exit 1; \
	fi; \
	echo "scan-shift-bad: PASS, the cut chain $(SCAN_BAD_CHAIN) failed and no other did"
