.. ===========================================================================
.. r16_flat_eco_and_grid.rst : flat ECO check, drop model, grid attempts
.. ===========================================================================

=====================================================================
R16 Flat check in the Vt ECO, the sign-off's drop model and the grid
=====================================================================

1. Runs
=======

This record holds three pieces of work on the layouts of R13 and R14,
rebuilt into an empty build folder from commit e488419.

* The Vt ECO of each level now judges its swaps in a flat session of the
  top with its eight tiles as well as in its own sessions (sections 2 and
  3).
* The sign-off's drop check was run again, and grids were read by its own
  script on the routed top (sections 4 and 5).
* Three layouts of the top with grids that meet that script were taken to
  global route (section 6).

Whole sign-off runs and the own checks on the layouts that stand are in
section 7, and two faults of the build in section 8. The rebuild with the
flow of commit e488419 gave the cell counts and slacks of R13 and R14 and
the top's ECO of R14 again (4,288 swaps, 117.49 to 30.63 uW), and the flat
run after that ECO read -18.8 ps as in R15.

2. Flat sessions and the port budgets
=====================================

The constraints take their port budgets from the register nearest the mean
clock arrival, found when the constraints are read. The flat sessions read
the constraints before the wires, so that register was found on unloaded
wires. On the rebuilt top with the tile's ECO netlist, the budget of
``s_axis_tlast`` counted from a register of ``u_feed_2`` at 479.3 ps, where
the same session with the tile's routed netlist had taken one of
``u_tile_3`` at 446.6 ps. The mean of the top's registers is 459.8 ps. Port
paths into ``u_stream_in`` then read -10.6 ps in one session and +22.0 ps
in the other.

``checks/flat_timing.tcl`` and the new ECO flat check now read the wires
first. The flat run before the ECO passes as before (40 of 40, SS setup
+8.9 ps, FF hold +9.5 ps), and its port paths at FF read +146.4 ps in place
of +137.3 ps.

3. Flat check in the Vt ECO
===========================

R15 left the post-ECO flat run 18.8 ps short at SS inside ``u_tile_4`` and
``u_tile_6``. On the same path the tile's own session and the flat session
differ in the data cells and in the setup time at the capture register
(22.8 against 16.2 ps, from a slower edge at D), by 29 ps in all. Why the
two sessions time these cells differently was not traced.

Each ECO round now ends with a flat session of the top with its tiles at
SS, one per mode (``flow/common/eco_flat_check.tcl``). The tile's takes the
routed top and the tile's ECO netlist, and the top's takes both post-ECO
netlists. A flat path under 3 ps that holds a swap of the level names every
cell of that level on or beside it, and the next round keeps all of them at
their old masters.

The first form of the check named only the swapped cells on such paths.
The tile's stage then failed after three rounds: each round sent back 10 to
13 cells, and the next swapped their neighbours on the same paths instead
(-18.8, then -15.3 ps). Naming every cell of the path closed it in three
rounds, with 118 cells kept.

The top's stage closed in two rounds, with 45 cells kept. The shares and
leakage below come from ``checks/leakage.py`` on each level's DEF (fill
and taps left out, the tile's own cells only at the top), and the flat
figure from ``make flat-timing-eco``.

.. table:: Vt ECO with the flat check

   =========================  ==========================  ==========================
   Item                       Tile                        Top
   =========================  ==========================  ==========================
   Swaps                      5,415 (807 SLVT to RVT,     4,276 (2,070 SLVT to RVT,
                              608 SLVT to LVT, 4,000      330 SLVT to LVT, 1,876
                              LVT to RVT)                 LVT to RVT)
   RVT, LVT, SLVT by count    82.8%, 15.5%, 1.7%          93.5%, 4.6%, 1.9%
   RVT, LVT, SLVT by area     80.9%, 17.2%, 1.9%          93.5%, 4.3%, 2.2%
   TT leakage                 53.56 to 30.38 uW           117.49 to 30.67 uW
   Cells kept by the checks   118                         45
   =========================  ==========================  ==========================

R14's stage had swapped 5,386 tile cells and 4,288 top cells. The stage's
own one-corner checks of the top read as in R14 (SS setup +8.6 ps before
and +5.0 ps after, FF hold +15.0 ps). The flat run after the ECO now passes
every slack and balance item (8 of 8 and 40 of 40), with SS setup +5.0 ps
inside ``u_tile_6`` and FF hold +10.6 ps.

4. The sign-off's drop check again
==================================

``signoff run --only ir`` was run on the rebuilt top twice. The first run
came before any whole run of the tile in this build folder, and the command
then gave every tile 0 W: the drop passed on ``VDD`` and read 2.34% on
``VSS`` at the two-port macro. After the tile's whole run (SIGNOFF PASS,
section 7) it gave each tile 35.0 mW and read VDD 3.39% (23.7 mV at
``u_tile_6``) and VSS 3.43% (24.0 mV at ``u_tile_5``), as in R15 within
0.04 points.

The command puts each tile's current on each of its seven M6 pins of a net
at the pin's middle, on the tile's centre line. The current files show
3.2 to 3.4 mA leaving that point on each pin in each direction.

5. Grids under the sign-off's own script
========================================

Each grid below was built on the routed top of R15 in OpenROAD: the
supply wires and pins were taken off, the grid script was run with the
change, bumps were placed on the new M9 straps as ``flow/top/bumps.py``
places them, and the sign-off's own drop script of section 4 was run with
its resistances and loads. Every cell of the routed top carries its power.
The grid of R13 read as the command does, 3.39% and 3.43%.

A study on grid b below set one layer's resistance near zero at a time. The
worst ``VSS`` drop fell from 2.85% to 1.22% with M6, 1.71% with M8, V8 and
M9, 2.09% with M7 and 2.53% with V6, and moved little with V7, M5 or V5.
The first M6 is the stretch of each tile pin from its middle to the nearest
V6 array.

.. table:: Worst drop by grid under the sign-off's script (% of 0.7 V)

   =====  ========================================================  =====  =====
   Grid   Change from the grid of R13                               VDD    VSS
   =====  ========================================================  =====  =====
   R13    none                                                      3.39   3.43
   a      M7 at a tenth of the tile column pitch (10.27 um), a      3.02   3.28
          VDD strap over each tile's centre line
   b      as a at a ninth (11.42 um)                                2.61   2.85
   c      V6 cuts at 0.08 um both ways                              3.20   3.24
   d      b and c                                                   2.38   2.63
   e      d, M8 at 5.4 um per net                                   1.48   1.90
   f      e, M9 of 2.0 um at 10.8 um per net                        1.51   1.86
   g      c, M8 at 5.4 um and M9 as in f, M7 of R13                 2.47   2.55
   h      c, M8 at 5.4 um, M7 and M9 of R13                         2.41   2.50
   i      f with R13's M7 over the spine, the M7 of b only over     1.50   1.92
          the tiles (in the tile grid)
   =====  ========================================================  =====  =====

Grids e, f and i meet 2.25% under the command's own script, f and i with
M9 at the deck's stated width of 2.0 um. M8 at 5.4 um per net keeps the
deck's 1.0 um spacing for wide M8 (1.1 um), and V6 cuts at 0.08 um keep its
45 nm cut spacing (48 nm). M8 and M9 carry no signal. Without the M7 that
puts a VDD strap over each tile's centre line (g, h) no grid meets the
limit. In i the worst ``VSS`` point is the two-port macro at the east edge
(13.4 mV), no longer a tile.

6. Whole-flow attempts with the new grids
=========================================

Three layouts were built with grids that meet the limit in section 5.
Each stopped at the route stage's gate, which starts detailed routing only
within 36 ps (5% of the period) of setup at global route.

.. table:: Top layouts with the new grids

   =======  ===============================  ==============  ==========================================
   Attempt  Grid                             SS clock mean   Global route after repair
                                             after the tree
   =======  ===============================  ==============  ==========================================
   R13      R13                              413.8 ps        routed (R13)
   1        f                                422.7 ps        setup -37.5 ps, hold -40.0 ps (SS) and
                                                             -26.3 ps (FF)
   2        f, reset registers fenced at     480.2 ps        setup -54.5 ps (TNS -682 ps), hold
            the channel of ``rst_n``                         -15.8 ps and -19.0 ps
   3        i                                476.1 ps        setup -82.5 ps (TNS -1,616 ps), hold
                                                             -20.7 ps and -23.0 ps
   =======  ===============================  ==============  ==========================================

In attempt 1 the worst path ran from ``rst_n`` to
``u_reset.reset_early_n``, which placement had put 31 um west of the
channel that brings the pin from the south edge. Its wire took a repeater
(165 ps edge) and five hold buffers. Attempt 2 fenced both reset registers
at the mouth of that channel, and the placement and tree came out
differently. The worst paths then ran from the bank 0 SRAM, whose clock pin
arrived at 690 ps, to ``u_feed_2`` registers at 507 ps. Attempt 3 kept the
spine's M7 of R13 and changed M7 only over the tiles. Its placement and
tree differed from R13's too, with the tree 62 ps later at SS and the worst
paths again from SRAMs to the feeders. Why a grid change over the tiles
moves the tree by 60 ps was not traced.

These are three well-founded attempts that missed, so the grid of R13
stays, with its routed layouts. The ``ir`` item stays open in
``signoff/pending``. Its row now says that grids within the deck's rules
meet the command's model (f and i), and that layouts with them missed
timing three times.

7. Sign-off and own checks
==========================

The whole sign-off runs below were made on the layouts that stand, each
level's after the tile's whole run on the same GDS. The stream now writes
no time stamps (section 8), so every GDS was streamed again first, with
equal DEF files. The runs after the ECO were recorded first, then those
before it.

.. table:: Whole sign-off runs

   ==================  ===============================  ==========  =========
   Configuration       Verdict                          Setup (ps)  Hold (ps)
   ==================  ===============================  ==========  =========
   ``dmr_tile_eco``    SIGNOFF PASS, 28 checks          +7.0        +10.0
   ``souris_dmr_eco``  29 pass, ``ir`` open             +0.8        +12.3
   ``dmr_tile``        SIGNOFF PASS, 27 checks          +12.3       +9.5
   ``souris_dmr``      28 pass, ``ir`` open             +11.2       +12.3
   ==================  ===============================  ==========  =========

Both top runs pass ``levels`` against the tile's run of the same GDS. The
top's ``ir`` reads VDD 3.39% and VSS 3.43% before the ECO, and after the ECO
VDD 3.35% (23.5 mV at ``u_tile_6``)
and VSS 3.40% (23.8 mV at ``u_tile_5``). The own drop check on the same
power files reads VDD 1.54% and VSS 1.67%.

The own checks were run on the same layouts with the results below.

.. table:: Own checks

   ======================================  ===========================================
   Check                                   Result
   ======================================  ===========================================
   ``scan-shift-tile``, both netlists      8 of 8 chains, routed and post-ECO
   ``scan-shift-top``, both netlists       68 of 68 chains, routed and post-ECO
   ``equiv-tile``, post-ECO                equivalent, exit 0
   ``equiv-top``, both netlists            equivalent, exit 0
   ``flat-timing``, before the ECO         8 of 8 slacks, 40 of 40 balance items
   ``flat-timing-eco``                     8 of 8 slacks, 40 of 40 balance items
   ``ir-top``, post-ECO power              VDD 1.54%, VSS 1.67%
   ``vt-check``                            10 of 10
   ``floorplan-check``                     17 of 17
   ``slack-check``                         12 of 12
   ``xreset``                              passes
   ======================================  ===========================================

8. Build fixes
==============

Two faults of the build came up in this work.

* The stream wrote time stamps into every GDS. The top's sign-off finds the
  tile's run by the hash of the tile's GDS, so a tile streamed again from
  the same DEF left the top's run without the tile's power (every tile at
  0 W, the drop then read 2.34% on ``VSS`` at the two-port macro) and
  would have failed ``levels``. The stream now writes none, and two streams
  of the tile's DEF gave the same file.
* The tile's floorplan took the top's synthesized netlist only if it
  existed when make started. A clean build synthesized the top later, so
  the next make call laid the tile out again, and every stage after it. The
  tile's floorplan now waits for the top's synthesis.

A clean clone of commit 11659d1 then ran synthesis, ``make gds-tile
views-tile final-top`` and the floorplan, Vt and slack checks into an empty
build folder in 20 minutes. The tile was laid out once, the checks passed,
and the final DEF files of both levels and the tile's GDS equal those of
the build above byte for byte.

``.ci/run`` was then run on a clean clone of commit f8dde07 with an empty
home folder. All 14 steps passed in 25 minutes.
