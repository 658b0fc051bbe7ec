.. ===========================================================================
.. r13_top_closure.rst : top at its area goal, clocks, ports and grid
.. ===========================================================================

=========================================================
R13 Top at its area goal: outline, clocks, ports and grid
=========================================================

1. Runs
=======

The top of R09 was laid out again from synthesis with the changes below,
each at the cause of one open item of R09, on the tile of R08 (layout D,
the same DEF) and its views. Every run went from the floorplan at least to
global routing, on four threads. The runs that changed the outline are
listed first.

.. table:: Outline runs at the die of 414.72 x 207.36 um (85,996 um2)

   ===  =============  =====  ===================================  =========  ===============================
   Run  Spine          Strip  Settings                             HPWL (um)  Global route
                       rows
   ===  =============  =====  ===================================  =========  ===============================
   R09  50.22 um of    15     die 421.2 x 210.6 um                 490,000    13% of the die over capacity,
        88,705 um2                                                            worst 134%, routes
   A    46.44 um, 62%  8      halos of 2 rows, transport fences    585,000    23% over, worst 242%, stopped
                              fill the strip
   B    46.44 um, 62%  8      halos of 1 row, fences of 5 rows     --         22% over, worst 241%, stopped
   C    46.44 um, 62%  8      B and routability-driven placement   563,000    22% over, worst 241%, stopped
   D    46.98 um, 61%  9      C with a strip row more              559,000    21% over, worst 243%, stopped
   E    50.22 um, 57%  15     R09's strips, edge channels of       480,000    12% over, worst 135%, routes
                              2.97 and 4.05 um
   ===  =============  =====  ===================================  =========  ===============================

Run E is kept. Its spine is at 57.4% against 62%, which stays open.

2. Outline
==========

At 62% the spine is 46.4 um tall, so the strips beside the 42 um macros
have 8 rows each in place of 15. Global routing of run A stopped with::

   [WARNING GRT-1285] 2257 nets must cross the edge of the area from
     (166.4, 79.2) to (180.7, 126.5) um, but at these settings the router
     counts 1951 tracks across it, so the route can't finish.

The area is bank 3's slice. Over the macros only M6 runs east to west, and
the strips are the spine's only other horizontal room. The bank row's read
data, which every feeder needs, the stream input's write data and the
tiles' outputs cross the whole spine. A count of the placed nets across
x = 173 um gave 1,498 in run A against 971 in R09: the feeders, with no
rows left beside the banks under their columns, spread across the slices
(159 nets against 12), and repair buffers on the long nets rose from 378 to
568. Runs B to D gave the strips two more rows, a less dense transport
fence, routability-driven placement and one row more; each still stopped
at 2,089 nets against 1,928 tracks or worse. Turning the macros so that
their pin edges face the strips was not tried: their M4 supply pins would
then run parallel to the M5 straps, and the grid would need a new way to
reach them.

Run E keeps R09's strips of 15 rows and takes the room from the edge
channels, so the die keeps its area goal (85,996 um2 against 86,900 um2).
Its bank pitch is 37.58 um, so each 256x32 macro stands 0.5 um from the
next bank's 256x64, and the 28 spacing markers of R09 are gone.

3. Clocks
=========

In R09 the tile columns' registers sat -10.7 to +65.2 ps from the top's
registers at SS. The tree builder had balanced the tile clock pins with the
top's registers from the timing model's clock tree arcs. Those arcs were
wrong: the view step extracted the tile's wires without bringing them to
timing, so the tile's Liberty views were written with no wires at all, and
read 125 to 155 ps where flat timing reads 186 ps to the same registers.
The view step now times the extracted wires, and also writes the mean
register latency of each corner (164.7 ps at SS and 99.8 ps at FF with a
40 ps edge at the pin).

The tiles' clock pins now come off the tree and hang on their column's tap
directly, after the top's registers have their tree. Three other ways were
tried on the way, each judged by flat timing of the routed top with its
tiles. Chains of buffers below the tap overshot, since one BUFx4 stage
there adds about 50 ps. Choosing per tile between the tap and the branch
above it by the flow's placement estimate put column 2 on the branch, and
routed it came 46 ps early, since the long branch wire is faster than the
estimate. A run with every tile on its tap gave the group means below.

.. table:: Clock group means against the top's registers, flat, kept layout, ps

   ================  ======  ======
   Group             SS      FF
   ================  ======  ======
   u_tile_0, 4       -1.9    +10.0
   u_tile_1, 5       +7.1    +18.5
   u_tile_2, 6       +1.5    +12.1
   u_tile_3, 7       -15.5   -0.1
   SRAM clock pins   +2.8    -4.0
   ================  ======  ======

The latest clock pin is at 516.6 ps at SS. That run still failed the
sign-off's port skew::

   fail port_skew/func/SS/clk: 0.039079 ns (at most 0.0357),
     u_stream_in.outstanding[2]$_SDFF_PP0_/CLK at 0.477, mean 0.4379;
     6 of 291 port registers over

The stream input's registers, no longer behind gates, sit on the west
end's deep leaves. Port registers over 12 ps late now move up to the net
that feeds their leaf buffer, one stage earlier. Moving every such
register cost 50 ps of setup on ``m_axis_tready`` into the output stage,
so only those whose data has 40 ps to spare move (8 registers).

4. Ports, scan enable and the grid
==================================

Synthesis no longer puts the stream input's registers behind clock gates,
so ``s_axis_tvalid`` reaches only plain registers and their multiplexers in
its first clock. No RTL change was needed: the gates were the synthesis
step's choice. Every input port now meets exactly one buffer, scan inputs
on tile pins included, both at the clock tree and again after repair at
global routing (R09 had 28 ports without one). The scan enable tree drives
four BUFx12f a level above its leaves; with one level of 17 BUFx4 the
sign-off read 723 ps of slew, and with BUFx4 at fanout four still 393 ps.

The grid script counts the spine's M6 straps by pairs, so they end inside
the spine, and it removes the two short M6 straps that the grid builder
adds where the channel between two upper tiles meets their pins, with
their 15 vias, before placement. The final stage no longer trims anything.
M8 at 10.8 um per net and M9 of 3.2 um follow R11, and spine M5 at 2.7 um
per net shortens the M2 rails in the bank slices, where the own drop check
had found 10 mV on one rail beside ``clk_branch_west``.

5. Result
=========

The routed top has no router marker. Its cells by kind are listed below.

.. table:: Top cells after routing, kept layout

   ================================  ======
   Kind                              Cells
   ================================  ======
   Synthesized cells, resized        18,440
   Hold buffers                      6,933
   Repair buffers on long nets       5,951
   Clock tree                        846
   Scan enable tree                  507
   Port buffers                      12
   s_axil_aclk delay stages          7
   Lockup latch                      1
   Total                             32,697
   ================================  ======

The flow's last timing is setup +7.8 ps at SS and hold +15.0 ps at FF.
Runs of the sign-off command with ``--only`` on the layouts of this record
passed slack (36 items), electrical (13), clocks (16), structure, routing,
grid, macros, placement, power, corners and parasitics. Flat timing with
the port paths judged gives setup +8.9 ps at SS and hold +9.5 ps at FF, in
both modes, and every clock group passes its 25 ps bound (40 of 40 items).
The own drop check read VDD 1.87% and VSS 2.71% on the run before spine M5
went to 2.7 um per net, with 10 mV on one M2 rail beside
``clk_branch_west``.

6. Open
=======

The spine's utilization (57.4%) stays open. The hold buffers are a fifth of
the top's cells; a later SRAM clock, which would take some of them, was not
tried. Turning the macros was not tried either.
