.. ===========================================================================
.. r08_tile_route.rst : tile clock tree, routing, GDS and sign-off
.. ===========================================================================

==================================================
R08 Tile clock tree, routing, GDS and sign-off
==================================================

1. Runs
=======

The tile of R03 (RTL of commit 8bdc924, 34,042 synthesized cells) was taken
from placement through the clock tree, routing, fill and GDS by
``make gds-tile``, with setup and hold repaired at SS and FF in one session.
Each layout was then judged by a whole sign-off run of ``dmr_tile``. Slacks
below are the flow's own, on its extraction, setup at SS and hold at FF.

.. table:: Tile layout runs

   ===  ================================================  =========  =========  ==========  ====================
   Run  Change                                            Setup      Hold       Router      Sign-off
                                                          (ps)       (ps)       markers
   ===  ================================================  =========  =========  ==========  ====================
   A    first route, M5 straps widened in the band only   --         --         74          not run
   B    M5 straps 0.6 um over their whole length          +14.0      +7.0       0           netlist unreadable
   C    scan tree nets renamed, every port buffered       +19.5      +9.3       0           all but ``ir``
   D    M6 straps over the band                           +9.3       +9.5       0           see section 4
   ===  ================================================  =========  =========  ==========  ====================

Each run took under five minutes from synthesis to GDS on eight cores. The
clock tree of run C has 140 LVT buffers in six levels, 11 to 14 ps of skew
and an insertion of 182 to 202 ps at SS.

2. Diagnosis
============

Run A left 74 router markers of the rule ``Rect Only`` on M5, two at every
strap, where the 0.6 um piece in the band met the 0.12 um strap above it.
M5 takes rectangles only, so the straps are now 0.6 um from end to end.

Sign-off of run B stopped in every check that reads the netlist with::

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
   same name was already created

The scan enable tree gave each buffer and its net one name. The nets now end
in ``_net``. The electrical check also found five column inputs that met
logic with no buffer at the pin, so every port that switches is buffered in
placement.

Sign-off of run C passed every check but static IR drop:

::

   fail drop/VDD: 2.0983 % (at most 0.75), 14.7 mV at clkbuf_leaf_81_clk (6.75, 5.4)
   fail drop/VSS: 1.6356 % (at most 0.75), 11.4 mV at clkbuf_leaf_66_clk (52.974, 1.89)

The tile draws 35.3 mW at TT on the sign-off workload, 4.8 W/mm2 over its
core, three times the 1.6 W/mm2 of the plan. The worst cells lie in the band
along the spine edge, whose rows reached an M6 strap only over 25 um of M5.
Run D puts the M6 straps over the whole tile, the band included, at 10.8 um
per net, so no row is more than 5.4 um of M5 from a strap of its net. The
straps take 6% of the band's M6 tracks, and the top's M7 meets them as it
meets the other supply pins.

3. Other figures of run C
=========================

The sign-off run of layout C gave the figures below.

.. table:: Sign-off figures, layout C

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Setup, func, SS                 +24.1 ps
   Hold, func, FF                  +8.9 ps
   Clock skew and port skew        14.3 ps and 4.3 ps
   Clock latency, SS               172 ps
   Clock slew at the registers     31.5 ps
   Placed cells, utilization       36,296, 78.6%
   Router markers, DRC             0, 0 judged (66,205 stock-class)
   LVS                             passes (metal and vias traced)
   Power, TT                       35.3 mW, clock 8.6 mW
   Coverage                        100% lines, 100% branches
   Mutants                         96.7%, control 90%
   ==============================  ==================================

4. Run D
========

The whole sign-off run of layout D passed every check but ``record``, which
asks for a committed row of the run's figures in ``runs/signoff.csv``. A
run with ``--record`` wrote that row, and the next whole run of the same
layout, with the stale open item removed, gave::

   SIGNOFF PASS dmr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
 Its
drop is 4.1 mV (0.58%) on VDD against the tile's share of 0.75%. The run
took 53 minutes on eight cores, most of it in the workload on the routed
netlist for power and in the gate-level bench runs.

.. table:: Sign-off figures, layout D

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Setup, func, SS                 +12.3 ps
   Hold, func, FF                  +9.5 ps
   Clock skew                      14.9 ps
   Clock latency, SS               177 ps
   Clock slew at the registers     32.1 ps
   Placed cells, utilization       36,322, 78.3%
   Wire length                     137,052 um
   Router markers, DRC             0, 0 judged
   Power, TT                       35.0 mW, leakage 0.04 mW
   Static drop, VDD                4.1 mV (0.58%)
   Vt shares, final                RVT 69.6%, LVT 24.8%, SLVT 5.6%
   ==============================  ==================================

Flat timing of the top with eight copies of layout D (``make flat-timing``)
read the tile's internal paths 3 ps worse in setup than the tile's own
sign-off (+9.0 ps at SS) and hold at FF at +9.5 ps.

5. Not checked
==============

The drop is static only. The sign-off's DRC ran on 36 of the tile's 80
windows, and its LVS traced metal and vias to the cells' pins, since ASAP7
has no LVS deck. Antenna rules are not part of the kit.
