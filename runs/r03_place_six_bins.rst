.. ===========================================================================
.. r03_place_six_bins.rst : placement of both levels at six bins
.. ===========================================================================

======================================
R03 Placement at six bins
======================================

1. Run
======

Both levels were synthesized by the project's rules and placed with six bins
and the top's timing fixes of R02, at the slow corner with 5% OCV and the
functional constraints. The tile views for the top came from the placed tile
with ideal clocks, so the top's figures are estimates.

.. table:: Results at placement

   =====================  =========================  ===========================
   Figure                 Tile                       Top
   =====================  =========================  ===========================
   Synthesized cells      34,042                     18,191 and 25 macros
   Outline (um)           core 98.93 x 74.52         die 421.2 x 210.6
   Starting utilization   68.3%                      56.5% of the spine
   Placed cells           35,094 (75.9% of core)     31,714
   WNS / TNS              0 / 0                      -275 ps / -21.2 ns
   Global route           20.3% used, no overflow    31.3% used, overflow 83,720
   RVT / LVT / SLVT       70.3 / 24.6 / 5.1          72.9 / 10.6 / 16.6
   =====================  =========================  ===========================

2. Failing paths and diagnosis
==============================

The tile meets 714 ps and routes globally without overflow. The die came to
421 by 211 um, against the plan's 402 by 201, because ASAP7 cells came to
0.147 um2 each on average rather than 0.13.

The top's worst paths are ``u_conf_store.return_lower`` (-275 ps),
``u_feed_0.s3_window`` (-200 ps), ``u_feed_0.s2_select`` (-163 ps),
``u_bank_7.write_data`` (-165 ps) and ``u_stream_in.row`` (-147 ps). The
layout picture shows every logic cell of the top at the two ends of the
spine, about 100 um either side of the bank row, with the global-route hot
spots at the west mouth of the bank row (x 77 to 108 um, up to 321% of
capacity). The rotation of all four tile columns and the bank slices' logic
sit there instead of under their columns and between their macros, so the
768-bit column fan-out converges at one end of the spine. That is a
floorplan cause, not an RTL one.

The top's own cells fill 3,242 um2 against the 30,000-cell estimate, so the
spine, which cannot be lower than its 42 um SRAMs with a row strip on each
side, holds 56.5% rather than 62%.

3. Open
=======

Regions for the feeders under their tile columns and for the bank slices
between their macros are the next step. Both misses are listed in
``signoff/pending``.
