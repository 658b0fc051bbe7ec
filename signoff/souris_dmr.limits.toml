# Souris-DMR top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # twice the top's own estimate of 30,000 cells

[limits]
ir_drop_pct = 2.25                 # top's share of the 3% per-rail budget; the tile holds 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: core and AXI4-Lite in functional mode, every clock at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "s_axil_aclk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = "s_axis_*"                  # fetch unit abuts the west edge
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"                  # demosaic across a channel on the east edge
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"                  # AXI4-Lite on s_axil_aclk, south edge
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the workload run of the top-level testbench
[[goal]]
figure = "bench_samples_per_kclk"  # FIGURE samples_per_kclk: input samples accepted per 1,000 clocks, sustained
min = 8000

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles: worst over every pixel, clocks from its window's last sample in to its beat out
max = 24

# SRAM power estimates from the specification
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 0.9
fakeregfile_128x64 = 1.0

# Outline fixed at RTL freeze by the 62% starting utilization of the spine:
# the frozen top's synthesized cells (3,242 um2) and its 17 SRAMs (8,708 um2)
# need a spine of at most 19,274 um2; with tiles of 7,426 um2, a 2:1 die and
# channels of about 5 um, the die comes to at most 86,900 um2.
[[goal]]
figure = "die_area_um2"
max = 86900
