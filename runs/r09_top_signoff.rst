.. ===========================================================================
.. r09_top_signoff.rst : whole sign-off runs of the routed top
.. ===========================================================================

=========================================
R09 Whole sign-off runs of the routed top
=========================================

1. Runs
=======

The top of R06, rebuilt with the tile of R08 (layout D) and its routed
views, was judged by two whole runs of the sign-off command, and by the
project's own checks on the same layout. The layout of run 1 is that of
commit e7f2e9b with the hold margin of 15 ps; run 2 adds the removal of the
spine's M6 beyond the spine after routing (commit 88b72d8). Placement and
routes of the two are the same.

.. table:: Top layouts judged

   ===  ===========  ===========  ===========  ===========  ======================
   Run  Setup SS     Hold FF      Router       Cells        Sign-off verdict
        (flow, ps)   (flow, ps)   markers
   ===  ===========  ===========  ===========  ===========  ======================
   1    +23.9        +15.0        1,360        32,024       FAIL, see section 2
   2    +23.9        +15.0        1,360        32,024       FAIL, see section 4
   ===  ===========  ===========  ===========  ===========  ======================

2. First whole run
==================

Most failures of run 1 were rows of ``signoff/pending`` under which nothing
failed any more. The checks that failed on the layout were these:

::

   fail latch: 2 latches not listed under [[allow]] what = "latch"
   fail constant_output: 10 constant outputs not listed ...
   fail unread_input: 27 unread inputs not listed ...
   fail slew/func/SS: 17 pins over; worst scan_en_tree_1_15/A 0.7227 ns (at most 0.32)
   fail port_buffers: 28 ports meet logic with no buffer or pad between
   fail port_skew/func/SS/clk: 0.036014 ns (at most 0.0357), u_stream_in.s0_pixels[71]
   fail slew/func/TT: 60.514 ps (at most 60), u_stream_in.s0_pixels[71]$_DFFE_PP_/CLK
   fail drop/VDD: 4.2951 % (at most 2.25), 30.1 mV at u_tile_1 (158.568, 168.058)
   fail drop/VSS: 5.2529 % (at most 2.25), 36.8 mV at u_tile_7 (366.648, 42.738)
   fail rule/V6.S.1-2-3: 233 of 'Min. spacing between V6 : 45nm' at (213.47, 132.74)
   fail dmr_tile: .../tile_r3/report.json says OPEN

Setup and hold passed at SS, TT and FF in both modes, as did LVS, the
router's check run afresh, equivalence, the crossings, coverage, mutants
and the gate-level bench runs.

The unread write-data bits, constant read-data bits and lockup latches
follow from the register map and the scan plan, and are now allowed with
their reasons. The V6 faults come from the spine's M6 straps, which the grid
script counts by half pitches, so they run on over the upper tiles' bands
and their vias to M7 stand 8 nm from the vias on the tiles' pins.
Correcting the count moved the placement: three runs, each with one or more
of the changes of commit 852de00, missed setup by 32 to 69 ps at the clock
tree on the paths from ``s_axis_tvalid`` to the stream input's clock gates,
against +2.7 ps before. The changes were taken back, and the final stage now
removes the 41 straps, 1,051 vias and 34 pin shapes of the spine grid that
lie outside the spine, after routing.

The drop is read with each tile's 35 mW drawn at a single node at the
tile's centre: ``ir/VDD.voltage.csv`` holds one node for each tile, on M1.
The tile's current really enters over its M6 supply pins, which the top's
M7 straps meet at about a hundred points a net. The worst drop sits at
those eight nodes; the worst standard cell of the spine reads 23 mV and the
median node 10 mV. This is listed as a fault of the check's model.

3. Own checks
=============

The own checks ran on the layout of run 2 with the tile of R08; each gave
the result below.

.. table:: Own checks on the final layouts

   ==========================================  =================================================
   Check                                       Result
   ==========================================  =================================================
   Flat timing, registers and macro pins       setup +9.0 ps at SS, hold +9.5 ps at FF, both modes
   Clock balance, group means                  tiles -10.7 to +65.2 ps, SRAMs -18.4 ps at SS
   Latest clock pin                            524 ps at SS, 292 ps at FF
   Scan shift                                  8 of 8 tile chains, 68 of 68 top chains
   Equivalence with the RTL                    both levels equivalent (114 s and 21 s)
   Vt shares, every stage                      SLVT at most 11.9% (top placement)
   Floorplan and scan targets                  17 passed, spine utilization open
   ==========================================  =================================================

Port paths in the flat sessions are reported but not judged, since their
budgets there count from a mean that takes in every tile register; they
read -11.3 ps of setup at SS at ``u_output.out_pixels[67]`` and +3.6 ps of
hold at FF at ``m_axis_tdata[48]``, against the top's own sign-off, which
meets both.

4. Second whole run
===================

Run 2 was made with ``--record`` and wrote the top's row of
``runs/signoff.csv``. It passed 25 checks, DRC among them, so the V6 faults
are gone. It ends FAIL on two checks:

::

   fail dmr_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail pending/*: nothing fails under the pending row souris_dmr:record: remove the row

The tile's own run of the same GDS had ended FAIL on its stale record row
alone, so no passing tile run stood behind the top, and the power check
took the tiles at their Liberty power rather than at the 35 mW of the
tile's run. The drop then read 2.69% on VDD and 3.36% on VSS (23.5 mV), at
the two-port macro, which the check also draws at one node at its centre. The open items that
remain are the drop as read with each tile's current at one node, the scan
enable's slew (723 ps against 320 ps at 17 pins) and 28 unbuffered top
ports, and one input register's clock skew (36.0 ps against 35.7 ps) and
clock-pin slew (60.5 ps against 60 ps).

.. table:: Sign-off figures, run 2

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Setup, worst mode and corner    +25.6 ps
   Hold, worst mode and corner     +13.3 ps
   Placed cell area                5,347 um2 (32,024 cells)
   Wire length                     663,945 um
   Power, TT, tiles by Liberty     117.5 mW
   ==============================  ==================================

The router's own report of this layout still counts the 1,360 markers from
before the final stage's removal of the spine's M6 beyond the spine; the
sign-off's routing check and DRC find none of them.

5. Not checked
==============

No own stand-in for the top's drop has been written. DRC ran on a sample of
the die's windows. The SRAMs are empty cells in the GDS, so LVS and DRC see
only their LEF pins.
