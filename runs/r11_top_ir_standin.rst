.. ===========================================================================
.. r11_top_ir_standin.rst : own static drop check of the top
.. ===========================================================================

=====================================
R11 Own static drop check of the top
=====================================

1. Cause
========

The specification allows a static drop of 3% per rail in all, shared as
2.25% for the top and 0.75% for the tile, whose own run reads 0.58%. The
sign-off's ir check draws each hardened tile and each SRAM as one node at
its centre. With each tile at its run's 35.0 mW it read, on the routed top
of R09, the lines below.

::

   fail drop/VDD: 4.4484 % (at most 2.25), 31.1 mV at u_tile_1 (158.568, 168.058)
   fail drop/VSS: 5.2579 % (at most 2.25), 36.8 mV at u_tile_7 (366.648, 42.738)
   note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 120 points of power.sources

A tile's current really enters the top's grid over the V6 arrays where the
top's M7 straps cross its seven M6 pins of each net, 63 or 70 landings a
net and tile. ``checks/ir_drop.py`` solves the top's rails with that
entry, and ``make ir-top`` runs it on the routed top with the limit of
2.25%.

2. Model
========

The check reads the VDD and VSS special wires and vias of the top's DEF on
M1 to M9, the kit's cell and SRAM LEFs and the tile's abstract, the feed
points of ``signoff/souris_dmr.bumps.toml`` and the power of every cell
from the sign-off's power file (``power/instances.tsv``). Each wire is a
centre line with its width, and each via array is cut into groups of at
most 1 um, one resistor a group. Same-net wires that overlap on one layer
are joined. A tile's current (35.011 mW, from the tile's sign-off report)
and an SRAM's estimate (1.5, 0.9 and 1.0 mW) are spread evenly along their
supply pins on the pins' highest layer, M6 and M4, and each pin carries
its own resistance between the vias that land on it. A cell draws its
power at the centre of its supply pin on the M1 rail. Every figure is
taken at 0.7 V, the network is solved directly for each rail, and the
check fails on a relative residual above 1e-9.

The technology LEF carries no resistance, so the check takes the
platform's RC file (per um at the minimum width, times that width) and,
for M8 and M9, which that file leaves out, the extraction rules. The
sign-off takes 0.401 ohm a square on M8 and M9. The figures are these.

.. table:: Resistances and their sources

   =========  =============  =======================================
   Layer      Ohms           Source
   =========  =============  =======================================
   M1         1.268 /sq      RC file, 0.0704 kOhm/um at 0.018 um
   M2         0.832 /sq      RC file
   M3         0.654 /sq      RC file
   M4         0.487 /sq      RC file, at 0.024 um
   M5         0.463 /sq      RC file, at 0.024 um
   M6         0.380 /sq      RC file, at 0.032 um
   M7         0.401 /sq      RC file, at 0.032 um
   M8         0.338 /sq      extraction rules, at 0.04 um
   M9         0.356 /sq      extraction rules, at 0.04 um
   V1 to V3   17.2 a cut     RC file
   V4, V5     11.8 a cut     RC file
   V6, V7     8.2 a cut      RC file
   V8         6.3 a cut      RC file
   =========  =============  =======================================

The check needs numpy and scipy.

3. Agreement with the sign-off's solver
=======================================

The check was first run with the sign-off's loads and resistances: each
SRAM at its Liberty power plus the estimate (``--macro-liberty``, 397.6 mW
in all against the sign-off's 398 mW) and M8 and M9 at 0.401 ohm a square.
The two then differ only in how the tiles and SRAMs meet the grid. At the
32,024 cells, whose model is the same in both, the readings agree.

.. table:: Cells, own check against the sign-off's ir check, same loads

   ====  ===========  ============  ===========  =========  ==========
   Rail  Correlation  Mean, own     Worst, own   Mean,      Worst,
                      minus theirs  (mV)         theirs     theirs
   ====  ===========  ============  ===========  =========  ==========
   VDD   0.991        +1.5 mV       25.4         13.6 mV    23.0
   VSS   0.926        +0.8 mV       30.1         14.6 mV    30.3
   ====  ===========  ============  ===========  =========  ==========

At the tiles the own check reads 3 to 11 mV less on VDD and 5 to 12 mV
less on VSS than the sign-off's centre nodes, since the current spreads
over the pins. On the same loads it reads VDD 3.74% (26.2 mV at ``u_tile_0``'s top
pin) and VSS 5.08% (35.5 mV at the two-port macro, whose Liberty power of
4 mW then comes on top of its estimate).

4. Present top
==============

``make ir-top`` on the routed top of R09 (die 421.2 x 210.6 um) reads the
lines below. Its loads are 25.65 mW of cells, 20.20 mW of SRAM estimates
and 280.09 mW of tiles.

::

   VDD: 103497 nodes, 150 source points, 465.63 mA, relative residual 4.7e-14
     worst           24.31 mV  3.47%  at (94.500, 203.580) M6, tile u_tile_0
     worst path    V6 1.37  M7 13.24  V7 0.21  M8 7.21  V8 0.31  M9 1.98 mV
   FAIL  drop/VDD: 3.47% (at most 2.25), 24.31 mV
   VSS: 102909 nodes, 120 source points, 465.63 mA, relative residual 7.0e-14
     worst           22.63 mV  3.23%  at (326.700, 12.420) M6, tile u_tile_7
     worst path    V6 1.37  M7 3.51  V7 0.07  M8 1.58  V8 0.05  M9 16.05 mV
   FAIL  drop/VSS: 3.23% (at most 2.25), 22.63 mV

The worst drop of each region is given below, at the tile pins, the SRAM
pins and the cells, against the sign-off's reading with its own loads.

.. table:: Worst drop by region (mV)

   ==============  ========  ========  ==============  ==============
   Region          VDD, own  VSS, own  VDD, sign-off   VSS, sign-off
   ==============  ========  ========  ==============  ==============
   West end        12.59     12.75     14.85           14.86
   Bank row        16.18     18.38     22.98           22.83
   East end        10.48     16.37     18.56           30.27
   SRAM pins       9.64      9.36      20.64           31.74
   ``u_tile_0``    24.31     15.45     28.92           26.38
   ``u_tile_1``    23.00     15.59     31.14           23.25
   ``u_tile_2``    21.00     15.55     25.97           22.45
   ``u_tile_3``    20.83     17.29     26.85           30.85
   ``u_tile_4``    16.81     20.86     26.71           32.77
   ``u_tile_5``    16.33     21.24     29.01           29.76
   ``u_tile_6``    15.22     21.23     23.65           30.26
   ``u_tile_7``    14.97     22.63     24.46           36.80
   ==============  ========  ========  ==============  ==============

The sign-off's columns include each SRAM's Liberty power, so they are
higher at the SRAMs and the east end. Both columns rest on the
specification's SRAM estimates and the tile's abstract, so they are
estimates.

5. Where the drop comes from
============================

The drop sits on M7, M8 and M9, which carry 85% of the resistive loss of
either rail. Over the tiles the current climbs each M7 strap from the tile
pins to the nearest M8 strap of its net, and a net's M8 straps are 21.6 um
apart. The last VDD strap (y = 189.0) lies 14.6 um below the top pins of
the upper tiles, so 13.2 mV of the worst VDD path is on M7. VSS has bump
rows at 41.6 to 171.2 only, so the lowest pins of the lower tiles are fed
along some 25 um of M9, 1.6 um wide, which carries 16.1 mV of the worst
VSS path. The cells see their worst at rail ends beside the SRAMs, where 4
to 6 mV builds up on M1 and M2 over the last few microns.

6. Grid changes tried on copies
===============================

Copies of the DEF were edited with the straps and via arrays changed and
judged by the same check with the same bumps. A rebuilt copy of the
present M8 reproduced the present figures within 0.02 points. The results
are these.

.. table:: Drop of edited copies of the top

   ==================================================  ========  ========
   Copy                                                VDD       VSS
   ==================================================  ========  ========
   Present grid                                        3.47%     3.23%
   M8 and M9 1.6 um to 3.2 um wide, present arrays     2.78%     2.17%
   M8 and M9 3.2 um wide, arrays widened               2.49%     2.02%
   M8 at 10.8 um a net (5.4 um alternation)            1.88%     2.21%
   M8 at 10.8 um a net, M9 3.2 um wide                 1.71%     1.93%
   The same, M8 and M9 at 0.401 ohm a square           1.81%     2.00%
   ==================================================  ========  ========

Widening alone leaves the M7 runs, so the top's upper tiles still fail on
VDD. Halving the M8 pitch halves those runs and brings both rails under
the limit, with 0.04 points to spare on VSS. M9 twice as wide, on the same
centre lines so that the bumps stay on their straps, takes VSS to 1.93%.
Both layers carry power only, so neither change takes signal tracks. With
the tile's 0.58% the sum is then 2.51% against the 3%.

7. Reworked floorplan
=====================

The check was also run on the placed DEF of the reworked floorplan (die
414.72 x 207.36 um), with its feed points written by ``flow/top/bumps.py``
from that DEF. The power file of section 4 names 21,398 of its 32,219
cells, and the others were taken at no power, so these figures are a
trial only. The present grid read VDD 2.80% and VSS 3.18%, and the change
of section 6 (M8 at 10.8 um a net, M9 3.2 um wide) read 1.87% and 1.51%.

8. Bad inputs
=============

The small grid of ``tests/cases/ir`` (three M2 straps over three M1 rails,
fed from two M3 straps, with four loaded cells, a macro and a block) reads 1.61%. Its copy without the
middle strap and its vias reads 6.60% at the cells under that strap and
fails. ``checks/test_ir_drop.py`` holds both, and fails the check too on an
unparsed point, a missing power file, a loaded rail with no via and a
macro pin that no via meets.

A copy of the top with every second M8 strap of each net taken out, with
its vias, read 4.15% on VDD and 5.20% on VSS. The same cut made in the
passing copy of section 6 took it from 1.71% and 1.93% to 4.10% and 3.45%.
Both fail.

9. Left out and unchecked
=========================

The tiles' own grid below their M6 pins and the cell rails inside the
tiles are not modelled, and their drop (0.58% in the tile's run) adds to
this one. Nothing inside the SRAMs is modelled. Bumps and package are
ideal sources. Wires carry current along their centre line only, so no
crowding at a via or spreading across a wide strap is seen. Via groups of
0.25 um in place of 1 um read 3.39% and 3.17%, 0.08 and 0.06 points lower.
The SRAM currents are the specification's estimates and the tiles' current
comes from the tile's abstract, so every figure above is an estimate.
Cells without power in the power file are not loads. The check has not been run
on a routed layout of the reworked floorplan, and it needs the power file
of a sign-off run on that layout, since it fails on cells that the power
file does not name.
