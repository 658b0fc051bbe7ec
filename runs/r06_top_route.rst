.. ===========================================================================
.. r06_top_route.rst : top clock tree, routing, fill and GDS
.. ===========================================================================

=======================================
R06 Top clock tree, routing and GDS
=======================================

1. Runs
=======

The placed top of R04 was taken through the clock tree, global and detailed
routing, fill and GDS by ``make gds-top picture-top``, with the tile views
that the routed tile gives (insertion delay 127 ps at SS and 73 ps at FF in
its timing view). Setup and hold were repaired at the slow and fast corners
together. The same layout was then checked by the sign-off command with
``--only slack,clocks,electrical``. Every figure rests on the typical-only
SRAM views with their 10% derate and on the tile's timing views, not on flat
timing, so all of them are estimates.

Five full runs decided something. Each run below kept the changes of the one
before it, but for run 4, which was taken back. Slacks of the flow are on
extracted wires at the end of the final stage; those of sign-off are its
own.

.. table:: Full runs of the top

   ===  ==================================================  ====================  ======================================
   Run  Change                                              Flow SS setup / hold  Sign-off
   ===  ==================================================  ====================  ======================================
   1    trunk, one tree below the taps, SRAM clock pins     +11.6 / +9.2 ps       hold -5.6 ps at ``scan_in[0]``;
        hung on the nearest leaf net                                              clock-pin slew 118 ps at TT;
                                                                                  ``scan_en`` slew 620 ps; two ports
                                                                                  without a buffer
   2    SDC read again on each set of wires, ``scan_en``    +13.2 / +10.5 ps      slack and electrical met; 10 port
        entry buffer, port buffers, a twin leaf buffer                            registers up to 38.6 ps early
        for each SRAM, post-route hold margin 5 ps                                against 35.7 ps
   3    early port registers delayed by one buffer          +30.4 / +13.1 ps      slack met; one SI pin at 340 ps
        on their leaf net                                                         against 320 ps; one port register
                                                                                  46.9 ps late
   4    slew repair on extracted wires, two rounds          +0.3 / +13.1 ps       not run: the SI pin stayed at 355 ps
                                                                                  in the flow, and setup lost 30 ps
   5    run 3 with slews kept 20% under their limits at     +25.2 / +14.0 ps      slack and clocks met; one clock-pin
        the tree, and sink clusters of 20 um at most                              driver of an SRAM at 382 ps against
                                                                                  320 ps
   ===  ==================================================  ====================  ======================================

Two trials of the tree came before these. Trees built on each tap net alone
left the clock gates' nets unbuffered, so the output queue's gates (99
registers each) and the confidence store's gate (262) reached 1.6 ns of slew
and 500 ps of skew. Built with timing in view, the one tree below the taps
left registers 55 ps before the mean, against 35 ps when built for skew
alone.

2. Clock structure
==================

``clk`` enters at the south centre and drives a root buffer in bank 4's
slice. Two branch buffers halfway to the outer columns each feed two taps,
one under each tile column's clock pins, all in the middle of the spine, so
the trunk is balanced by its geometry. The tree builder grows one tree below
the four taps, balanced as a whole with the clock gates' branches, and reads
the tile's insertion delay from its view, so the tile clock pins are reached
that much earlier. Each SRAM clock pin is taken off the net before the tree
is built and then gets a twin of the leaf buffer that clocks its nearest
registers. ``s_axil_aclk`` has its own small tree with eight buffers at its
root, in the east end, which bring its mean arrival within half a buffer of
that of ``clk`` at SS.

The clock figures of run 5 at placement estimates are given below, in ps;
the arrivals are the mean over all registers.

.. table:: Clock arrival after the tree (placement estimates)

   ======  =========  ================  ===============  =================  ============
   Corner  ``clk``    Registers         Port registers   ``s_axil_aclk``    Tile pins
   ======  =========  ================  ===============  =================  ============
   SS      397.8      -39.2 to +42.7    +22.5 at most    388.4              250 to 303
   FF      225.8      -17.8 to +22.6    -15.1 at most    207.2              142 to 174
   ======  =========  ================  ===============  =================  ============

With the tile's insertion delay of 127 ps at SS the tile registers sit at
377 to 430 ps, from 21 ps before to 32 ps after the top's mean.

3. Diagnosis and fixes
======================

The hold miss of run 1 came from the register that the SDC takes for the
mean clock arrival. The flow read the SDC before any wires were estimated, so
its reference register lay 15 ps from the mean that sign-off finds on the
extracted wires. The SDC is now read again after each estimate and after
extraction.

The clock-pin slew of run 1 came from the SRAM clock pins, 25 fF each, hung
on a leaf net beside its registers. Its edges reached 118 ps at typical at
21 registers of the confidence store. Each SRAM now gets its own buffer,
a twin of that leaf's buffer on the same input net.

``scan_en`` is held by case analysis in this mode, so no repair buffered
its port net, which ran 330 um from the south pin to both halves of its
buffer tree. A buffer where the wire enters the spine now takes that load.
``s_axis_tvalid`` and ``m_axis_tready`` met gates straight from their pins
in the placed netlist; every input that meets a gate now gets a buffer.

Sign-off's port check of run 2 read these lines, which decided the port
register step of run 3::

    fail port_skew/func/SS/clk: 0.038641 ns (at most 0.0357),
      u_output.out_pixels[44]$_DFFE_PP_/CLK at 0.3611, mean 0.3997;
      10 of 216 port registers over

The output stage's registers sit behind the queue's gated branches and
arrive early. Port registers more than 15 ps before the mean at the slow
corner now get one buffer ahead of their clock pins on each leaf net (six
buffers, 26 registers in run 5).

In run 3 one register, ``u_stream_in.s0_stripe_last``, came 46.9 ps late at
SS. It was the only load of a leaf buffer 38 um away, behind the stream
input's clock gate, and its routed wire ran along the crowded strip under
the banks. Sink clusters are now held to 20 um. The SI pin of
``u_conf_store.g_capture[4].conf[4]`` ends a scan wire that comes out longer
once routed. Run 4 let the post-route repair mend slews as well, which left
that pin at 355 ps and took 30 ps of setup, so it was taken back; repair at
the tree now keeps slews 20% under their limits instead.

4. Result
=========

The figures of run 5 are given below. At placement (R04) setup was met by
39 ps at SS on estimated wires, and hold was not timed.

.. table:: Top after routing (run 5)

   ============================  ============================  ============================
   Figure                        Flow                          Sign-off
   ============================  ============================  ============================
   Setup, SS                     +25.2 ps                      +27.0 ps
   Hold, SS                      +14.0 ps                      +11.9 ps
   Setup, FF                     +162.7 ps                     +163.3 ps
   Hold, FF                      +5.4 ps                       +5.0 ps
   Port register skew            +22.5 ps (placement)          29.8 ps (limit 35.7)
   Clock latency                 398 ps SS, 226 ps FF          385 ps SS, 212 ps FF
   Clock-pin slew at TT          not measured                  57.2 ps (limit 60)
   Global-route overflow         0, at most 138% of detailed   not run
                                 capacity in the spine
   Router markers                1,360                         not run
   Cell area                     5,447 um2                     not run
   ============================  ============================  ============================

The clock tree took 40 s, routing 19 minutes (18 of them in the first
detailed route), fill, extraction and the final views 10 s, and the GDS
18 s, on four cores. The sign-off run took 13 minutes. The tree and its
repairs added 539 clock buffers and 6,649 hold buffers in all, and the
clusters of 20 um made the detailed route three times as long as in run 3.
Sign-off's clock skew figure is 98 ps over all registers, and the mean
arrival of ``s_axil_aclk`` is 375 ps at SS against 385 ps for ``clk``.

The router leaves no marker on a signal net. The markers that remain belong
to the floorplan. Of them, 1,332 are V6 cut spacing between supply vias over
the four upper tiles: the M6 straps of the spine's grid run on past the
spine to 178 um, because their count is that of VDD and VSS pairs over half
the pitch, and their vias to M7 land beside the tiles' own supply shapes in
the band. The other 28 are M1 to M4 spacing between neighbouring banks,
whose SRAMs stand 0.01 um apart. Both were confirmed in a scratch copy of the
floorplan, where a strap count over the whole pitch and the 256x32 macro
snapped 0.1 um away from the next bank left 8 of the 1,360 markers.

The one electrical miss is ``clk_sram_16``, the twin buffer of the
two-port macro. It copies a small leaf buffer and drives both of the
macro's clock pins, 11 um from its nearest register, at 382 ps against the
320 ps limit. The twin should take at least a BUFx6f where it drives both
pins; that change has not been run.

5. Open and unchecked
=====================

The full sign-off was not run, and neither were its routing, DRC, LVS, IR
and power checks. The routing check will fail on the floorplan's markers
above until the floorplan changes. The SRAMs have no GDS in the kit and are
empty cells in the top's GDS. Flat timing across the tiles was not run, so
paths inside the tiles and the tile registers' real arrivals are unchecked.
Antenna rules were not checked, as ASAP7 has none. The rows
``souris_dmr:slack`` and ``souris_dmr:clocks`` of the open-items list now
fail their checks, as nothing is left under them. The flow's own timing
used the two corners in one session; the typical corner was timed by
sign-off only.
