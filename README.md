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

The picture is the routed top with its eight tiles (run R09), scaled by
`make picture`; `doc/layout_tile.png` shows the routed tile.

## Targets and results

The RTL is frozen at commit 8bdc924. The figures below come from the layouts
that the flow of commit 88b72d8 builds from it: the tile of run R08 and the
top of run R09, each judged by a whole run of the sign-off command and by
the own checks. The tile is signed off; the top is not, and its open items
are listed below and in `signoff/pending`. Top-level figures rest on the tile's timing
views and on the typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8,000 samples per 1,000 clocks | 8,000 | bench `workload` |
| Latency, every pixel | at most 24 clocks | 23 | bench `workload` |
| Bench runs, bit-exact against the model | all pass | 11 of 11 | `make bench` |
| Coverage, lines and branches | at least 90% | 100% and 100% at both levels | R07 |
| Mutants caught (sign-off draw) | 26 of 30 and 14 of 20 | tile 30 and 19, top 29 and 19 | R07 |
| Core clock, tile, sign-off | 714 ps at SS and FF | setup +12.3 ps, hold +9.5 ps | R08 |
| Core clock, top, sign-off | 714 ps at SS and FF | met in both modes at SS, TT and FF | R09 |
| Flat timing, top with eight tiles | no negative slack | setup +9.0 ps, hold +9.5 ps between registers | R09 |
| Clock balance, group means | within 71.4 ps of the top's registers | tiles -10.7 to +65.2 ps, SRAMs -18.4 ps | R09 |
| Latest clock pin | at most 600 ps | 524 ps at SS | R09 |
| Router markers, DRC, LVS, tile | none | 0, 0, passes | R08 |
| Static IR drop, tile | 0.75% | 0.58% (4.1 mV) | R08 |
| Static IR drop, top | 2.25% | open: 2.7% to 4.3% on VDD as read with each tile and SRAM drawn at one node | R09 |
| Scan shift, every chain | all chains | 8 of 8 in the tile, 68 of 68 at the top | R09 |
| Equivalence, routed netlist and RTL | equivalent | both levels | R09 |
| Tile cells | about 34,000 | 34,042 synthesized, 36,322 placed | R08 |
| Top own cells | about 30,000 | 18,191 synthesized, 32,024 placed | R09 |
| Starting utilization, tile | 68% | 68.0% | R03 |
| Starting utilization, top spine | 62% | 56.5%, open | R03 |
| Die | 2:1, channels at most 10 um | 421.2 x 210.6 um, channels 5.1 um | R03 |
| SLVT share | at most 32% of cells at every stage | tile 5.6%, top 10.2% after routing | R08, R09 |
| RVT share after recovery | at least 35% | not yet (ECO not run) | |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top not yet, see the status below | R08, R09 |

## Status

Closed: the specification and reference model, the full RTL of both levels
(frozen), the self-checking testbench, constraints of both modes, synthesis,
floorplan, power grid, scan (8 chains a tile, 4 at the top, lockup latches),
placement, clock trees, routing, fill and GDS of both levels, the tile's
hand-off views, and the own checks: scan shift through every chain at both
levels, the four-state reset check, equivalence of each level's routed
netlist, flat timing and clock balance across the hierarchy, Vt shares at
every stage, and the floorplan and scan targets. The tile is signed off: its
whole run at commit bed196c gives SIGNOFF PASS, with its figures recorded in
`runs/signoff.csv`.

Open: the top's static IR drop as the sign-off command measures it, which
draws each tile and SRAM at one node (listed as a fault of the check's
model; no own stand-in yet); the top's check of its levels, which needs a
passing tile run of the same GDS; one input register's clock skew (36.0 ps
against 35.7 ps) and clock-pin slew (60.5 ps against 60 ps); the slew of the top's scan enable tree (723 ps
against 320 ps at 17 pins) and 28 top ports without a buffer; the spine
utilization of 56.5% against 62%; the Vt-recovery ECO. Each is listed in
`signoff/pending` with its figure.

## Building

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-checks, the tests of the project's own checks,
lint, the four-state reset check, the sign-off command on the design, bench,
mutants and coverage of each level, synthesis, the layout of both levels through
detailed routing (the tile to GDS), the early sign-off, the floorplan, Vt,
slack and router-marker checks, equivalence of each level's routed netlist
with its RTL, and scan shift through every chain, and ends with a pass and
fail count. `make signoff` builds both levels from a clean checkout to GDS
and runs the sign-off command and every own check; `make handoff` collects
GDS, LEF, Liberty, netlist, SPEF and SDC of each level. `make help` lists
every target.

Needed tools: the installed `signoff` command (the project's sign-off, 1.6d),
the synthesis, place-and-route, simulation and equivalence tools named with
their versions in `tools/README.rst`, Verilator, OpenROAD, ImageMagick, and
Python 3 with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME`.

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
