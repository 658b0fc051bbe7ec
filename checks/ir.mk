# ===========================================================================
# ir.mk : own static drop check of the top
# ===========================================================================

IR_KIT   = $(FLOW_HOME)/platforms/asap7
IR_POWER ?= $(BUILD)/signoff/souris_dmr/power/instances.tsv
IR_TILE  ?= $(BUILD)/signoff/dmr_tile/report.json
IR_OUT   = $(BUILD)/souris_dmr/ir

HELP_TARGETS += ir-top
HELP_ir-top = static drop of the top's rails over the tile and SRAM pins (at most 2.25%)

# SRAM figures are the specification's estimates; the tiles take the power
# of their own sign-off run
.PHONY: ir-top
ir-top:
	@mkdir -p $(IR_OUT)
	python3 checks/ir_drop.py $(BUILD)/souris_dmr/layout/final.def \
	  --tech $(IR_KIT)/lef/asap7_tech_1x_201209.lef \
	  --lef '$(IR_KIT)/lef/asap7sc7p5t_*.lef' '$(IR_KIT)/lef/fake*.lef' $(BUILD)/dmr_tile/views/dmr_tile.lef \
	  --rc $(IR_KIT)/setRC.tcl --rules $(IR_KIT)/rcx_patterns.rules \
	  --bumps signoff/souris_dmr.bumps.toml --power $(IR_POWER) \
	  --block dmr_tile=$(IR_TILE) \
	  --macro fakeram_256x64=1.5 --macro fakeram7_256x32=0.9 --macro fakeregfile_128x64=1.0 \
	  --bank fakeram_256x64 --bank fakeram7_256x32 \
	  --limit 2.25 --out $(IR_OUT)
