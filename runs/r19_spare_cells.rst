.. ===========================================================================
.. r19_spare_cells.rst : spare cell clusters in both levels
.. ===========================================================================

======================================
R19 Spare cell clusters in both levels
======================================

1. Runs
=======

Release 1.1 carried no spare cell. This record builds both levels again
from the frozen RTL of commit 8bdc924 with spare clusters in their base
layer (``flow/common/spares.tcl``, specification section 11.2), closes the
tile and signs it off, and tries to close the top. The outlines, the
floorplans, the constraints and the grids are those of release 1.1. The
layout runs of section 5 were made one stage at a time in build folders of
their own, with eight threads as ``make`` uses, from the flow as each row
states; the tile of section 3 is what the committed flow builds with
``TILE_SPARES=1``.

2. Spare cells
==============

Each cluster holds two scan flops, two AO22 multiplexers, two inverters, a
4-input AND and OR, a NAND2, a NOR2, a BUFx4f and a tie cell, all RVT, on
two rows. The flow places them only with ``TILE_SPARES=1`` and
``TOP_SPARES=1``. The tile's figures, from ``make spares-check`` on its
final layout built with ``TILE_SPARES=1``, are listed below. The top's
placed layouts with spares held 56 clusters, 672 cells and 92.26 um2 (50 on
a grid of 23.0 x 16.7 um and 6 for its gaps); no top with spares reached a
final layout, so ``spares.py`` was not run on one.

.. table:: Spare clusters of the final layouts

   ======  ========  =====  ==========  ==================  ==================
   Level   Clusters  Cells  Area (um2)  Share of the cells  Farthest cell from
                                        (area)              a cluster (um)
   ======  ========  =====  ==========  ==================  ==================
   Tile    16        192    26.36       0.46%               21.65
   ======  ========  =====  ==========  ==================  ==================

At TT the tile's 192 spares leak 0.026 uW by the kit's Liberty sums
(``checks/leakage.py`` tables), 0.05% of the closed tile's 55.03 uW, and
they are 0.52% of its 36,604 logic cells. The closed tile's Vt shares are
RVT 69.8%, LVT 24.4% and SLVT 5.8% by count (70.8%, 24.3% and 4.9% by
area). Its recovery was not run (section 8).

In the tile every other check of ``spares.py`` passed: each of the 16
clusters holds the full mix, 400 spare inputs are on their own cluster's
tie cell, 144 gate outputs are open, the 32 flops are in the scan chains,
on the clock tree at most 5 cells from ``clk`` and on the scan enable tree,
and the 192 spares stand in the same place, cell and orientation, FIXED,
in ``placed.def``, in the spare lists of the placement, tree, route and
final stages and in ``final.def``. ``make spares-bad`` removed the cluster
whose loss leaves a cell farthest out, and the check then failed on
coverage, as it must.

3. Tile
=======

The tile was built with its spares inserted before global placement. Its
chains hold 833 and 834 flops, 6,670 in all, 32 of them spares. The
results are listed below.

.. table:: Tile with spares, closed layout

   ==================================  ==============================  =====
   Item                                Result                          Run
   ==================================  ==============================  =====
   Flow, final database                setup +15.7 ps SS, hold +8.7    flow
                                       ps FF
   Whole sign-off run, recorded        SIGNOFF PASS, 27 passed, setup  R19
                                       +21.6 ps, hold +9.0 ps, power
                                       35.08 mW, cells 5,783.3 um2
   Equivalence with the RTL, own run   equivalent, 57 s                R19
   Scan shift, routed netlist          8 of 8 chains                   R19
   ==================================  ==============================  =====

The sign-off's ``rtl`` check compares with ``scan_en`` at 0 and leaves the
scan outputs out, and rests 763 of 20,042 compare points on 20,000 random
cycles rather than a proof, as its notes say.

``make eco-correlation CORRELATE_LEVELS=dmr_tile CORRELATE_RUN=
CORRELATE_DB=layout/final.odb CORRELATE_SPEF=layout/final.spef`` timed the
closed tile in the flow beside this sign-off run, endpoint by endpoint. The
sign-off less the ECO session read as listed below.

.. table:: Sign-off slack less the ECO session's, closed tile with spares

   ============  ==========  =========  ======  ================  ======  =======
   Level         Check       Endpoints  Lowest  First percentile  Median  Highest
   ============  ==========  =========  ======  ================  ======  =======
   ``dmr_tile``  setup, SS   203        +1.5    +2.3              +5.5    +13.1
   ``dmr_tile``  hold, FF    8,725      -2.8    -1.6              -0.4    +20.2
   ============  ==========  =========  ======  ================  ======  =======

For release 1.2's target of +7.0 ps at sign-off this table gives the tile
guards of setup 7.0 ps in the flow's terms, 1.5 ps above what the lowest
offset asks, and hold 10.5 ps, the target plus 2.8 ps and 0.7 ps in hand,
with the checks' margins 1 ps below them. They are not yet in
``flow/tile/eco_guard.tcl``, which keeps release 1.1's guards, since the
default build still gives release 1.1's tile and its recovery must
reproduce release 1.1.

4. Wire model
=============

R18 found the flow's extraction reading a median 11% more wire capacitance
and 2% less resistance per net than the sign-off's. The flow's wire model
was not calibrated to the sign-off's for this closure. A single scale on
capacitance would shift every net alike, while the offsets of R18 and of
section 3 differ by endpoint and by sign: the tile's data paths gain setup
at sign-off while the top's long clock branches lose it. The guards,
measured for each level on the layouts that the recovery starts from,
take up the offset where it counts. The correlation of section 3 is
therefore unchanged by this decision.

5. Top
======

The top was built on the views of the tile with spares. Its spare clusters
were placed in the ways listed below, each from what the one before showed.
The global route column is setup at SS after repair, where the route stage
goes on to detailed routing only within 36 ps. Attempts 1 to 4 were made
in the build whose folder was lost with the machine before this record was
written, so their figures are those noted at the time.

.. table:: Top layouts with spare clusters

   =======  ============================================  ============  ===================================
   Attempt  Spare placement and clocking                  Global route  Result
   =======  ============================================  ============  ===================================
   1        fixed before global placement, flops as       --            tree 400 to 469 ps, registers
            sinks of the tree builder                                   68 ps apart (41 ps without)
   2        as 1, flops hung after the tree on the        --            registers -102.7 ps at the tree
            nearest leaf, clock-gate leaves included                    stage, spares on early gate leaves
   3        as 2, flop leaves only                        overflow      global route overflow at the
                                                                        mouths of bank 2's slice
   4        as 3, channel mouths kept clear               -44.2 ps      not routed
   5        after global placement, cells moved aside     -23.9 ps      routed -17.5 ps setup SS, -12.3 ps
            by legalisation                                             hold FF, 36 router markers
   5a       as 5, spares freed around slew buffers        -23.9 ps      routed -16.0 ps setup, -26.1 ps
                                                                        hold SS, 43 router markers
   6        as 5a, each cluster's flops on a twin of the  -24.2 ps      hold at SS +2.8 ps at global
            nearest register leaf buffer                                route; detailed routing stopped
                                                                        unconverged (markers 15 to 370)
   7        as 6, fences open to spares and SRAM pin      -67.1 ps      not routed
            edges kept clear by 3.5 um, so slice
            clusters stand in the slice's middle
   --       no spares at the top, same tile views         -1.9 ps       routed -117.0 ps setup SS, 37
                                                                        router markers
   =======  ============================================  ============  ===================================

The paths behind these figures were read at each step.

* Attempts 5 to 7 miss on the read paths of bank 0's and bank 1's 256x64
  SRAMs into ``u_feed_1`` and ``u_feed_3``. Clusters placed after global
  placement push the cells of those paths aside at legalisation, and
  clusters in the slices' middles split the bank fences, which cost more.
* In attempt 5a, ``spare_05_dff0`` in bank 2's slice was clocked 160 ps
  after the mean through 29.5 um of leaf wire, and its scan input missed
  hold by 26.1 ps at SS. No repair may insert a buffer at the pin of a
  spare, since spares carry dont_touch (RSZ-3006 and RSZ-3017 on three
  clock leaves and three scan nets in attempt 5). Attempt 6 hung each
  cluster's flops on a twin of a leaf buffer, as the SRAMs are, which
  cleared the hold miss at global route.
* Every routed layout, with spares or without, kept its router markers on
  M6 along the east edge of bank 2's 256x64 SRAM (x 129 to 130 um) and at
  the south mouth of bank 2's slice, where the detailed router reported
  more nets than tracks. The top without spares of its own, built on the
  same tile views, left 37 such markers and read -117.0 ps of setup after
  routing, against -1.9 ps at global route.
* Two route-stage changes were tried on the top without spares at global
  route only: a capacity adjustment of 0.10 on M2 to M7 read -83.7 ps, and
  one of 0.3 on M5 to M7 over bank 2's slice read -56.5 ps. Neither was
  routed. The placement of this top with soft blockages over the strip
  rows at every slice's mouth, 4 um deep, read -58.4 ps at global route and
  was not routed either. At placement, the strip under bank 2's slice held
  327 cells and 43.6 um2 in 16 x 4 um, against 207 cells and 32.1 um2 in
  release 1.1's top. A scripted cleanup of the markers of attempt 5 (wires of the 63
  nets in markers removed and routed again) rose to 144 markers and was
  stopped.

The same routed top was built again from the same placement with six
threads in place of eight, and gave the same figures, setup -117.0 ps and
37 markers, so the result follows from the placement and not from the
router's threads.

Release 1.1's top routed without a marker on the views of the tile without
spares (R17). The same routing problem now appears with views that differ
only in the tile's spare cells, so the top's margin at bank 2's slice is
small, and that margin, rather than the spares themselves, limits the top.

The default build, without spares at either level, was run again with this
commit's flow; its results are in section 6.
6. Default build
================

``make BUILD=... gds-tile views-tile gds-top`` was run with this commit's
flow and no spares, from synthesis, in a build folder of its own, with
eight threads. The final DEF and GDS of both levels equal release 1.0's
(``make release-layouts``, 4 of 4). The top routed with setup +11.6 ps and
hold +28.0 ps at SS and no router marker, as in R17. The tile's and top's
spare hooks (lists, dont_touch, the twin step and the freed buffers of the
route stage) change nothing without spares, and release 1.1's recovery
guards stand, so the default build is release 1.1.

``.ci/run`` was then run on a clean clone of commit 4b73c81 with an empty
home folder. All 15 steps passed in about 45 minutes, ``release-layouts``
among them: the clone's ``final.def`` of both levels and ``final.gds`` of
the tile equal release 1.0's. The commits after it change documents,
``signoff/pending`` and the tools' README only.

7. Rebuild from a clean checkout
================================

``make signoff`` was run on a clean clone of commit c1e9eef, without the
sign-off's lock folder beside it, and stopped at ``handoff``, which wrote
the tile's spare list unconditionally. It was run on again in the same
clone after commit ec0e9b4 guarded that list, and went on from the
hand-off. Its results when this record was written are these.

* The ECO of both levels gave release 1.1's figures: the tile 5,154 swaps,
  RVT 82.1%, TT leakage 53.56 to 31.46 uW, the top 4,419 swaps, RVT 93.4%,
  132.18 to 31.62 uW, every per-corner and flat check passed.
* ``spares_dmr_tile`` and ``spares_souris_dmr`` were reported open, and
  ``make handoff`` wrote no spare list.
* The whole sign-off run of ``dmr_tile`` gave SIGNOFF PASS with 27 checks
  passed, setup +12.3 ps and hold +9.5 ps, release 1.1's figures.
* The runs of ``souris_dmr``, ``dmr_tile_eco`` and ``souris_dmr_eco`` and
  the own checks after them were still running, and are not reported
  here.

8. Not done
===========

Release 1.2 is not declared. Its layouts with spares at both levels did
not close, so the recovery, the post-ECO sign-offs, the flat runs after the
ECO, the release runs, the hand-off spare lists and the picture with spares
at the top were not run. ``signoff/pending`` lists the spares of both
levels with the figures above. The flat-session slowdown of R18 on
``_38809_`` and ``_38811_`` was not looked at again and stays a listed
weakness.
