.. ===========================================================================
.. r15_rebuild_and_drop_model.rst : clean rebuild, drop model, whole runs
.. ===========================================================================

=============================================================
R15 Clean rebuild, the sign-off's drop model and whole runs
=============================================================

1. Runs
=======

This record holds four pieces of work on the layouts of R13 and R14.

* A rebuild of both levels from a clean clone of commit baebd22 into an
  empty build folder, by ``make gds-tile views-tile gds-top eco-tile
  eco-top handoff`` (section 2).
* Eleven grid variants of the top, each judged by the sign-off's own drop
  script on the top's floorplan database, and two of them taken through
  the whole top flow (sections 3 and 4).
* A reading of the kit's DRC deck on the width of M9 (section 5).
* Whole sign-off runs of ``dmr_tile`` and ``souris_dmr`` before the ECO,
  and the release runs (section 6).

2. Clean rebuild
================

The rebuild started from an empty build folder and ended with exit 0
after 39 minutes. Its outputs were compared byte for byte with the build of
R13 and R14. The files listed below are equal.

.. table:: Rebuild against the build of R13 and R14

   ===================================  =========
   File                                 Equal
   ===================================  =========
   Tile ``final.def`` and ``final.v``   yes
   Tile SS view ``dmr_tile_slow.lib``   yes
   Tile post-ECO ``eco.def``            yes
   Top ``final.def`` and ``final.v``    yes
   Top post-ECO ``eco.def``, ``eco.v``  yes
   ===================================  =========

The ECO log of the rebuild gives the top's 4,288 swaps, 93.5% RVT and a
TT leakage of 117.49 uW before and 30.63 uW after, as R14 does. The tile's
stages moved to one setup file (``flow/tile/setup.tcl``) in that commit,
and the equal files show that no command changed.

3. The sign-off's drop model
============================

The sign-off's ``ir`` check reads each tile's current at its M6 supply
pins, but enters it at one node on each pin, at the tile's centre line. On
the post-ECO top of R14 the current of ``u_tile_6`` leaves its seven
``VDD`` pins through 63 V6 arrays, and the two arrays beside the centre
line carry 1.5 to 2.3 mA each against 0.2 to 0.4 mA for the rest. The
current then runs 2.2 um and 8.6 um along each 0.288 um pin before it
meets M7. The own check (``make ir-top``, R11) spreads it along the pins
instead.

The variants below were each built by the top's floorplan stage with one
change to ``flow/top/pdn.tcl`` and read by the sign-off's own drop script
(the script and resistances of its run, its sources and its loads) on the
floorplan database. The tiles and SRAMs carry their loads and the cells
none, since they are not placed yet. On the routed top the cells add
0.2 mV, and the base reading equals the sign-off run's within that. The
limit is 15.75 mV (2.25%).

.. table:: Worst drop under the sign-off's model by grid variant (mV)

   =======  ==========================================================  =====  =====
   Variant  Change from the grid of R13                                 VDD    VSS
   =======  ==========================================================  =====  =====
   v0       none                                                        23.3   23.6
   v1       a 2.0 um M7 pair over each tile's centre, in a tile grid    30.7   45.3
   v2       M7 at 5.4 um per net                                        13.8   18.7
   v3       M7 and M8 at 5.4 um per net, M9 6.4 um wide                 8.4    13.3
   v4       M8 at 5.4 um per net, M9 6.4 um wide                        17.3   17.3
   v5       M7 at 5.4 um per net, M9 6.4 um wide                        12.2   17.1
   v6       v3 with M7 at 10.8 um over the spine and the tiles' bands   13.6   14.9
   v7       v6 with M8 2.0 um and M9 8.0 um wide                        13.3   14.0
   v9       v6 with M9 2.0 um at 10.8 um per net, bumps not moved       --     16.0
   v10      v6 with M9 3.2 um wide                                      13.8   16.3
   v11      M8 at 5.4 um per net, M9 2.0 um at 10.8 um per net, bumps   18.5   18.5
            moved onto the new straps
   =======  ==========================================================  =====  =====

In v1 the tile grid's own straps took the place of the die grid's landings,
so each pin kept one landing per net. In v9 the ``VDD`` sources no longer
lay on ``VDD`` straps, so only ``VSS`` was read. Variant v7 breaks the deck's 1.0 um
spacing for M8 edges of 1 um and more, and v3 to v7 break its M9 width
rule (section 5). Only M8 and M9 carry no signal, so only v11 and variants
with M7 unchanged over the spine and the bands leave the signal routing as
it was.

4. Whole flow on two variants
=============================

v3 (commit 9eaa076) failed global routing. M7's capacity fell from 2.04 to
1.74 million tracks, and eight gcell edges overflowed, six on M4, in bank
2's slice and in the lower tiles' bands, where the buses reach the tile
pins.

v11 (commit f65dfb4) routed with no marker, but its placement came out
differently, and the routed repair left two scan-shift hold misses at FF
(-1.4 ps and -0.2 ps, ``u_feed_1.col_data[93]`` to ``[89]`` and ``[90]``
to ``[84]``, QN straight to SI with 60 ps of clock skew). The repair's second
round did not route and was undone. The top grew to 35,139 cells against
32,697. Under the sign-off's model v11 still reads 2.6%, so it would not
have closed the ``ir`` item either.

The grid of R13 was restored (commit 8be3df5), and the layouts of R13 and
R14 stand. The ``ir`` item stays open as a fault of the command's model.
The own check over the supply pins reads 1.54% and 1.67% on the same top.
Under the sign-off's model only v3, v6 and v7 read below 2.25%, and each
needs M9 wider than the deck's rule allows (section 5). v3 also did not
route.

5. Width of M9
==============

The deck's rule M9.W.5 gives a maximum M9 width of 2.0 um. Its check
shrinks M9 by 1 um twice before it reports, so it flags only widths above
4 um. The top's M9 straps are 3.2 um wide (from R11). They pass the deck,
and the sign-off's ``drc`` passes, but they are wider than the rule's
stated value. A grid at the stated value (v11, M9 of 2.0 um at 10.8 um
per net) was built and routed, and left the hold misses of section 4. This
stays open, with the drop and routing of v11 as the starting point.

6. Whole sign-off runs
======================

Each level was judged by a whole run of the sign-off command before its
ECO (``--record``), the tile first, on the layouts of R13 and R14. The
verdicts and main figures are listed below, with those of R14 after the
ECO.

.. table:: Whole sign-off runs

   ==================  ========================  ==========  =========
   Configuration       Verdict                   Setup (ps)  Hold (ps)
   ==================  ========================  ==========  =========
   ``dmr_tile``        SIGNOFF PASS, 27 checks   +12.3       +9.5
   ``souris_dmr``      27 pass, ``ir`` open      +11.2       +12.3
   ``dmr_tile_eco``    SIGNOFF PASS (R14)        +6.9        +10.0
   ``souris_dmr_eco``  29 pass, ``ir`` open,     +0.8        +12.3
                       R14
   ==================  ========================  ==========  =========

The first run of ``souris_dmr`` also failed ``levels``, only because the
pending row that stood for its missing whole run was now empty; the row was
removed, and ``--only levels`` then passed. The drop reads VDD 3.43% on the
pre-ECO top. ``dmr_tile_eco`` was then run with ``--release``
(``--record`` is refused with it) and gave SIGNOFF PASS with 29 checks,
its ``record`` check within the recorded figures of R14 (16 of 16). ``souris_dmr_eco`` was then run with ``--release``. It gave
30 checks passed, ``record`` among them (16 of 16), and failed ``ir``
alone, since a release allows no pending row.

7. Own checks on the same layouts
=================================

The own checks were run on the layouts of R13 and R14 with the results
below.

.. table:: Own checks

   ==================================  ===========================================
   Check                               Result
   ==================================  ===========================================
   ``scan-shift-tile``, both netlists  8 of 8 chains, routed and post-ECO
   ``scan-shift-top``, both netlists   68 of 68 chains, routed and post-ECO
   ``equiv-top``, both netlists        equivalent, exit 0
   ``equiv-tile``, post-ECO            equivalent, exit 0
   ``flat-timing``, before the ECO     40 of 40 (R13)
   ``flat-timing-eco``                 7 of 8 slacks, 32 of 32 balance items;
                                       func SS setup -18.8 ps
   ``vt-check``                        10 of 10
   ``floorplan-check``                 17 of 17
   ``slack-check``                     12 of 12
   ==================================  ===========================================

The post-ECO flat miss lies inside ``u_tile_4`` and ``u_tile_6``, from
``u_row_transform.f_re[67]`` to ``u_magnitude.g_bin[3].re_larger``. The
data path is 657.1 ps flat and 627.9 ps in the tile's own session, on the
same netlist, wires and clock arrivals. Two cells make the difference:
``_38809_`` (AO21, 57.8 against 46.6 ps) and ``_38811_`` (AO32, 69.4
against 52.0 ps). For ``_38809_`` the flat session adds 10.7 ps for
inputs that switch together, and the tile's session adds none. The tile's
ECO checked its swaps in the tile's own session, so it kept swaps on this
path that the flat session does not allow. Before the ECO the same path
reads +8.9 ps flat. Why the two sessions differ on switching inputs was
not traced. The item is open in ``signoff/pending``.

8. Continuous integration
=========================

``.ci/run`` was run on a clean clone of commit 57cdfc3 with an empty home
folder. All 14 steps passed in 44 minutes, the tile's layout through GDS
and the top's to its final database taking 17 of them.
