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

![Top-level placement](doc/layout.png)

The picture is the top after placement (run R04), scaled by `make picture`.

## Targets and results

The figures below come from the runs of the RTL at commit 8bdc924 with the
top floorplan of commit 740dd42 (records R01 to R04 in `runs/`). Nothing has been detail-routed or signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 8,000 samples per 1,000 clocks | 8,000 | bench `workload` |
| Latency, every pixel | at most 24 clocks | 23 | bench `workload` |
| Bench runs, bit-exact against the model | all pass | 10 of 10 | `make bench` |
| Mutants caught (sign-off draw) | 26 of 30 and 14 of 20 | passed at both levels, survivors in R05 | sign-off `mutants` |
| Core clock at placement, tile | 714 ps | met (WNS 0) | R03 |
| Core clock at placement, top | 714 ps, WNS no worse than -36 ps | met (WNS +39 ps), no global-route overflow | R04 |
| Tile cells | about 34,000 | 34,042 synthesized, `N_BINS` 6 | R01, R03 |
| Top own cells | about 30,000 | 18,191 synthesized | R03 |
| Starting utilization, tile | 68% | 68.3% | R03 |
| Starting utilization, top spine | 62% | 56.5%, open | R03 |
| Die | 2:1, channels at most 10 um | 421.2 x 210.6 um, channels 5.1 um | R03 |
| SLVT share | at most 32% of cells | tile 5.1%, top 11.3% at placement | R03, R04 |
| RVT share after recovery | at least 35% | not yet (ECO not run) | |
| Static IR drop | 0.75% tile, 2.25% top | not yet measured | |
| Sign-off | SIGNOFF PASS at every level | not run beyond the early checks | |

## Status

Closed: the specification and reference model, the full RTL of both levels
at size, the self-checking testbench (ten runs, bit-exact, throughput and
latency measured), constraints of both modes, synthesis of both levels, and
the floorplan, power grid, scan (8 chains a tile, 4 at the top) and
placement of both levels at 714 ps, with no global-route overflow.
The early sign-off (constraints, exceptions, taps) passes on both placed
layouts.

Open: the top's spine utilization is 56.5% against 62%, because the top's
own cells came to 18,191 against the estimate of 30,000 and the spine cannot
be lower than its SRAMs (R03, listed in `signoff/pending`). Clock trees, routing, GDS, the full
sign-off, IR drop, the Vt-recovery ECO and the hand-off views are not built
yet. The specification, interface datasheet and review table are in `doc/`.

## Building

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-checks, the tests of the project's own checks,
lint, the four-state reset check, the sign-off command on the design, bench
and mutants of each level, synthesis
and placement of both levels, the early sign-off, and the floorplan, Vt and
placement-slack checks, and ends with a pass and fail count. `make help`
lists every target.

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
| `flow/` | floorplan, power grid, scan and placement scripts by level |
| `tools/` | make includes and the synthesis script of the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `checks/` | own checks: floorplan and scan targets, Vt shares, slack, CI steps |
| `runs/` | run table and run records |
