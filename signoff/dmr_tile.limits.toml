# Souris-DMR tile (one pixel lane, hardened partition): limits from the specification
kind = "block"
kit = "asap7"
cells = 68000                      # twice the tile's estimate of 34,000 cells

[limits]
ir_drop_pct = 0.75                 # tile's share of the 3% per-rail budget; the top holds 2.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed at RTL freeze by the 68% starting utilization: the frozen
# tile's synthesized cells (5,014 um2) need a core of 7,372 um2; the outline
# adds its edge rows, with up to one row of rounding to the placement grid.
[[goal]]
figure = "die_area_um2"
max = 7455
