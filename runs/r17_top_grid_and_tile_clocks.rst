.. ===========================================================================
.. r17_top_grid_and_tile_clocks.rst : top grid, clock layers, tile clocks
.. ===========================================================================

==========================================================
R17 Top grid for the drop, clock layers and tile clocks
==========================================================

1. Runs
=======

R16 left the top's drop open as the sign-off command reads it. Grids that
meet that reading were known (R16, grids f and i), and three layouts built
with them had missed setup at global route by 37.5 to 82.5 ps. This record
traces those misses, fixes their causes in the flow, and builds the top
with grid f. The tile and its views are those of R16, unchanged.

The layouts of sections 2 to 5 were built into scratch folders from the
flow of commit dffedb0 with one change at a time, on the synthesized
netlists and tile views of the R16 build. The top takes about four minutes
from floorplan to global route and ten to its GDS, with eight threads. The
layouts of run F (section 3) and of sections 4 to 9 were built by
``make gds-top`` and the ECO stages from commits baf564f to db27851.

2. Why grid i missed
====================

Grid i keeps R13's M7 over the spine and adds M7 over the tiles in the
tile grid. Its layout was built again and gave R16's figures (clock mean
476.1 ps at SS after the tree, setup -82.5 ps at global route after
repair). The placer weighs routing room, which the grid changes, so
placement differs from R13's (26,531 against 26,604 cells placed), though
the floorplan's signal pins are the same.

Two causes were found.

* The tree below the taps came out 62 ps deeper than R13's (mean 476.1
  against 413.8 ps, 848 leaf buffers against 703). The tiles hang on the
  taps, so every tile's registers sat 60 to 65 ps ahead of the top's
  registers at SS.
* At global route the trunk and the upper levels of the trees ran on M2
  and M3. ``clk_tap_1`` took 112 ps at SS with 14 fF of load, against
  51.5 ps on the placement estimate, and a path from ``u_stream_in`` to the
  data gate of bank 7, whose launch register sits under that tap, read
  -223.1 ps before repair. At FF the west branch took 112 ps and the east
  one 91 ps, so the register that the port budgets count from was 77 ps
  ahead of the chip reset's first register at FF and 17 ps behind it at
  SS. Hold repair then put 150 ps (SS) of buffers on the ``rst_n`` path, and
  its setup failed at -37.5 ps in grid f's layout.

Grid i also doubles the M7 straps over the tiles (R13's die M7 and the
tile grid's), and the router's worst spot over the lower tiles went from
138% to 162%. Grid f keeps one set of M7 straps at about R13's density.

3. Layouts with grid f
======================

The layouts below were built with grid f one flow change at a time. The
global route column is setup at SS after repair. The route stage starts
detailed routing only within 36 ps of setup.

.. table:: Top layouts with grid f

   ====  ==============================================  ============  =====================  ===========================
   Run   Flow change                                     Global route  Routed (SS setup,      Flat run, tile balance
                                                                                      hold)
   ====  ==============================================  ============  =====================  ===========================
   A     early tiles get a buffer chain                  -37.5 ps      not routed             --
   B     A, clocks on M4 to M7 in the route stage only   -35.4 ps      +7.2, +19.1 ps         --
   C     A, clocks on M4 to M7 in every stage            -0.5 ps       +10.6, +22.6 ps        setup -6.3 ps, tiles -6.0
                                                                                              to +44.1 ps at SS
   D     C, late tiles to the branch, BUFx4 chains       -11.2 ps      -4.8 ps, 12 markers    --
   E     C, a BUFx8 stage below each tap, every tile     -17.6 ps      +18.3, +20.2 ps        passes, tiles -34.6 to
         fed from the branch by a sized buffer                                                -13.6 ps at SS
   F     E, tile pins read without derates               --            +11.7, +28.0 ps        passes, tiles -9.4 to
                                                                                              +1.1 ps at SS
   ====  ==============================================  ============  =====================  ===========================

Run B's layout was taken to the sign-off command's drop check alone (section
5). Run C met timing but left ``u_tile_2`` and ``u_tile_6`` 44.1 and 40.7
ps late at SS in the flat run, since the trunk's buffers are legalised up
to 12 um from their places where the SRAM row leaves room, which moves the
taps of columns 1 and 2 farther from their branches. Hanging the late tiles
on the branch with a buffer of their own took load off the taps, made the
top's registers earlier, and left every tile 17 to 26 ps late (run D).

Run E gave each tap's tree one more stage, a BUFx8 beside the tap, so that
the top's registers come about 20 ps later, and fed every tile from its
branch through a buffer beside the tap, with a BUFx4 chain where a tile is
still over 20 ps early. The last cell of each chain is sized among ten
buffers, in two rounds, to bring the tile nearest the top's mean at SS. A
BUFx4 stage spread the top's registers from -44 to +44 ps, and a BUFx12f
stage left the tiles up to 13 ps late.

Run E's tiles still came 13.6 to 34.6 ps early in the flat run. The flow
read each tile pin's arrival from ``report_arrival``'s late figure, which
carries the constraints' late derate of 1.05, while the registers' mean has
none. A flat session read both without derates and found ``u_tile_0`` 14.4
ps early where the top's session had put it 4.8 ps late. Run F reads the
pin as the middle of its early and late arrivals (derates 0.95 and 1.05).

4. Flat run of run F
====================

``make flat-timing`` on run F's layout, with the tile of R16, passed all
slack and balance items.

.. table:: Flat run of the top with eight tiles, run F

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   Setup, SS, both modes                 +9.0 ps
   Hold, SS and FF                       +23.8 ps and +9.5 ps
   Tile means from the top's, SS         -9.4 to +1.1 ps
   Tile means from the top's, FF         +6.2 to +12.4 ps
   SRAM clock pins from the top's        +8.1 ps (SS), -0.4 ps (FF)
   Balance items                         40 of 40
   ====================================  ===========================================

5. The sign-off's drop on grid f
================================

``signoff run --only ir`` on run B's layout, with the bumps written again
by ``flow/top/bumps.py`` on the new M9 straps (VDD 50 bumps, VSS 40, three
points each), passed: VDD 1.52% (10.6 mV at ``u_tile_5``) and VSS 1.93%
(13.5 mV at ``u_tile_5``) against 2.25%. R16's script study read 1.51% and
1.86% for this grid on R15's routed top.

6. Slew after routing
=====================

The first whole sign-off run of run F's layout failed two checks, each by a
little, and passed the drop.

* ``electrical``: scan enable slew of 351 ps at ``clockgate$_504/SE`` and
  337 ps at ``scan_en_tree_3_0/A`` at SS, against 320 ps. The first pin
  hangs on a 247 um leaf net driven by a BUFx4, since the tree builder had
  moved the clock gates after the scan enable tree was laid out, and the
  second on the tree's 326 um upper net.
* ``clocks``: 61.0 ps of clock slew at TT on five registers of
  ``u_feed_1``, against 60 ps. A clock gate (ICGx8DC, the largest) drives
  them over 108 um of wire, with a sixth register 36 um away from the
  other five.

A session with the sign-off's own parasitics read the same 61.0 ps, and
the flow's extraction read 56.9 ps at TT and 63.9 ps at SS for that net.
Calling the sizing and buffering repair on every net over its limit touched
2,259 nets and cost 180 ps of setup, since it also sharpens every edge into
the tiles. The route stage now gives a buffer only to the nets whose
register clock pins read over 55 ps or whose scan enable pins read over
250 ps at SS on extracted wires, placed in the middle of their slow pins,
and routes them before its last timing repair. On run F's layout this took
four nets (two clock gate nets, two scan enable nets), and the layout
routed with setup +11.5 ps and hold +28.0 ps at SS, hold +15.2 ps at FF and
no router marker. The flat run read as in section 4, within 0.1 ps.

7. Final layout
===============

The final layout is that of commit db27851, run F with the slew mend of
section 6 in its final form: seven nets took a
buffer, two clock gate nets with a BUFx4 in the middle of their slow
registers and five nets with a BUFx12f halfway from their driver. The
routed top has 33,313 cells, setup +11.6 ps and hold +28.0 ps at SS, hold
+15.1 ps at FF and no router marker. Its flat run passed 8 of 8 slack and
40 of 40 balance items, with tiles from -9.3 to +1.0 ps at SS and from
+6.2 to +12.5 ps at FF, and the latest clock pin at 533.6 ps.

8. Vt ECO
=========

The tile's ECO was run again on the new top, since its flat check reads
the top. It swapped the same 5,415 cells in three rounds, with 118 kept,
and streamed a GDS equal byte for byte to that of R16's recorded run. The
top's ECO took one round with no cell kept. The shares and leakage below
come from ``checks/leakage.py`` on each level's DEF.

.. table:: Vt ECO of R17

   =========================  ==========================  ==========================
   Item                       Tile                        Top
   =========================  ==========================  ==========================
   Swaps                      5,415 (807 SLVT to RVT,     4,644 (2,637 SLVT to RVT,
                              608 SLVT to LVT, 4,000      325 SLVT to LVT, 1,682
                              LVT to RVT)                 LVT to RVT)
   RVT, LVT, SLVT by count    82.8%, 15.5%, 1.7%          94.3%, 4.1%, 1.6%
   RVT, LVT, SLVT by area     80.9%, 17.2%, 1.9%          93.9%, 4.0%, 2.1%
   TT leakage                 53.56 to 30.38 uW           132.18 to 28.77 uW
   =========================  ==========================  ==========================

The top's own checks in the ECO read SS setup +11.6 ps and FF hold +15.1 ps
before it, and TT setup 103.1 to 95.3 ps. The flat run after the ECO
(``make flat-timing-eco``) passed 8 of 8 slack and 40 of 40 balance items,
with SS setup +4.4 ps inside ``u_tile_0`` and FF hold +10.6 ps.

9. Sign-off and own checks
==========================

The whole sign-off runs below were made on the final layouts, each top run
after the tile's whole run on the same GDS (R16's runs, whose tile GDS files
the flow of db27851 rebuilt byte for byte). Both top runs were recorded.

.. table:: Whole sign-off runs of R17

   ==================  ===============================  ==========  =========
   Configuration       Verdict                          Setup (ps)  Hold (ps)
   ==================  ===============================  ==========  =========
   ``souris_dmr``      SIGNOFF PASS, 29 checks          +11.1       +13.1
   ``souris_dmr_eco``  SIGNOFF PASS, 30 checks          +1.0        +13.0
   ==================  ===============================  ==========  =========

The drop reads VDD 1.52% and VSS 1.93% before the ECO, and VDD 1.50%
(10.5 mV) and VSS 1.91% (13.3 mV) after it, both at ``u_tile_5``, against
2.25%. ``drc`` passes on the new grid, and ``levels`` passes against the
tile's runs. The post-ECO setup of +1.0 ps runs from ``u_tile_0/pix_valid``
to an output clock gate's enable. The pending rows of the drop were
removed.

The own checks were run on the same layouts with the results below.

.. table:: Own checks of R17

   ======================================  ===========================================
   Check                                   Result
   ======================================  ===========================================
   ``scan-shift-top``, both netlists       68 of 68 chains, routed and post-ECO
   ``equiv-top``, both netlists            equivalent, exit 0
   ``flat-timing``, before the ECO         8 of 8 slacks, 40 of 40 balance items
   ``flat-timing-eco``                     8 of 8 slacks, 40 of 40 balance items
   ``ir-top``, power before the ECO        VDD 1.10%, VSS 1.22%
   ``vt-check``                            10 of 10
   ``floorplan-check``                     17 of 17, spine utilization listed
   ``slack-check``                         12 of 12
   ======================================  ===========================================

The tile's own checks of R16 stand, since its layouts are unchanged.

10. Release runs
================

``signoff run --release`` was then run on both post-ECO configurations of
these layouts, the tile first. ``dmr_tile_eco`` gave SIGNOFF PASS with 29
checks passed, and ``souris_dmr_eco`` SIGNOFF PASS with 31 checks passed,
``levels`` included. The command does not record a release run, so the
recorded figures are those of the whole runs of section 9 and of R16's
tile runs on the same GDS.

``.ci/run`` was then run on a clean clone of commit 28644b9 with an empty
home folder. All 14 steps passed in 19 minutes, and the clone's final DEF
of the top and GDS of the tile equal those of the build above byte for
byte.
