.. ===========================================================================
.. r04_top_spine_room.rst : top placement with room in the spine
.. ===========================================================================

=========================================
R04 Top placement with room in the spine
=========================================

1. Runs
=======

The top of R03 was placed again after each floorplan change, on the same
netlist and tile views, at the slow corner with 5% OCV. Die above capacity
is the share of the die that global routing finds asking for more than
detailed routing can fill.

.. table:: Top placement runs

   ===  ===========================================  ==========  ========  ===========  ========================
   Run  Change                                       WNS (ps)    TNS (ns)  Overflow     Die above capacity
   ===  ===========================================  ==========  ========  ===========  ========================
   0    R03 as it was                                -275        -21.2     83,720       29% (321% at worst)
   1    bank fences, wider slices, transport rows    +26.5       0         0            13.3% (143%)
   2    run 1 and layer adjustment of 0.3            +17         0         49,446       9.2% (150%)
   3    run 1 and placement density 0.6              +61         0         6,505        19.5% (246%)
   4    run 1 and bank row moved west                +39.4       0         0            11.2% (134%)
   5    run 4 and SRAM halo of 1.08 um               +29.7       0         0            12.2% (136%)
   ===  ===========================================  ==========  ========  ===========  ========================

Run 4 was kept. Runs 2, 3 and 5 made things worse and were not committed.

2. Diagnosis
============

The spine had no room between the banks. The tap halo of 1.08 um cut the
rows next to every SRAM and left 6 um of rows in each slice, all of it
fenced for the slice registers, and the transport fences took 9 of the 11
rows of each strip beside the bank row. The feeders, the stream input and
part of the confidence store were therefore packed at the two ends, and
more than 670 lane nets ran through the west mouth of the bank row. The
rule that joined unnamed gates to a bank's fence also pulled in registers of
other units (``u_feed_0.s1_above``, ``u_stream_in.row``) and held them in
far slices, which gave the ``s2_select`` (-163 ps) and ``stream_in.row``
(-147 ps) misses. With the bank row centred, the west end stayed nearly
empty while the east end overflowed and pushed column 3's rotation west.

3. Fix and result
=================

Bank fences now take only their own cells and sit in the middle 3 um of a
12 um slice, the SRAM halo is 0.54 um, the transport fences keep to the nine
rows next to each tile, and the bank row starts at 41.5 um so that the ends
split the rest one to two. Each feeder now sits under its own tile column,
and the nets crossing x = 100, 190 and 300 um fell from 695, 821 and 536 to
365, 444 and 391.

The worst paths are now ``u_output.out_pixels`` (+39 ps),
``u_feed_0.s3_window`` (+44 ps), ``u_stream_in.stripe_open`` (+51 ps) and
``u_feed_3.s3_window`` (+60 ps). About 11% of the die still asks for more
than detailed routing can fill, at worst 134% beside bank 2's pin edge,
mostly horizontal demand in the strips beside the bank row where only M6
runs horizontally above the SRAMs. A reroute of run 4 with 35% of every
layer held back still fitted. The spine's starting utilization stays at
56.5% against 62% (R03), which is open.
