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

This is release 1.3 of the block. Its layouts (run R20) carry the RTL of
commit a7c5a75, in which the stream input drops the beats that follow a core
reset up to the next stripe start, so that a source that goes on with a cut
stripe stays in step. The tile is release 1.0's, byte for byte, and the top
was built again from the new RTL with the grid of commit 14f5f89 and the
clock trim stage of commit 40b8f5a. Both levels then take release 1.1's Vt
recovery. Release 1.1 (commit dd24d43, runs R17 and R18) lacks the repair.
Release 1.2, spare cells in the base layer, was not made (section Spare
cells).

![Top-level layout](doc/layout.png)

The picture is the routed top with its eight tiles (run R20; the Vt ECO
moves no cell), scaled by `make picture`; `doc/layout_tile.png` shows the
routed tile, drawn by the same rule. `doc/layout_tile_spares.png` shows the
tile built with `TILE_SPARES=1`, its 16 spare clusters outlined in magenta
(R19), scaled to 800 pixels.

## Targets and results

The RTL is that of commit a7c5a75, frozen at commit 8bdc924 but for the
stream input's repair. The figures below come from run R20, built at
commit 40b8f5a: the tile as release 1.0 built it, its Vt recovery as
release 1.1's, and the top built again from the new RTL with the grid of
commit 14f5f89 and the clock trim stage of commits de6f8f0 and 40b8f5a,
then its Vt recovery. Each level was judged by whole runs of the sign-off
command before and after its recovery, and by the own checks. Figures of
the top rest on the tile's views and the typical-only SRAM views, so they
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8,000 samples per 1,000 clocks | 8,000 | bench `workload` |
| Latency, every pixel | at most 24 clocks | 23 | bench `workload` |
| Bench runs, bit-exact against the model | all pass | 12 of 12, and the new runs `reset_cut` and `reset_idle` at `N_BINS` 4, 6 and 16 | R20 |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | R07, R20 |
| Core clock, tile before ECO, sign-off | 714 ps at SS and FF | setup +12.3 ps, hold +9.5 ps | R20 |
| Core clock, tile after ECO, sign-off | 714 ps at SS and FF, at most 2 ps under the closed tile | setup +11.9 ps, hold +10.0 ps | R20 |
| Core clock, top before ECO, sign-off | 714 ps at SS and FF | setup +6.9 ps, hold +13.5 ps, both modes | R20 |
| Core clock, top after ECO, sign-off | 714 ps at SS and FF, at most 2 ps under the closed top | setup +6.8 ps, hold +13.5 ps, both modes | R20 |
| Flat timing, top with eight tiles, port paths judged | no negative slack, and after the ECO at most 2 ps under before it | before ECO setup +8.6 ps, hold +9.5 ps; after ECO setup +8.9 ps, hold +10.6 ps | R20 |
| Clock balance, group means | within 25 ps of the top's registers | tiles -18.4 to +6.2 ps at SS and -4.0 to +21.5 ps at FF, SRAMs +24.6 and +9.0 ps, before and after the ECO | R20 |
| Registers on port paths | within 30 ps of the mean | +35.0 ps at SS in the flow, open; the sign-off's 5% of the period (35.7 ps) passes | R20 |
| Latest clock pin | at most 600 ps | 594.1 ps at SS | R20 |
| Router markers, DRC, LVS, both levels | none | 0, pass, pass | R20 |
| Static IR drop, tile | 0.75% | passes (R08: 0.58%) | R20 |
| Static IR drop, top | 2.25% | sign-off VDD 1.50% and VSS 1.91% after the ECO, 1.52% and 1.93% before; own check over the supply pins VDD 0.92%, VSS 1.30% | R20 |
| Scan shift, every chain | all chains | 8 of 8 in the tile, 68 of 68 at the top, before and after the ECO | R20 |
| Equivalence with the RTL, own run | equivalent | both levels' routed and post-ECO netlists | R20 |
| Tile cells | about 34,000 | 34,042 synthesized, 36,322 placed | R08 |
| Top own cells | about 30,000 | 18,353 synthesized, 33,753 placed | R20 |
| Die area goals | tile 7,455 um2, top 86,900 um2 | 7,426 um2 and 85,996 um2 (414.72 x 207.36 um) | R17 |
| Starting utilization, tile | 68% | 68.0% | R03 |
| Starting utilization, top spine | 62% | 57.4%, open: the 62% spine failed global routing three times | R13 |
| SLVT share | at most 32% of cells at every stage | at most 9.7% | R20 |
| RVT share after recovery | at least 35% | tile 82.1%, top 92.3% by count | R20 |
| TT leakage, Liberty sum | reported before and after | tile 53.56 to 31.46 uW, top 112.37 to 36.74 uW | R20 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for the tile and the top, before and after the ECO | R20 |
| Release 1.3 | release run at each level | SIGNOFF PASS under the release bars for `dmr_tile_eco` and `souris_dmr_eco` | R20 |

## Status

Closed: the RTL of both levels with the stream input's repair, the
testbench, constraints of both modes, synthesis, floorplan, grid, scan,
placement, clock trees, routing, the top's clock trim, fill and GDS of both
levels, the Vt-recovery ECO of both levels on their closed databases, the
hand-off views, every sign-off item of both levels before and after the ECO,
and the own checks: scan shift, the four-state reset check, flat timing with
port paths and clock balance before and after the ECO, the top's static drop
over its supply pins (`make ir-top`), Vt shares and leakage, and the
floorplan and scan targets.

Open, in `signoff/pending` with its figure: the top spine's utilization of
57.4% against 62%, the top's registers on port paths at +35.0 ps from the
mean against the 30 ps of the specification's clock targets (both own
targets that the sign-off command does not measure), and the spare cells
of both levels (R19), which the default build does not place. Release 1.3
is declared on these layouts: the release runs of the post-ECO tile and
top give SIGNOFF PASS (R20).

## Changes since release 1.1

Run R20 (`runs/r20_stream_resync.rst`) holds the fault, its tests and the
runs below.

- The stream input drops every beat after `rst_n` up to the first with
  `tuser[0]`, without credit, output or `FRAME_ERR`. Before, a core reset
  in mid-stripe with the source going on left every later stripe open for
  good. The testbench runs `reset_cut` and `reset_idle` (together
  `reset_source`) fail on the old stream input and pass on the new one at
  `N_BINS` 4, 6 and 16 (`make bench-bins`).
- The top's die-grid M5 straps stop at each SRAM's halo beside its pin
  edge. The top from the new RTL with release 1.1's grid left 28 router
  markers at bank 2's 256x64 pin edge, where such a strap stood 0.3 um from
  the pins; cut back on all four sides, the straps left a row under bank 2
  unfed and VSS dropped 2.76%.
- A trim stage (`flow/top/trim.tcl`, `make trim-top`) measures the top's
  clocks on extracted wires after routing. It sizes each tile's last feed
  cell for SS and FF together, and gives the buffers above late port
  registers their SLVT flavour. Before it the sign-off's port skew read
  43.1 ps against 35.7 ps and the flat check put `u_tile_5` at +26.4 ps at
  FF.
- The Vt recovery's per-corner check allows a port path that no swap
  touches the move of the SDC's reference pin, the register nearest the
  mean arrival, which a swapped flop can replace.

The tile is release 1.0's byte for byte, and its recovery gives release
1.1's figures. The top's leakage after recovery is 36.74 uW at TT, 5.12 uW
more than release 1.1's, from 3,749 swaps against 4,419 on a layout whose
setup in the flow is +2.4 ps against release 1.1's +11.7 ps.

## Spare cells

Spare clusters in the base layer of both levels, meant for release 1.2,
were designed and tried in run R19 (`runs/r19_spare_cells.rst`, and
specification section 11.2), and are not in the default build. The tile
built with its spares (`TILE_SPARES=1`) closed with SIGNOFF PASS. The top
did not: its clusters cost 22 ps or more of setup at global route on the
SRAM read paths into the feeders, and every routed top on the views of the
tile with spares kept router markers at bank 2's pin edge, with release
1.1's grid. Release 1.2 was not made.

## Weaknesses

- The flow's flat session times two cells of the tiles' worst flat path 10
  and 16 ps slower than the tile's own session on the same netlist and
  wires, and the cause was not found (R18).
- The tree stage balances the top on estimated wires, and routing moved
  the tiles' means by up to 20 ps and the late port registers by 26 ps
  against it (R20). The trim stage mends this after routing, but the
  latest port register, behind a clock gate, is left at +35.0 ps.
- The top's FF hold is 15.1 ps in the flow before the ECO, under the
  recovery's check margin of 17.5 ps on 446 paths, so the recovery may
  not make any of them worse.
- Post-ECO scan shift and equivalence are run by naming the ECO netlists
  (`make scan-shift-top NETLIST=... SCAN_TILE_NETLIST=...`, `make
  equiv-top NETLIST=...`); `make signoff` runs them on the routed
  netlists, and the sign-off's own equivalence check covers the ECO
  netlists.

## Building

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-checks, the tests of the project's own checks,
lint, the four-state reset check, the sign-off command on the design, bench,
mutants and coverage of each level, synthesis, the layout of both levels through
detailed routing (the tile to GDS), the comparison of the rebuilt layouts
with run R20's hashes, the early sign-off, the floorplan, Vt, slack and
router-marker checks, equivalence of each level's routed netlist with its
RTL, and scan shift through every chain, and ends with a pass and fail
count. `make signoff` builds both levels from a clean checkout to GDS,
applies the Vt ECO to each, and runs the sign-off command before and after
the ECO and every own check, the Vt shares after the ECO (`make vt-eco`)
and the comparison with run R20's layouts included, and the spare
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
