.. ===========================================================================
.. integration.rst : Souris-DMR notes for chip integration
.. ===========================================================================

=============================
Souris-DMR integration notes
=============================

1. Block
========

Souris-DMR is placed once, in the raw pipe of the ISP, between the fetch unit
to the west and the demosaic to the east. It is a hardened block of about
308,000 placed cells and 17 SRAM macros in ASAP7, with a core clock of
1.40 GHz. The top ``souris_dmr`` holds the line buffers, the feeder, the
confidence store and the register file in an SRAM spine that runs west to east
across the middle, with four tiles of ``dmr_tile`` above it and four below.
The outline is a 2:1 rectangle of 421.2 um by 210.6 um, derived from the
synthesized areas (specification, section 11). It is fixed at RTL freeze. The ports and registers are specified in Souris-DMR ports and
registers.

2. Clocks
=========

The block has two clock ports, listed below. Both clocks are created on their
ports and timed together.

.. table:: Clocks

   =================  ===========  ===========  ===================================
   Port               ``func``     ``shift``    Source
   =================  ===========  ===========  ===================================
   ``clk``            714 ps       10 ns        Core clock of the raw pipe
   ``s_axil_aclk``    1,428 ps     10 ns        ``clk`` divided by 2 outside the block
   =================  ===========  ===========  ===================================

The rising edges of ``s_axil_aclk`` must coincide with every other rising edge
of ``clk`` at the ports. The crossing between the two is synchronous and has
no synchronizer, so the chip must keep the two clock ports in phase. The skew
between them must not exceed 20 ps, the specification's limit. This allowance
is added to the uncertainty of every path between the two clocks, for setup
and hold and in both directions, which gives 45 ps for setup and 28 ps for
hold on those paths against 25 ps and 8 ps elsewhere. In the ``shift`` mode
both ports must carry 100 MHz.

Inside the block, ``clk`` enters at the south centre and runs as a trunk along
the spine, with a tap under each tile column. The tree is balanced to the tile
clock pins from the insertion delay of the tile's timing view.
``s_axil_aclk`` has a small tree at the east end, balanced against the ``clk``
taps at the shadow registers.

3. Resets
=========

Both resets are synchronous and active low, and each must be driven
synchronously to its own clock. The clocks must run while a reset is asserted.
The two are independent, and either can be asserted alone, in mid-traffic,
or together with the other, in any order. Their minimum lengths and
distribution are listed below.

.. table:: Resets

   ====================  ===============  ==========================  =================================
   Port                  Domain           Minimum length              Distribution inside the block
   ====================  ===============  ==========================  =================================
   ``rst_n``             ``clk``          2 cycles of ``clk``         2 registers at the top, 1 more
                                                                      in each tile
   ``s_axil_aresetn``    ``s_axil_aclk``  1 cycle of ``s_axil_aclk``  None, used directly
   ====================  ===============  ==========================  =================================

``rst_n`` leaves the registers as they are, and ``s_axil_aresetn`` leaves the
stream running. The port values during each
reset and the outcome of a reset in mid-transaction are given in Souris-DMR
ports and registers, sections 4 and 5.

4. Stream neighbours and port budgets
=====================================

The fetch unit abuts the west edge and drives ``s_axis_*``. The demosaic sits
across a channel on the east edge and takes ``m_axis_*``. It shares line
timing with the rest of the raw pipe, which is why the latency limit of 24
clocks is fixed. The external delay of each interface is the time that the
chip takes outside the block, as an input delay for the inputs and an output
delay for the outputs. The budgets below are the specification's.

.. table:: Port budgets in the func mode

   ==============  =====  =============  ===================  =====  ===========
   Ports           Edge   External       Driver               Load   Block share
   ==============  =====  =============  ===================  =====  ===========
   ``s_axis_*``    West   0 to 290 ps    BUFx2_ASAP7_75t_R    4 fF   399 ps
   ``m_axis_*``    East   0 to 360 ps    BUFx4_ASAP7_75t_R    10 fF  329 ps
   ``s_axil_*``    South  0 to 715 ps    BUFx4_ASAP7_75t_R    10 fF  688 ps
   ==============  =====  =============  ===================  =====  ===========

The driver is the cell assumed to drive each input, and the load is the
capacitance on each output. The block share is what remains of the period for
the path inside the block, before the setup time of its capturing register,
once the largest external delay and the setup uncertainty of 25 ps are taken.
The smallest external delay is 0, so the block meets hold with no delay
outside it. ``s_axis_tready`` and every other output
come from registers, so no path runs through the block from an input port to
an output port. The specification gives no external delay for ``rst_n`` or
for the scan ports.

5. Pins
=======

The pins are placed by edge as listed below. The north edge has none. Their
positions along each edge are given by the block's LEF.

.. table:: Pins by edge

   ======  ===========================================  ====
   Edge    Ports                                        Pins
   ======  ===========================================  ====
   West    ``s_axis_*``                                 133
   East    ``m_axis_*``                                 133
   South   ``clk`` and ``rst_n``, at the centre         2
   South   ``s_axil_*``                                 108
   South   ``scan_en``, ``scan_in``, ``scan_out``       137
   Total                                                513
   ======  ===========================================  ====

6. Layers
=========

The block uses every metal layer of the kit, so chip signals are routed around
it. The use of each layer by each level is listed below.

.. table:: Layers

   =====  ==============  ==============================================================
   Level  Signal layers   Power
   =====  ==============  ==============================================================
   Tile   M1 to M6        M1 rails, M5 straps, M6 straps outside the band, pins on M6
   Top    M1 to M7        M8 and M9 mesh, stacked down through M7 to the tile power pins
   =====  ==============  ==============================================================

One third of the M6 tracks of each tile is left to the top, as a band along
the tile's spine edge, because the 768-bit column fan-out from the spine does
not fit in the spine alone. The M5 straps under the band are widened, because
the rows there are fed from one side only. The south pins reach the spine over
the lower tiles on M7.

7. Power
========

The SRAM power figures are the specification's estimates, listed below.
Logic power has not been estimated yet. It will come from the activity of the
testbench's workload run, which has not run yet.

.. table:: SRAM power estimates

   ======================  =====  ===========  =========
   Macro                   Count  Each         Total
   ======================  =====  ===========  =========
   ``fakeram_256x64``      8      1.5 mW       12.0 mW
   ``fakeram7_256x32``     8      0.9 mW       7.2 mW
   ``fakeregfile_128x64``  1      1.0 mW       1.0 mW
   Total                   17                  20.2 mW
   ======================  =====  ===========  =========

Static IR drop is limited to 3% of the supply on each rail, measured from the
feed points of the M8 and M9 mesh to the cells. The drops of the two levels
add, so the budget is split between them as listed below.

.. table:: Static IR-drop budget per rail

   =====  ======  ===========================================
   Level  Share   Path
   =====  ======  ===========================================
   Top    2.25%   Mesh feed points to the tile power pins and the spine's cells
                  and macros
   Tile   0.75%   Tile power pins to the tile's cells
   =====  ======  ===========================================

The specification does not yet give the bump pitch that feeds the mesh.
Neither drop has been computed yet.

8. Scan
=======

The block has 68 scan chains on the south edge, 4 at the top and 8 in each
tile, numbered as in Souris-DMR ports and registers, section 6. Every flop is
a scan flop, every clock gate is an integrated gate whose test enable is
``scan_en``, and a chain that crosses from one clock tree to the other has a
lockup latch. ``scan_en`` must be 0 in the functional mode and 1 in the
``shift`` mode, in which both clocks run at 100 MHz. Scan is inserted after
the floorplan, and the chain lengths are not known before then.

9. Vt mix
=========

The block is closed first and then brought to the Vt mix of the product by an
ECO on the frozen database. The targets are listed below and apply to every
level.

.. table:: Vt targets

   ==========================  ===============================================
   Target                      Stage
   ==========================  ===============================================
   SLVT at most 32% of cells   Every stage of the flow, in each tile and at the top
   RVT at least 35% of cells   After the Vt-recovery ECO, in each tile and at
                               the top
   ==========================  ===============================================

The Vt shares and the leakage at TT are reported per level before and after
the ECO, with no setup or hold violation at any corner. Neither has been
measured yet.

10. Hand-off views
==================

The block is handed over as the views listed below, together with the
Vt-recovery ECO and its reports. Timing is signed off at SS (0.63 V, 100 C),
with hold also at FF, 5% OCV and a 10% derate on the typical-only SRAM views,
so figures that rest on those views are estimates.

.. table:: Hand-off views

   ===========  ==========================================================
   View         Contents
   ===========  ==========================================================
   GDS          Top layout with the eight tiles merged
   LEF          Abstract of the top for chip placement, and of the tile
   Liberty      Timing view of the top at SS, TT and FF
   Netlist      Netlists of the top and the tile after the ECO
   SPEF         Extracted parasitics of each level
   SDC          Constraints of the ``func`` and ``shift`` modes
   ===========  ==========================================================

None of these views has been built at this revision.
