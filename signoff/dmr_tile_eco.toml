# ===========================================================================
# dmr_tile_eco.toml : sign-off of the tile after its Vt recovery
# ===========================================================================

include = "signoff/dmr_tile.limits.toml"
design  = "designs/dmr_tile.json"

[files]
synth = "build/dmr_tile/synth/synth.v"
def   = "build/dmr_tile/eco/eco.def"
gds   = "build/dmr_tile/eco/eco.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The recovery only swaps cells for their twins of another threshold voltage,
# which have the same size and pins, so every cell stays in its place and no
# wire, via or pin shape of the closed tile changes.
[frozen]
start  = "build/dmr_tile/layout/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]

# ---------------------------------------------------------------------------
# Targets of the recovery
# ---------------------------------------------------------------------------

# Leakage on the workload at TT no higher than the closed tile's sign-off
# run gave (0.0387 mW); the Vt shares are held by checks/leakage.py.
[[goal]]
figure = "leakage_power_mw"
max    = 0.0387

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmr_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros of the top, for the top's bench
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tile's own budgets, derived from the top's pipeline in its SDC. Every
# input is driven by a repeater of the top and every output sees one.
[[timing.port]]
name     = "clk"
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "col_*"                 # transport register under the tile
input_ns = [0.0, 0.200]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "sconf_*"               # transport register under the tile
input_ns = [0.0, 0.200]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ctl_*"                 # shadow registers at the east end of the spine
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"                 # reset distribution register of the top
input_ns = [0.0, 0.400]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "pix_*"                # output stage at the east end of the spine
output_ns = [0.0, 0.300]
load_ff   = 3

[[timing.port]]
name      = "blk_*"                # confidence store at the east end of the spine
output_ns = [0.0, 0.300]
load_ff   = 3

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "scan_*"               # tester budget at the top's pins and the top's wires
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chains and the clock gates' test enables are put in after the floorplan, and the RTL ties the scan outputs low"
