# ===========================================================================
# souris_dmr_eco.toml : sign-off of the top after its Vt recovery
# ===========================================================================

include = ["signoff/souris_dmr.limits.toml", "signoff/souris_dmr.bumps.toml"]
design  = "design.json"

related_clocks = [["clk", "s_axil_aclk"]]

# Build folder, so that a layout built elsewhere can be judged (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/souris_dmr/synth/synth.v"
def   = "$build/souris_dmr/eco/eco.def"
gds   = "$build/souris_dmr/eco/eco.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The recovery swaps only the top's own cells for their twins of another
# threshold voltage, with the same size and pins, so no cell, tile, SRAM,
# wire, via or pin shape of the closed top moves.
[frozen]
start  = "$build/souris_dmr/layout/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# ---------------------------------------------------------------------------
# Targets of the recovery
# ---------------------------------------------------------------------------

# Leakage on the workload at TT, SRAMs and tiles included, is recorded; the
# Vt shares of the top's own cells are held by checks/leakage.py.
[[goal]]
figure = "leakage_power_mw"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/souris_dmr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/souris_dmr.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The locked budgets cover the functional mode. The clocks, the reset and the
# scan ports, and every port in the shift mode, get the budgets of the SDC.
[[timing.port]]
name     = "clk"
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"                 # chip reset register on clk
modes    = ["func"]
input_ns = [0.0, 0.357]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"               # no data in this mode; room for the wires to the tiles
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = "rst_n"                 # tester
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"               # tester
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------------------
# Macros and the hardened tile
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# The kit's model of this macro has other ports than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The tile after its own recovery
[[macro]]
name   = "dmr_tile"
lef    = "$build/dmr_tile/eco/views/dmr_tile.lef"
gds    = "$build/dmr_tile/eco/eco.gds"
report = "$build/signoff/dmr_tile_eco/report.json"

[macro.lib]
slow    = "$build/dmr_tile/eco/views/dmr_tile_slow.lib"
typical = "$build/dmr_tile/eco/views/dmr_tile_typical.lib"
fast    = "$build/dmr_tile/eco/views/dmr_tile_fast.lib"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chains, their lockup latches and the clock gates' test enables are put in after the floorplan, and the RTL ties the scan outputs low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "s_axis_tdata[15]",  "s_axis_tdata[14]",  "s_axis_tdata[13]",  "s_axis_tdata[12]",
  "s_axis_tdata[31]",  "s_axis_tdata[30]",  "s_axis_tdata[29]",  "s_axis_tdata[28]",
  "s_axis_tdata[47]",  "s_axis_tdata[46]",  "s_axis_tdata[45]",  "s_axis_tdata[44]",
  "s_axis_tdata[63]",  "s_axis_tdata[62]",  "s_axis_tdata[61]",  "s_axis_tdata[60]",
  "s_axis_tdata[79]",  "s_axis_tdata[78]",  "s_axis_tdata[77]",  "s_axis_tdata[76]",
  "s_axis_tdata[95]",  "s_axis_tdata[94]",  "s_axis_tdata[93]",  "s_axis_tdata[92]",
  "s_axis_tdata[111]", "s_axis_tdata[110]", "s_axis_tdata[109]", "s_axis_tdata[108]",
  "s_axis_tdata[127]", "s_axis_tdata[126]", "s_axis_tdata[125]", "s_axis_tdata[124]",
]
reason = "the upper four bits of each 16-bit container carry no sample and are ignored (specification, section 3)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]"]
reason = "registers are word-aligned and address bits 1 and 0 are ignored (specification, section 9)"

[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[15]",  "m_axis_tdata[14]",  "m_axis_tdata[13]",  "m_axis_tdata[12]",
  "m_axis_tdata[31]",  "m_axis_tdata[30]",  "m_axis_tdata[29]",  "m_axis_tdata[28]",
  "m_axis_tdata[47]",  "m_axis_tdata[46]",  "m_axis_tdata[45]",  "m_axis_tdata[44]",
  "m_axis_tdata[63]",  "m_axis_tdata[62]",  "m_axis_tdata[61]",  "m_axis_tdata[60]",
  "m_axis_tdata[79]",  "m_axis_tdata[78]",  "m_axis_tdata[77]",  "m_axis_tdata[76]",
  "m_axis_tdata[95]",  "m_axis_tdata[94]",  "m_axis_tdata[93]",  "m_axis_tdata[92]",
  "m_axis_tdata[111]", "m_axis_tdata[110]", "m_axis_tdata[109]", "m_axis_tdata[108]",
  "m_axis_tdata[127]", "m_axis_tdata[126]", "m_axis_tdata[125]", "m_axis_tdata[124]",
]
reason = "the upper four bits of each output container are driven 0 (specification, section 3)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[1]", "s_axil_bresp[0]", "s_axil_rresp[1]", "s_axil_rresp[0]"]
reason = "every response is OKAY (specification, section 9)"

[[allow]]
what   = "unread_input"
names  = [
  "s_axil_wdata[31]", "s_axil_wdata[30]", "s_axil_wdata[29]", "s_axil_wdata[28]",
  "s_axil_wdata[27]", "s_axil_wdata[26]", "s_axil_wdata[25]", "s_axil_wdata[24]",
  "s_axil_wdata[23]", "s_axil_wdata[22]", "s_axil_wdata[21]", "s_axil_wdata[20]",
  "s_axil_wdata[19]", "s_axil_wdata[18]", "s_axil_wdata[17]", "s_axil_wdata[16]",
  "s_axil_wdata[15]", "s_axil_wdata[14]", "s_axil_wdata[13]", "s_axil_wdata[12]",
  "s_axil_wdata[11]", "s_axil_wdata[10]", "s_axil_wdata[9]",  "s_axil_wdata[8]",
  "s_axil_wstrb[3]",  "s_axil_wstrb[2]",  "s_axil_wstrb[1]",
]
reason = "every writable field lies in bits 7 to 0, so the upper data bytes and their strobes are ignored (specification, section 9)"

[[allow]]
what   = "constant_output"
names  = [
  "s_axil_rdata[31]", "s_axil_rdata[29]", "s_axil_rdata[28]", "s_axil_rdata[27]",
  "s_axil_rdata[25]", "s_axil_rdata[24]", "s_axil_rdata[23]", "s_axil_rdata[21]",
  "s_axil_rdata[20]", "s_axil_rdata[17]",
]
reason = "bits above 15 are the ID register's block code or unused, and these are 0 in every register (specification, section 9)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the s_axil_aclk tree to the clk tree (specification, section 10)"
