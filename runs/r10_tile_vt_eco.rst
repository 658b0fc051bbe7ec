.. ===========================================================================
.. r10_tile_vt_eco.rst : Vt recovery ECO of the closed tile
.. ===========================================================================

======================================
R10 Vt recovery ECO of the closed tile
======================================

1. Run
======

The closed tile of R08 (layout D, ``final.odb`` with its ``final.spef``,
SIGNOFF PASS) was taken through the Vt recovery by
``make -o build/dmr_tile/layout/final.odb eco-tile``, which times the
database as it stands instead of rebuilding it. The stage swaps LVT and
SLVT logic cells for their RVT twins, or an SLVT cell for its LVT twin, of
the same function, size and pins. No cell moves, no net is routed again,
and the clock tree buffers and clock gates keep their masters. The closed
database stays as it is, and every result lies in ``build/dmr_tile/eco``.

Candidates are taken in the order of the TT leakage that they save. A swap
is kept where the setup slack through the cell and at the drivers of its
inputs stays at 5 ps or more in every mode at SS, TT and FF, and hold keeps
5 ps or gets no worse. All six scenes share one session on the routed
wires of ``final.spef``. Whole paths are then timed again, and every swap
on or beside a path under the margins goes back. Up to three such passes
run in the session. Each corner is finally timed alone in a fresh session
on the new extraction, both modes, and the swaps on any path under 3 ps
are kept back in the next round.

One round sufficed, and its fresh checks found no path under 3 ps. The
swap session took about ten minutes on eight cores, and each corner's
check about ten seconds. A second run of the stage gave the same swaps,
DEF, netlist and SPEF. The stage's log reads::

   eco: pass 1, 9776 candidates, 4905 swaps kept
   eco: pass 2, 5388 candidates, 473 swaps kept
   eco: pass 3, 5000 candidates, 15 swaps kept
   swaps: 5386 cells, 806 SLVT to RVT, 606 SLVT to LVT, 3974 LVT to RVT
   vt: RVT 82.7%, LVT 15.5%, SLVT 1.7%
   leakage: 53.56 uW at TT before, 30.44 uW after

2. Cause and fix
================

The first trial, in a scratch folder, judged each swap by the slack at the
cell's pins and at the drivers of its inputs, and kept 5,048 swaps. Timing
the result afresh gave::

   swapped: func slow setup 3.8 ps (TNS 0.0 ps), hold 23.5 ps (TNS 0.0 ps)

against the margin of 5 ps, on a path through three cells that had gone
from SLVT to LVT. The swaps are judged one at a time, and a later swap can
move the slack of a path judged before it without showing at its own pins:
through another load of a shared net, or at a flop through the clock
arrival of the other registers on its clock gate. Whole paths are
therefore timed again after the swaps, and every swapped cell on a path
under the margins, on another load of its nets or on the clock net of its
two registers goes back. The check of a flop now also covers the other
registers on its clock net.

The second trial still left 4.4 ps on a path from
``u_row_transform.vector[6][1][15]``, whose launch flop had gone from SLVT
to RVT. The database names that flop with escaped brackets and the timer
without them, so no swapped flop of an array was ever found on a failing
path. The stage now names every cell by its timing name.

A single pass then kept 4,905 swaps (81.6% RVT, 33.39 uW). The back-off of
143 swaps gave slack back to their paths, which a second pass takes up,
so the stage now runs passes until one keeps no swap or three have run.
The second and third passes kept 488 more swaps and saved another
2.95 uW.

3. Vt shares and leakage
========================

The shares and the leakage below come from ``checks/leakage.py`` on the
DEF of each database. Leakage is the sum of each cell's unconditional
Liberty leakage at TT (0.7 V, 25 C); fill and taps are not counted.

::

   after: build/dmr_tile/eco/eco.def, 36322 cells, 5744.5 um2
     count    RVT  82.7%  LVT  15.5%  SLVT   1.7%
     area     RVT  80.9%  LVT  17.2%  SLVT   1.9%
     leakage  30.439 uW at TT, RVT 4.788, LVT 11.910, SLVT 13.741
   after against before: leakage -43.2%

.. table:: Vt shares and TT leakage of the tile

   ===================================  ===============  ===============
   Figure                               Closed tile      After the ECO
   ===================================  ===============  ===============
   RVT, LVT, SLVT by count (%)          69.6, 24.8, 5.6  82.7, 15.5, 1.7
   RVT, LVT, SLVT by area (%)           70.1, 25.1, 4.8  80.9, 17.2, 1.9
   Leakage, Liberty, TT                 53.56 uW         30.44 uW
   Leakage, sign-off power check, TT    38.7 uW          21.5 uW
   ===================================  ===============  ===============

The power check's figure rests on the workload's signal states and each
cell's state-dependent leakage, so it lies below the unconditional sum.

The 5,386 swaps are of three kinds, listed below with the leakage each kind
saved. Of them, 689 are scan flops.

.. table:: Swaps by kind

   ================  ======  =============
   Swap              Cells   Saved at TT
   ================  ======  =============
   SLVT to RVT       806     10.28 uW
   SLVT to LVT       606     7.97 uW
   LVT to RVT        3,974   4.87 uW
   ================  ======  =============

Of the 9,776 candidates, 4,390 kept their flavour, because the swap would
have taken their paths under the margins. Of the 30.44 uW left, 13.80 uW
lies in the 1,279 clock tree buffers and clock gates of LVT and SLVT, which
the ECO leaves alone. The rest of the logic holds 4,573 LVT cells
(7.08 uW) and 423 SLVT cells (4.77 uW).

4. Timing
=========

Each figure below is the worst slack of a mode and corner. The stage's
own figures are its fresh one-corner checks, on ``final.spef`` before and
on the extraction of ``eco.odb`` after. The sign-off figures are those of
the whole run of R08 before and of the run of section 5 after.

.. table:: Worst setup and hold slack in ps, before and after the ECO

   ======  ======  =======  =========  =========  =========  =========
   Check   Mode    Corner   Stage,     Stage,     Sign-off,  Sign-off,
                            before     after      before     after
   ======  ======  =======  =========  =========  =========  =========
   setup   func    SS       +9.3       +5.0       +12.3      +6.9
   setup   func    TT       +149.5     +149.4     +150.6     +150.3
   setup   func    FF       +187.6     +187.7     +188.2     +188.6
   setup   shift   SS       +5702.0    +5666.3    +5734.2    +5696.0
   setup   shift   TT       +5796.9    +5774.3    +5815.1    +5794.3
   setup   shift   FF       +5845.0    +5836.8    +5862.0    +5848.9
   hold    func    SS       +23.8      +23.5      +23.6      +23.6
   hold    func    TT       +15.8      +16.6      +15.0      +16.6
   hold    func    FF       +9.5       +10.6      +9.5       +10.0
   hold    shift   SS       +23.8      +23.5      +23.6      +23.6
   hold    shift   TT       +15.8      +16.6      +15.0      +16.6
   hold    shift   FF       +9.5       +10.6      +9.5       +10.0
   ======  ======  =======  =========  =========  =========  =========

The stage's lines for SS read::

   before: func slow setup 9.3 ps (TNS 0.0 ps), hold 23.8 ps (TNS 0.0 ps)
   after: func slow setup 5.0 ps (TNS 0.0 ps), hold 23.5 ps (TNS 0.0 ps)
   check: after slow, 0 paths under 3.0 ps, 0 limit misses (0 new), 0 swapped cells on them, 0 without one

Hold at FF got 1.1 ps better, since the slower cells lengthen the short
paths too. No slew, capacitance or fanout limit was missed before or after.

5. Sign-off
===========

The sign-off configuration of the ECO, ``signoff/dmr_tile_eco.toml``,
includes the tile's locked limits, judges ``eco.def`` and ``eco.gds``, and
holds the ports, logic, placement, clock tree, pins, outline and the
M1 to M6 and V1 to V5 layers of the closed tile's ``final.def``. Its own
target holds the workload's leakage to the closed tile's 0.0387 mW. It was
run with ``--only lock,timing,logic,layout,decks,goals``, and every check
that ran passed::

   PASS  frozen       17 of 17 items passed, 270 s
   PASS  slack        30 of 30 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  power        3 of 3 items passed, 1857 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=34.654 period_ns=0.714 setup_slack_ns=0.006949 hold_slack_ns=0.009976 ...
   SIGNOFF PARTIAL dmr_tile_eco (not signed off): 23 passed; not applicable: macros, antenna; not run: design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

The frozen check counted 5,386 cells resized and none added, removed or
moved, and no net rerouted. The power check, on the sign-off workload at
TT, gave 34.65 mW in all (35.01 mW before) and 21.5 uW of leakage
(38.7 uW before), 44% less. The run took 33 minutes. An earlier run of
the same checks without lock and goals, on the database of a single pass,
passed too, with the same worst setup and 23.8 uW of leakage.

6. Top trial
============

``make eco-top`` ran on a copy of the top's older, open database
(``final.odb`` of R09 run 2), first timed with the views of the tile after
a single pass. In its first round every swap kept 5 ps in the session of
all scenes, but the fresh session of SS alone found::

   after: func slow setup -3.9 ps (TNS -3.9 ps), hold 31.2 ps (TNS 0.0 ps)

on the output ``m_axis_tuser[0]``. The SDC takes the register nearest the
mean clock arrival as the reference of its port budgets, and a session of
one corner takes another register than the session of all scenes, whose
port paths then read up to 9 ps better. The check sent the five swaps on
that path back, and the second round met setup by 0.7 ps. The fresh checks
now keep 3 ps in hand, and with that margin the top took two rounds, with
9 cells kept back, and met setup at SS by 3.0 ps.

The top's own cells changed as listed below, by ``checks/leakage.py``.
The 4,445 swaps were 2,570 SLVT to RVT, 225 SLVT to LVT and 1,650 LVT to
RVT.

.. table:: Vt shares and TT leakage of the top's own cells, trial

   ===================================  ===============  ===============
   Figure                               Older top        After the ECO
   ===================================  ===============  ===============
   RVT, LVT, SLVT by count (%)          81.4, 8.4, 10.2  94.6, 3.9, 1.5
   RVT, LVT, SLVT by area (%)           82.0, 8.7, 9.3   94.3, 3.9, 1.8
   Leakage, Liberty, TT                 116.04 uW        25.28 uW
   ===================================  ===============  ===============

With the tile views of this run, which are timed on the tile's extracted
wires, the older top misses hold at FF before any swap::

   before: func fast setup 161.8 ps (TNS 0.0 ps), hold -4.4 ps (TNS -7.2 ps)

on ``scan_in[60]`` and ``scan_in[61]`` into ``u_tile_7``. The stage then
stops after its first round, as it must, with::

   check: after fast, 8 paths under 3.0 ps, 6 limit misses (0 new), 0 swapped cells on them, 8 without one

The swaps moved the clock arrival of the register that the input budgets
count from, from 210.5 ps to 209.4 ps, so the worse of those inputs read
-5.5 ps after the round. That
layout is not closed, so no trial was signed off. Its six scan enable pins
over the slew limit were there before the ECO, and the check took them as
misses of the database it started from.

7. Not run
==========

The sign-off run left out the function group (bench, coverage, mutants and
the gate-level bench) and, of the project group, the levels, rebuilt,
faults and record checks. The netlist's function is held by the equiv and
rtl checks of the logic group. ``runs/signoff.csv`` has no row of the ECO's
figures yet, and the DRC deck ran on a sample of the die's windows. The
tile's views after the ECO were not used by a closed top, since the top is
still open.
