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
tiles `dmr_tile`, one per 256-pixel lane. This is release 1.1 of the
block: the layouts of release 1.0 (commit db27851, run R17) with the Vt
recovery of commit b55beaf (run R18). Release 1.1 builds from commit
dd24d43, and the default build of this commit gives the same layouts
before the ECO (R19). Release 1.2, the same design with spare cells in the
base layer of both levels, is in progress and not declared (section
Release 1.2).

![Top-level layout](doc/layout.png)

The picture is the routed top with its eight tiles (run R17; the Vt ECO
moves no cell), scaled by `make picture`; `doc/layout_tile.png` shows the
routed tile. `doc/layout_tile_spares.png` shows the tile built with
`TILE_SPARES=1`, its 16 spare clusters outlined in magenta (R19), drawn by
the same picture rule and scaled to 800 pixels.

## Targets and results

The RTL is frozen at commit 8bdc924. The figures below come from the layouts
that the flow builds from it at commit db27851: the tile of R08, rebuilt
byte for byte in R16, the top of R17, and the Vt ECO of both levels of
commit b55beaf (R18). The top's grid puts a VDD M7 strap over each tile's centre line, where the
sign-off's drop analysis enters each tile's current, and the clock flow
balances each tile to the top's registers (R17). Each level was judged by
whole runs of the sign-off command before and after its ECO, and by the own
checks. Both levels give SIGNOFF PASS before and after their ECO. Figures
of the top rest on the tile's views and the typical-only SRAM views, so
they are estimates. Release 1.1 is declared on these layouts: the release
runs of the post-ECO tile and top give SIGNOFF PASS (R18). Release 1.0's
post-ECO figures stay in `runs/r17_top_grid_and_tile_clocks.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8,000 samples per 1,000 clocks | 8,000 | bench `workload` |
| Latency, every pixel | at most 24 clocks | 23 | bench `workload` |
| Bench runs, bit-exact against the model | all pass | 11 of 11, and 15 of 15 sign-off bench items at the top | R14, R17 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | R07, R17 |
| Core clock, tile after ECO, sign-off | 714 ps at SS and FF, at most 2 ps under the closed tile | setup +11.9 ps, hold +10.0 ps | R18 |
| Core clock, tile before ECO, sign-off | 714 ps at SS and FF | setup +12.3 ps, hold +9.5 ps | R15, R16 |
| Core clock, top before ECO, sign-off | 714 ps at SS and FF | setup +11.1 ps, hold +13.1 ps, both modes | R17 |
| Core clock, top after ECO, sign-off | 714 ps at SS and FF, at most 2 ps under the closed top | setup +10.9 ps, hold +13.1 ps, both modes | R18 |
| Flat timing, top with eight tiles, port paths judged | no negative slack, and after the ECO at most 2 ps under before it | before ECO setup +9.0 ps, hold +9.5 ps; after ECO setup +9.0 ps, hold +10.6 ps | R17, R18 |
| Clock balance, group means | within 25 ps of the top's registers | tiles -9.3 to +0.9 ps at SS and +6.3 to +12.5 ps at FF, SRAMs +8.1 and -0.4 ps, after the ECO | R18 |
| Latest clock pin | at most 600 ps | 533.6 ps at SS | R17 |
| Router markers, DRC, LVS, both levels | none | 0, pass, pass | R16, R17 |
| Static IR drop, tile | 0.75% | passes (R08: 0.58%) | R16 |
| Static IR drop, top | 2.25% | sign-off VDD 1.50% and VSS 1.91% after the ECO, 1.52% and 1.93% before; own check over the supply pins VDD 1.10%, VSS 1.22% | R17, R18 |
| Scan shift, every chain | all chains | 8 of 8 in the tile, 68 of 68 at the top, before and after the ECO | R18 |
| Equivalence with the RTL, own run | equivalent | both levels' routed and post-ECO netlists | R18 |
| Tile cells | about 34,000 | 34,042 synthesized, 36,322 placed | R08 |
| Top own cells | about 30,000 | 18,319 synthesized, 33,313 placed | R17 |
| Die area goals | tile 7,455 um2, top 86,900 um2 | 7,426 um2 and 85,996 um2 (414.72 x 207.36 um) | R17 |
| Starting utilization, tile | 68% | 68.0% | R03 |
| Starting utilization, top spine | 62% | 57.4%, open: the 62% spine failed global routing three times | R13 |
| SLVT share | at most 32% of cells at every stage | at most 11.0% | R17 |
| RVT share after recovery | at least 35% | tile 82.1%, top 93.4% by count (80.2% and 93.0% by area) | R18 |
| TT leakage, Liberty sum | reported before and after | tile 53.56 to 31.46 uW, top 132.18 to 31.62 uW (release 1.0: 30.38 and 28.77 uW) | R18 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for the tile and the top, before and after the ECO | R16, R17, R18 |
| Release 1.1 | release run at each level | SIGNOFF PASS under the release bars for `dmr_tile_eco` and `souris_dmr_eco` | R18 |

## Status

Closed: the RTL of both levels (frozen), the testbench, constraints of both
modes, synthesis, floorplan, grid, scan, placement, clock trees, routing,
fill and GDS of both levels, the Vt-recovery ECO of both levels on their
closed databases, the hand-off views, every sign-off item of both levels
before and after the ECO, and the own checks: scan shift, the four-state
reset check, flat timing with port paths and clock balance before and
after the ECO, the top's static drop over its supply pins (`make ir-top`),
Vt shares and leakage, and the floorplan and scan targets.

Open, in `signoff/pending` with its figure: the top spine's utilization of
57.4% against 62%, an own target that the sign-off command does not
measure, and the spare cells of both levels (R19), which the default build
does not place yet.

## Release 1.2

Release 1.2 adds clusters of spare cells to the base layer of both levels,
so that a later functional change can be made in metal alone. Its state at
this commit, from run R19 (`runs/r19_spare_cells.rst`), is as follows.

- The spare set is designed (specification section 11.2): a cluster of 12
  RVT cells on two rows (two scan flops, two AO22 multiplexers, two
  inverters, AND4, OR4, NAND2, NOR2, BUFx4f and a tie cell), 16 clusters in
  the tile and 56 at the top, every cell within 25 um of a cluster. The
  flow places them with `TILE_SPARES=1` and `TOP_SPARES=1`; the default
  build places none.
- The tile built with its spares closed: 192 spares, 0.46% of its cell
  area, 0.026 uW at TT, chains of 833 and 834 flops. A whole sign-off run
  gave SIGNOFF PASS with setup +21.6 ps and hold +9.0 ps, the own
  equivalence run passed and scan shift passed on 8 of 8 chains. The own
  spare check (`checks/spares.py`) passed on its final layout and failed,
  as it must, with one cluster removed.
- The top did not close. Its clusters cost 22 ps or more of setup at
  global route on the SRAM read paths into the feeders in every placement
  tried, and every routed top built on the views of the tile with spares,
  with or without its own spares, kept router markers along the pin edge
  of bank 2's 256x64 SRAM. The Vt recovery, the post-ECO sign-offs and the
  release runs of release 1.2 were therefore not run.
- The correlation of the closed tile with spares gives recovery guards of
  setup 7.0 ps and hold 10.5 ps in the flow's terms for release 1.2's
  +7.0 ps target. `flow/tile/eco_guard.tcl` keeps release 1.1's guards
  until the default build carries the spares. The flow's wire model was
  not calibrated to the sign-off's: the offsets differ in sign between the
  levels, and the per-level guards take them up.

## Changes since release 1.0

Release 1.0's Vt recovery kept 5 ps of the flow's own slack, and the
sign-off then read the top's setup at +1.0 ps and the tile's at +7.0 ps,
against +11.1 ps and +12.3 ps before it. Release 1.1 keeps release 1.0's
layouts before the ECO byte for byte (`make release-layouts`) and changes
only the recovery (R18), as listed below.

- Each level's guard stands in `flow/<level>/eco_guard.tcl`, set from an
  endpoint-by-endpoint comparison of the flow's timing with the sign-off's
  (`make eco-correlation`). The sign-off's extraction reads less wire
  capacitance, which gives the tile 1.7 ps or more of setup over the flow
  and costs the top up to 5.8 ps of setup and 6.7 ps of hold on its long
  clock branches. The guards are tile setup 9.5 ps and hold 10.0 ps, top
  setup 16.0 ps and hold 18.5 ps, in the flow's terms.
- A swap is also judged at its loads' pins, and a path's neighbours include
  the drivers of its cells' other inputs, since a cell's output slew is the
  worst over its inputs. This closed a 3 ps loss in the flat run.
- The per-corner checks pass an untouched path only where it is no worse
  than before the ECO, and the flat checks keep 8.0 ps of setup and 8.5 ps
  of hold at SS and FF.

The price is leakage: 1.08 uW more per tile and 2.85 uW more at the top, at
TT, than release 1.0.

Weaknesses: the flow's flat session times two cells of the tiles' worst
flat path 10 and 16 ps slower than the tile's own session on the same
netlist and wires, and the cause was not found (R18). The flat checks keep
the recovery off such paths, so the tile's recovery takes three rounds.
The tiles' clock feed is sized on the tree stage's estimate, and routing
moved the tiles' means by up to 10 ps against it (R17). Post-ECO scan
shift and equivalence are run by naming the ECO netlists
(`make scan-shift-top NETLIST=... SCAN_TILE_NETLIST=...`, `make equiv-top
NETLIST=...`); `make signoff` runs them on the routed netlists, and the
sign-off's own equivalence check covers the ECO netlists.

## Building

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-checks, the tests of the project's own checks,
lint, the four-state reset check, the sign-off command on the design, bench,
mutants and coverage of each level, synthesis, the layout of both levels through
detailed routing (the tile to GDS), the comparison of the rebuilt layouts
with release 1.0's hashes, the early sign-off, the floorplan, Vt, slack and
router-marker checks, equivalence of each level's routed netlist with its
RTL, and scan shift through every chain, and ends with a pass and fail
count. `make signoff` builds both levels from a clean checkout to GDS,
applies the Vt ECO to each, and runs the sign-off command before and after
the ECO and every own check, the Vt shares after the ECO (`make vt-eco`)
and the comparison with release 1.0's layouts included, and the spare
checks (`make spares-check spares-eco spares-bad`), which report a level
whose spares are listed as pending as open. `make TILE_SPARES=1
TOP_SPARES=1 ...` builds the levels with their spare clusters, after the
placements are rebuilt (`-W flow/tile/place.tcl -W flow/top/place.tcl`).
After a post-ECO
sign-off run, `make eco-correlation` times both post-ECO levels in the
flow beside it, endpoint by endpoint. `make handoff` collects the post-ECO GDS,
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
