<!-- ======================================================================= -->
<!-- README.md : Souris-DMR block overview and status                        -->
<!-- ======================================================================= -->

# Souris-DMR

Souris-DMR is the raw-domain moire detector and corrector of a phone ISP. It
takes 12-bit Bayer raw on a 128-bit AXI4-Stream (eight samples per beat),
finds colour moire with an 8x8 Hann-windowed transform at bins near the
Nyquist corners, and corrects each pixel with a directional filter on the
colour difference, blended with the raw pixel by confidence. It runs at
1.40 GHz in ASAP7 and sustains 8 samples per clock. The top `souris_dmr`
holds the line buffers (16 SRAMs), the feeder, a two-port confidence store
and the AXI4-Lite registers in a spine between two rows of four hardened
tiles `dmr_tile`, one per 256-pixel lane.

![Top-level layout](doc/layout.png)

The picture is the routed top with its eight tiles (run R13; the Vt ECO of
R14 moves no cell), scaled by `make picture`; `doc/layout_tile.png` shows the
routed tile.

## Targets and results

The RTL is frozen at commit 8bdc924. The figures below come from the layouts
that the flow builds from it at commit 0909217: the tile of R08 and the top of
R13, whose final DEF files and the tile's GDS a clean clone rebuilt byte
for byte (R16), and the Vt ECO of both levels with
the flat check of R16. Each level was judged by a whole run of the sign-off
command after its ECO (R16) and before it (R15, R16), and by the own checks.
The tile is signed off before and after its ECO. The top is not: its whole
runs fail only the static drop, which the command reads with each tile's
current put at the middle of each of its pins. Grids within the deck's
rules that meet that reading exist, but three layouts built with them
missed timing at global route (R16), so the routed grid of R13 stays and
the own check over the supply pins stands in. Figures of the top rest on
the tile's views and the typical-only SRAM views, so they are estimates.
Release 1.0 is not declared, since the top's drop item is open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8,000 samples per 1,000 clocks | 8,000 | bench `workload` |
| Latency, every pixel | at most 24 clocks | 23 | bench `workload` |
| Bench runs, bit-exact against the model | all pass | 11 of 11, and 15 of 15 sign-off bench items at the top | R14 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | R07, R14 |
| Core clock, tile after ECO, sign-off | 714 ps at SS and FF | setup +7.0 ps, hold +10.0 ps | R16 |
| Core clock, tile before ECO, sign-off | 714 ps at SS and FF | setup +12.3 ps, hold +9.5 ps | R15, R16 |
| Core clock, top before ECO, sign-off | 714 ps at SS and FF | setup +11.2 ps, hold +12.3 ps, both modes | R15, R16 |
| Core clock, top after ECO, sign-off | 714 ps at SS and FF | setup +0.8 ps, hold +12.3 ps, both modes | R16 |
| Flat timing, top with eight tiles, port paths judged | no negative slack | before ECO setup +8.9 ps, hold +9.5 ps; after ECO setup +5.0 ps, hold +10.6 ps | R16 |
| Clock balance, group means | within 25 ps of the top's registers | tiles -15.5 to +18.5 ps, SRAMs -4.0 to +2.8 ps | R13 |
| Latest clock pin | at most 600 ps | 516.6 ps at SS | R13 |
| Router markers, DRC, LVS, both levels | none | 0, pass, pass | R14 |
| Static IR drop, tile | 0.75% | passes (R08: 0.58%) | R14 |
| Static IR drop, top | 2.25% | own check 1.54% VDD, 1.67% VSS; the command reads 3.35% and 3.40% with each tile's current at the middle of its pins, open | R11, R14, R16 |
| Scan shift, every chain | all chains | 8 of 8 in the tile, 68 of 68 at the top, before and after the ECO | R16 |
| Equivalence with the RTL, own run | equivalent | both levels' post-ECO netlists and the top's routed one | R16 |
| Tile cells | about 34,000 | 34,042 synthesized, 36,322 placed | R08 |
| Top own cells | about 30,000 | 18,319 synthesized, 32,697 placed | R13 |
| Die area goals | tile 7,455 um2, top 86,900 um2 | 7,426 um2 and 85,996 um2 (414.72 x 207.36 um) | R14 |
| Starting utilization, tile | 68% | 68.0% | R03 |
| Starting utilization, top spine | 62% | 57.4%, open: the 62% spine failed global routing three times | R13 |
| SLVT share | at most 32% of cells at every stage | at most 11.9% | R13, R14 |
| RVT share after recovery | at least 35% | tile 82.8%, top 93.5% | R16 |
| TT leakage, Liberty sum | reported before and after | tile 53.6 to 30.4 uW, top 117.5 to 30.7 uW | R16 |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS before and after its ECO; top fails the drop only, before and after | R15, R16 |
| Release 1.0 | release run at each level | not declared: the top's drop item is open (R15, on the ECO of R14: the tile's release run passed, the top's failed that item alone) | R15 |

## Status

Closed: the RTL of both levels (frozen), the testbench, constraints of both
modes, synthesis, floorplan, grid, scan, placement, clock trees, routing,
fill and GDS of both levels, the Vt-recovery ECO of both levels on their
closed databases, the hand-off views, and the own checks: scan shift,
the four-state reset check, flat timing with port paths and clock
balance before and after the ECO,
the top's static drop over its supply pins (`make ir-top`), Vt shares and
leakage, and the floorplan and scan targets. The tile gives SIGNOFF
PASS before and after its ECO.

Open, each in `signoff/pending` with its figure: the top's drop as the
sign-off command reads it, with the own check standing in (R16 found grids
that meet the command's reading, whose layouts missed timing three times);
the top spine's utilization of 57.4% against 62%; release 1.0. Listed as a
weakness: the top's M9 straps are 3.2 um wide, above the 2.0 um that the
deck's rule M9.W.5 states, though its check flags only widths above 4 um
(review finding 23).

## Building

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-checks, the tests of the project's own checks,
lint, the four-state reset check, the sign-off command on the design, bench,
mutants and coverage of each level, synthesis, the layout of both levels through
detailed routing (the tile to GDS), the early sign-off, the floorplan, Vt,
slack and router-marker checks, equivalence of each level's routed netlist
with its RTL, and scan shift through every chain, and ends with a pass and
fail count. `make signoff` builds both levels from a clean checkout to GDS,
applies the Vt ECO to each, and runs the sign-off command before and after
the ECO and every own check; `make handoff` collects the post-ECO GDS,
netlist, SPEF and swap list of each level, the tile's LEF, Liberty and
latency per corner, and the SDC of each mode. `make help` lists
every target.

Needed tools: the installed `signoff` command (the project's sign-off, 1.6d),
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in `tools/README.rst`, Verilator, OpenROAD, ImageMagick, and
Python 3 with NumPy, SciPy and pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface datasheet, design review, integration notes |
| `rtl/` | package, tile, top, wrappers, simulation models of the macros and the clock gate |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts by level |
| `tools/` | make includes and the synthesis script of the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `checks/` | own checks: floorplan and scan targets, Vt shares, slack, flat timing, clock balance, scan shift, CI steps |
| `runs/` | run table and run records |
