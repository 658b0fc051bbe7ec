.. ===========================================================================
.. r14_eco_signoff.rst : Vt recovery of the top and both ECO sign-offs
.. ===========================================================================

====================================================
R14 Vt recovery of the top and the ECO sign-off runs
====================================================

1. Runs
=======

The closed tile (layout D of R08) and the closed top of R13 were taken
through the Vt recovery by ``make eco-tile eco-top``, the top with the
tile's post-ECO views. Each post-ECO layout was then judged by a whole run
of the sign-off command with its ECO configuration (``--record``), the tile
first. The stage and the configurations are described in R10.

2. Vt shares and leakage
========================

The shares and leakage below come from ``checks/leakage.py`` on each
level's DEF before and after the ECO. Leakage is the sum of each cell's
Liberty leakage at TT, fill and taps left out; the tile's own cells only at
the top.

.. table:: Vt shares by cell count and TT leakage

   =======  ===================  ===================  ===========  ===========  ======
   Level    Before (RVT, LVT,    After (RVT, LVT,     Leakage      Leakage      Swaps
            SLVT, %)             SLVT, %)             before (uW)  after (uW)
   =======  ===================  ===================  ===========  ===========  ======
   Tile     69.6, 24.8, 5.6      82.7, 15.5, 1.7      53.56        30.44        5,386
   Top      81.4, 9.4, 9.2       93.5, 4.6, 1.9       117.49       30.63        4,288
   =======  ===================  ===================  ===========  ===========  ======

The top's swaps are 2,072 SLVT to RVT, 330 SLVT to LVT and 1,886 LVT to
RVT. By area the top is 93.5% RVT. The sign-off power check gives the top
2.22 mW of leakage on the workload, tiles and SRAMs included, and the tile
21.5 uW of its own (R10).

3. Timing
=========

The stage's fresh one-corner checks gave the figures below for the top, in
ps; the sign-off's worst figures follow.

.. table:: Top worst slack by the ECO stage's checks, func mode

   ========  ==============  ==============  ==============  ==============
   Corner    Setup before    Setup after     Hold before     Hold after
   ========  ==============  ==============  ==============  ==============
   SS        +8.6            +5.0            +21.9           +26.5
   TT        +107.4          +98.0           +18.7           +21.3
   FF        +154.6          +150.1          +15.0           +15.0
   ========  ==============  ==============  ==============  ==============

The whole sign-off runs gave these results::

   SIGNOFF PASS dmr_tile_eco: 28 passed; not applicable: macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF FAIL souris_dmr_eco (not signed off): 29 passed; failed: ir;
     not applicable: antenna, rebuilt, faults, record
   fail drop/VDD: 3.353 % (at most 2.25), 23.5 mV at u_tile_6 (258.744, 40.381)
   fail drop/VSS: 3.3953 % (at most 2.25), 23.8 mV at u_tile_5 (155.976, 40.578)

The top's setup slack is +0.8 ps and hold +12.3 ps by the sign-off, and
frozen passed (23 items: ports, logic, placement, clock tree, pins, outline
and metal layers unchanged). The drop was read with each tile at a single
node at its centre. The own check over the tiles' and SRAMs' supply pins,
with the sign-off's own power file and the same sources, reads::

   pass  drop/VDD: 1.54% (at most 2.25), 10.80 mV
   pass  drop/VSS: 1.67% (at most 2.25), 11.71 mV

so the failure is listed under ``signoff/pending`` as a fault of the
command's model, with the own check standing in.

4. Not run
==========

No whole run of the closed top before its ECO was made; it was judged by
runs with ``--only`` (R13). ``signoff run --release`` was not run, so
release 1.0 is not declared. Flat timing, scan shift and equivalence of
the post-ECO netlists were not run as own checks; the sign-off's equiv,
rtl and gatesim checks ran on them and passed.
