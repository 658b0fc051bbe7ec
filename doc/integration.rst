.. ===========================================================================
.. integration.rst : Souris-DMR notes for chip integration
.. ===========================================================================

=============================
Souris-DMR integration notes
=============================

1. Block
========

Souris-DMR is placed once, in the raw pipe of the ISP, between the fetch unit
to the west and the demosaic to the east. It is a hardened block in ASAP7
with a core clock of 1.40 GHz and 17 SRAM macros. The top ``souris_dmr``
holds the line buffers, the feeder, the confidence store and the register
file in an SRAM spine that runs west to east across the middle. Four tiles
of ``dmr_tile`` stand in a row above the spine and four below it. Each tile
holds 36,322 placed cells after its Vt-recovery ECO (run R10), and the top
holds 33,313 of its own after routing (run R17), so the block has about
324,000 placed cells. The ports and registers are specified in Souris-DMR
ports and registers.

The outline was fixed from the synthesized areas (Souris-DMR moire detector
and corrector, section 11), and its figures are listed below. They were
read from the routed top's DEF and the tile's abstract.

.. table:: Outline

   ============  ==========  ===========  ============================================
   Item          Width (um)  Height (um)  Position (um)
   ============  ==========  ===========  ============================================
   Die           414.72      207.36       Origin at (0, 0)
   Spine         414.72      50.22        y from 78.03 to 128.25
   Tile          98.93       75.06        Columns at x 3.79, 106.51, 209.28 and 312.00
   ============  ==========  ===========  ============================================

Column j holds ``u_tile_j`` above the spine and ``u_tile_(j+4)`` below it.
The upper row stands on the spine's top edge in orientation R0. The lower
row stands under the spine, mirrored about the x axis, so every tile
presents its pin edge to the spine. The channels are 3.8 um wide between
tiles and at the west and east edges, 2.97 um at the south edge and
4.05 um at the north edge. The 16 line-buffer macros stand in one row in the
spine from x = 38.0 um to 338.7 um, and the two-port macro stands at the
east end.

2. Clocks
=========

The block has two clock ports, listed below. Both clocks are created on their
ports and timed together, and both ports are driven by a BUFx4_ASAP7_75t_R
in the constraints.

.. table:: Clocks

   =================  ===========  ===========  =======================================
   Port               ``func``     ``shift``    Source
   =================  ===========  ===========  =======================================
   ``clk``            714 ps       10 ns        Core clock of the raw pipe
   ``s_axil_aclk``    1,428 ps     10 ns        ``clk`` divided by 2 outside the block
   =================  ===========  ===========  =======================================

The rising edges of ``s_axil_aclk`` must coincide with every other rising
edge of ``clk`` at the ports. The crossing between the two clocks is
synchronous and has no synchronizer, so the chip must keep the two clock
ports in phase. The skew between them must not exceed 20 ps, the
specification's limit. This allowance is added to the uncertainty of every
path between the two clocks, for setup and hold and in both directions,
which gives 45 ps for setup and 28 ps for hold on those paths against
25 ps and 8 ps elsewhere. In the ``shift`` mode the tester drives both ports
at 100 MHz, in phase.

``clk`` enters on M7 at the south centre and feeds a trunk along the middle
of the spine. The trunk has a root at the die centre, a west and an east
branch that feed two taps each, and a tap under each tile column with one
more stage beside it. Each tile clock pin has a buffer of its own beside its
column's tap, fed from the branch, and where needed a short chain, sized to
bring the tile's registers to the top's mean at SS (run R17). The tree below
the taps clocks the top's registers, and every SRAM clock pin has a buffer of its own beside
the leaf buffer of the registers nearest to it. ``s_axil_aclk`` has a small
tree at the east end, behind a chain of 9 delay buffers at its root that
brings its registers to the mean arrival of ``clk`` at SS (run R17).

Inside a tile, the registers follow the tile's clock pin by the insertion
delay of its own tree. The tile's latency files give the figures below for
its 6,638 registers, with a 40 ps edge at the pin. The files of the tile
after its ECO read the same within 0.1 ps.

.. table:: Tile register latency behind the tile clock pin

   ======  =========  ==================
   Corner  Mean (ps)  Range (ps)
   ======  =========  ==================
   SS      164.7      154.4 to 170.5
   TT      123.4      116.4 to 127.9
   FF      99.8       95.0 to 103.7
   ======  =========  ==================

The clock structure is held to the targets below at each corner and mode,
by flat timing of the top with its eight tiles.

.. table:: Clock targets

   ===============================================  ==============================
   Item                                             Target
   ===============================================  ==============================
   Mean arrival of each tile's registers            Within 25 ps of the top's
                                                    registers
   Mean arrival of the SRAM clock pins              Within 25 ps of the top's
                                                    registers
   Latest clock pin of the block                    600 ps
   Registers on port paths, either level            Within 30 ps of the mean
   Clock slew at register pins, TT                  60 ps
   ===============================================  ==============================

3. Resets
=========

Both resets are synchronous and active low, and each must be driven
synchronously to its own clock. The clocks must run while a reset is
asserted. The two resets are independent, and either can be asserted
alone, in mid-traffic, or together with the other, in any order. Their
minimum lengths are listed below.

.. table:: Resets

   ====================  ===============  ==========================
   Port                  Domain           Minimum length
   ====================  ===============  ==========================
   ``rst_n``             ``clk``          2 cycles of ``clk``
   ``s_axil_aresetn``    ``s_axil_aclk``  1 cycle of ``s_axil_aclk``
   ====================  ===============  ==========================

``rst_n`` leaves the registers as they are, and ``s_axil_aresetn`` leaves
the stream running. ``rst_n`` resets the block alone. The fetch unit and the
demosaic are not reset with it and may go on through it. They see the port
values of section 4.2 of the ports and registers datasheet, so an output
beat that is not accepted by assertion edge 2 is withdrawn. A fetch unit that
goes on with a stripe that the reset cut off loses the rest of that stripe,
and its next stripe is processed as after a reset between stripes. The port values during each reset and the outcome of a
reset in mid-transaction are given in Souris-DMR ports and registers,
sections 4 and 5.

4. Stream neighbours and port budgets
=====================================

The fetch unit abuts the west edge and drives ``s_axis_*``. The demosaic sits
across a channel on the east edge and takes ``m_axis_*``. It shares line
timing with the rest of the raw pipe, which is why the latency limit of 24
clocks is fixed. The external delay of each port is the time that the chip
takes outside the block, as an input delay for the inputs and an output
delay for the outputs. The budgets in the functional mode are listed below.
Those of the stream and AXI4-Lite ports are the specification's.

.. table:: Port budgets, drivers and loads in the ``func`` mode

   ==================================  =====  ========  ===================  =====  ===========
   Ports                               Edge   External  Driver               Load   Block share
   ==================================  =====  ========  ===================  =====  ===========
   ``s_axis_*``                        West   290 ps    BUFx2_ASAP7_75t_R    4 fF   399 ps
   ``m_axis_*``                        East   360 ps    BUFx4_ASAP7_75t_R    10 fF  329 ps
   ``s_axil_*``                        South  715 ps    BUFx4_ASAP7_75t_R    10 fF  688 ps
   ``rst_n``                           South  357 ps    BUFx2_ASAP7_75t_R    --     332 ps
   ``scan_en`` and ``scan_in``         South  200 ps    BUFx2_ASAP7_75t_R    --     489 ps
   ``scan_out``                        South  100 ps    --                   10 fF  589 ps
   ==================================  =====  ========  ===================  =====  ===========

The driver is the cell assumed to drive each input, and the load is the
capacitance on each output. The external delay given is the largest. The
smallest is 0 on every port, so the block meets hold with no delay outside
it. The block share is what remains of the period for the path inside the
block, before the setup time of its capturing register, once the largest
external delay and the setup uncertainty of 25 ps are taken. ``rst_n``
comes from the chip's reset register on ``clk`` and feeds only the first
register of its distribution. The scan ports carry no data in this mode.
``s_axis_tready`` and every other output come from registers, so no path
runs through the block from an input port to an output port.

The external delays count from the clock edge at the block's registers,
taken at the register nearest their mean arrival, and not from the clock
port. The chip must therefore clock the neighbours' registers at that
arrival, or take the difference out of their budgets.

In the ``shift`` mode every functional port keeps its functional budget.
The tester drives ``rst_n``, ``scan_en`` and ``scan_in`` up to 3 ns after
the edge and strobes ``scan_out`` 3 ns before the next one, which leaves
7 ns inside the block.

5. Pins
=======

The block has 513 signal pins and its two supply pins. The signal pins are
placed by edge and layer as counted below from the routed top's DEF. The
north edge has none.

.. table:: Signal pins by edge and layer

   ======  ===  ===  ===  =====
   Edge    M4   M6   M7   Total
   ======  ===  ===  ===  =====
   West    84   49   --   133
   East    76   57   --   133
   South   --   --   247  247
   North   --   --   --   0
   Total   160  106  247  513
   ======  ===  ===  ===  =====

Each port group occupies one range of its edge, listed below by the centre
of its outermost pins. The stream pins stay within the spine, and the south
pins reach the spine over the lower tiles on M7.

.. table:: Pin ranges by port group

   ==================================================  =====  ====  ==================
   Ports                                               Edge   Pins  Range (um)
   ==================================================  =====  ====  ==================
   ``s_axis_*``                                        West   133   y 79.06 to 126.30
   ``m_axis_*``                                        East   133   y 87.04 to 121.31
   ``scan_in`` and ``scan_out`` of column 0            South  34    x 3.79 to 53.20
   ``scan_in`` and ``scan_out`` of column 1            South  34    x 106.58 to 126.03
   ``clk``, ``rst_n`` and ``scan_en``                  South  3     x 208.59 to 208.85
   ``scan_in`` and ``scan_out`` of column 2            South  34    x 209.36 to 217.55
   ``scan_in`` and ``scan_out`` of column 3            South  34    x 312.02 to 320.34
   ``s_axil_*``, with ``s_axil_aclk``                  South  108   x 361.55 to 410.83
   ==================================================  =====  ====  ==================

The scan pins of column j stand under the west half of that column and
carry the top's chain j and the chains of ``u_tile_j`` and ``u_tile_(j+4)``
(section 8). The AXI4-Lite pins stand under the east half of column 3,
near the register file.

The supply pins are the M9 straps of the top's grid, 38 of each net over the
whole height of the die, 2.0 um wide. The ``VSS`` straps are centred at
x = 5.4 um and every 10.8 um after it, and the ``VDD`` straps 5.4 um east
of them. Both pins also carry short shapes on M1, M2, M6 and M8 at the west
and east edges, where the straps of those layers end.

6. Layers
=========

The block's signals are routed on M1 to M7, and M8 and M9 carry its power
mesh over the whole die. Chip signals are therefore routed around the block.
The use of each layer by each level is listed below.

.. table:: Layers

   =====  ==============  ================================================================
   Level  Signal layers   Power
   =====  ==============  ================================================================
   Tile   M1 to M6        M1 and M2 rails, M5 straps, M6 straps that are the tile's
                          supply pins
   Top    M1 to M7        M1 and M2 rails, M5 and M6 straps in the spine, M7, M8 and M9
                          over the whole die
   =====  ==============  ================================================================

The tile's abstract blocks the layers listed below, measured from its pin
edge, which faces the spine. It has 228 signal pins, all on M5 at the pin
edge between x = 2.1 um and 96.0 um.

.. table:: Blockages of the tile abstract

   =============  =============================================  ================================
   Layer          Blocked                                        Open to the top
   =============  =============================================  ================================
   M1 to M4       The whole outline                              Nothing
   M5             All but a strip of 0.15 um at the pin edge     The pin strip
   M6             From 25.02 um to the far edge                  A band 25.02 um deep at the
                                                                 pin edge
   M7 to M9       Nothing                                        The whole outline
   =============  =============================================  ================================

The M6 band is the third of the tile's M6 tracks (391 of 1,172) left to the
top, because the 768-bit column fan-out from the spine does not fit in the
spine alone. The top's buses over the tiles run in it. The tile's own M6
supply straps cross the band too, three of ``VSS`` and two of ``VDD``, and
take 6% of its tracks. The top keeps its own M6 straps inside the spine, so
it puts no power on M6 over the bands.

7. Power
========

The top's grid is listed below. On M5, M6, M8 and M9 the two nets
alternate at half the pitch per net. M7 runs in pairs, a ``VSS`` strap
0.3 um west of each ``VDD`` strap, at a ninth of the tile column pitch, so
that a ``VDD`` strap lies over each tile's centre line. M7 crosses every
tile and meets the tile's M6 supply pins through V6 arrays with cuts at
0.08 um, and the M8 and M9 mesh feeds M7 from the bumps. The spine's M5
straps stop at each SRAM's halo of 0.54 um, which holds no row, so that
wires over an SRAM drop into its slice beside the pin edge.

.. table:: Top power grid

   =====  ==========  ==============  ==================================================
   Layer  Width (um)  Pitch per net   Extent
   =====  ==========  ==============  ==================================================
   M1     0.018       0.54 um         Spine rows
   M2     0.018       0.54 um         Spine rows
   M5     0.12        2.7 um          Spine rows, and over each SRAM to its M4 supply pins
   M6     0.288       5.4 um          Spine only
   M7     0.544       11.415 um       Whole die
   M8     1.6         5.4 um          Whole die
   M9     2.0         10.8 um         Whole die, as the supply pins
   =====  ==========  ==============  ==================================================

The tile's grid has M1 and M2 rails, M5 straps of 0.6 um at 5.4 um per net
and M6 straps of 0.288 um at 10.8 um per net, which are its supply pins,
seven of each net across its whole width.

The drop analysis takes its supply from bumps, with the sources listed
below. They stand in ``signoff/souris_dmr.bumps.toml``, which
``flow/top/bumps.py`` writes from the top's DEF.

.. table:: Supply sources assumed by the drop analysis

   ===============================  =================================================
   Item                             Value
   ===============================  =================================================
   Bump pitch                       43.2 um in both directions, for each rail
   Row offset between the rails     Half a pitch (21.6 um)
   First row                        y = 20.0 um for ``VDD``, 41.6 um for ``VSS``
   Columns                          Every fourth M9 strap of the rail
   Pad                              16 um wide, over one M9 strap of its rail
   Feed points                      3 a bump, at the pad centre and 6 um either
                                    side of it along the strap
   Bumps                            50 of ``VDD`` (5 rows), 40 of ``VSS`` (4 rows)
   Feed points in all               150 of ``VDD``, 120 of ``VSS``
   ===============================  =================================================

The bumps are taken as ideal sources. The chip must therefore place supply
bumps on the block's M9 straps at these positions, or the drop must be
computed again with the chip's own. Any drop in the chip's bumps, package
and supply comes on top of the block's 3%.

Static IR drop is limited to 3% of the supply on each rail, measured from
the bumps to the cells. The drops of the two levels add, so the budget is
split between them as listed below with the figures read so far.

.. table:: Static IR-drop budget per rail

   =====  ======  ======================================  =============================================
   Level  Share   Path                                    Figure
   =====  ======  ======================================  =============================================
   Top    2.25%   Bumps to the tile supply pins and to    Sign-off after the ECO, ``VDD`` 1.50% and
                  the spine's cells and macros            ``VSS`` 1.91%, own check ``VDD`` 0.92% and
                                                          ``VSS`` 1.30% (run R20), estimates
   Tile   0.75%   Tile supply pins to the tile's cells    ``VDD`` 0.58% (run R08)
   =====  ======  ======================================  =============================================

The top's figures rest on the SRAM estimates and on the tile's abstract,
and take the sign-off power run's figure of every cell. The sign-off's drop
check puts each tile's current at the middle of each of its M6 pins, on
the tile's centre line, and the top's grid puts a ``VDD`` M7 strap over
that line (run R17). The own check spreads each tile's current over its M6
supply pins.

The power figures behind the drop analysis are listed below, with the
tile's after its ECO. All are at TT.

.. table:: Power at TT

   ====================================  ==========  ====================================
   Load                                  Power       Source
   ====================================  ==========  ====================================
   Tile, on the sign-off workload        35.0 mW     Run R08, each of eight
   Tile after its ECO                    34.65 mW    Run R10, each of eight
   ``fakeram_256x64``                    1.5 mW      Specification's estimate, each of 8
   ``fakeram7_256x32``                   0.9 mW      Specification's estimate, each of 8
   ``fakeregfile_128x64``                1.0 mW      Specification's estimate
   Top's own cells                       25.65 mW    Run R11, on the layout of run R09
   ====================================  ==========  ====================================

With the closed tiles the block draws about 326 mW, 465.6 mA at 0.7 V
(run R11). That total is an estimate, because it rests on the SRAM
estimates and on a top's layout before the present outline.

8. Scan and reset hook-up
=========================

The block has 68 scan chains, 4 at the top and 8 in each tile, numbered as
in Souris-DMR ports and registers, section 6. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and chains 4+8k to 11+8k belong to tile
k. Every flop is a scan flop, every clock gate is an integrated gate whose
test enable is ``scan_en``, and a chain that crosses from one clock tree
to the other has a lockup latch. The present layout has one, in chain 3,
which also carries the 62 registers of ``s_axil_aclk``. Scan insertion of
this layout gave 829 or 830 flops in each tile chain and 1,857 or 1,858
in each of the top's chains. ``scan_en`` must be 0 in the functional mode
and 1 in the ``shift`` mode.

``scan_en`` enters at the south centre beside ``clk`` and ``rst_n``. One
buffer, where its wire enters the spine, drives the whole scan enable tree,
which has four BUFx12f_ASAP7_75t_R a level above its leaves. Every scan
input meets one buffer before it reaches a tile pin.

``rst_n`` passes two registers at the top and one more in each tile.
``s_axil_aresetn`` enters with the AXI4-Lite pins and is used directly by
the register file.

9. Vt mix and the Vt-recovery ECO
=================================

The product's Vt mix is reached by an ECO on the closed databases, once each
level has closed. The targets are listed below and apply to the tile and to
the top.

.. table:: Vt targets

   ==========================  ===============================================
   Target                      Stage
   ==========================  ===============================================
   SLVT at most 32% of cells   Every stage of the flow
   RVT at least 35% of cells   After the Vt-recovery ECO
   ==========================  ===============================================

The ECO swaps LVT and SLVT logic cells for their RVT twins, or SLVT cells for
their LVT twins, of the same function, size and pins. No cell moves, no net
is routed again, and the clock tree buffers and clock gates keep their
masters. Each level's guard, in ``flow/<level>/eco_guard.tcl``, sets the
slack that a swap must leave at every corner and mode, setup and hold, in
the flow's terms. The guards were set from an endpoint-by-endpoint
comparison of the flow's timing with the sign-off's (run R18), so that
each level keeps its closed sign-off slack less at most 2 ps. They are
listed below.

.. table:: ECO guards in the flow's terms

   ============  ============  ===========  ======================================
   Level         Setup guard   Hold guard   Reason
   ============  ============  ===========  ======================================
   ``dmr_tile``  9.5 ps        10.0 ps      sign-off reads setup 1.7 ps or more
                                            above the flow, hold up to 2.3 ps
                                            below
   top           16.0 ps       18.5 ps      sign-off reads setup up to 5.8 ps and
                                            hold up to 6.7 ps below the flow
   ============  ============  ===========  ======================================

A swap is judged at its own pins, at the drivers of its inputs and at the
pins of its loads. Each corner is then timed again alone, and the swaps on
or beside any path under the guard less 1 ps go back; a path without a
swap passes only where it is no worse than before. The sign-off of each
level after its ECO holds the ports, logic, placement, clock tree, pins,
outline and every metal and via layer of the closed database, so the pin
map and the abstracts of sections 5 and 6 hold after the ECO too.

Each ECO round also times the level's swaps in a flat session of the top
with its tiles at SS and FF, and every cell of a flat path under 8.0 ps of
setup or 8.5 ps of hold that holds a swap keeps its old master in the next
round (runs R16 and R18).

The tile's ECO (run R18) kept 5,154 swaps. Its figures are listed below.

.. table:: Tile before and after its ECO (run R18)

   ====================================  ===============  ===============
   Figure                                Closed tile      After the ECO
   ====================================  ===============  ===============
   RVT, LVT, SLVT by count (%)           69.6, 24.8, 5.6  82.1, 16.0, 1.9
   Leakage, Liberty sum, TT              53.56 uW         31.46 uW
   Leakage, sign-off power check, TT     38.7 uW          22.3 uW
   Worst setup, ``func``, SS, sign-off   +12.3 ps         +11.9 ps
   Worst hold, ``func``, FF, sign-off    +9.5 ps          +10.0 ps
   ====================================  ===============  ===============

Every sign-off check that ran on the tile after its ECO passed. The top's
ECO (run R18) kept 4,419 swaps, took the top from 81.3% to 93.4% RVT by
count and its own cells' TT leakage from 132.18 to 31.62 uW, and left the
top's sign-off setup at +10.9 ps and hold at +13.1 ps. The flat run of both
post-ECO levels reads setup +9.0 ps at SS and hold +10.6 ps at FF, as
before the ECO.

10. Hand-off views
==================

``make handoff`` collects the views listed below into ``build/handoff``,
one folder a level, each from its source stage. Every layout view is taken
after the Vt-recovery ECO. Timing is signed off at SS (0.63 V, 100 C), with
hold also at FF, 5% OCV and a 10% derate on the typical-only SRAM views, so
figures that rest on those views are estimates.

.. table:: Hand-off views

   ============================  =====  ===================================  ===========================================
   File                          Level  Contents                             Source stage
   ============================  =====  ===================================  ===========================================
   ``souris_dmr.gds``            Top    Top layout with the eight tiles      GDS merge of the top's ECO DEF with the
                                        merged                               tile's ECO GDS and the kit's cells
   ``souris_dmr.v``              Top    Netlist                              Top ECO
   ``souris_dmr.spef``           Top    Extracted parasitics                 Top ECO, extraction of its database
   ``swaps.tsv``                 Top    Cells swapped and their new masters  Top ECO
   ``souris_dmr.func.sdc``       Top    Constraints of the ``func`` mode     ``constraints/``
   ``souris_dmr.shift.sdc``      Top    Constraints of the ``shift`` mode    ``constraints/``
   ``dmr_tile.gds``              Tile   Tile layout                          GDS merge of the tile's ECO DEF with the
                                                                             kit's cells
   ``dmr_tile.v``                Tile   Netlist                              Tile ECO
   ``dmr_tile.spef``             Tile   Extracted parasitics                 Tile ECO, extraction of its database
   ``swaps.tsv``                 Tile   Cells swapped and their new masters  Tile ECO
   ``dmr_tile.lef``              Tile   Abstract                             View step on the tile's ECO database
   ``dmr_tile_*.lib``            Tile   Timing views at SS, TT and FF        View step on the tile's ECO database,
                                                                             timed on its extracted wires, one
                                                                             session a corner
   ``dmr_tile_*.latency``        Tile   Mean register latency, one file a    View step, with the timing views
                                        corner
   ``dmr_tile.func.sdc``         Tile   Constraints of the ``func`` mode     ``constraints/``
   ``dmr_tile.shift.sdc``        Tile   Constraints of the ``shift`` mode    ``constraints/``
   ============================  =====  ===================================  ===========================================

The hand-off holds no abstract or timing view of the top itself. The chip
times the block from the top's netlist and SPEF, with the tile's timing
views, the kit's cell libraries and the SRAMs' typical views. The kit has
no GDS of the SRAMs, so they stay empty cells under their names in the top's
GDS. The SDC files read the sign-off installation's procedures that find
the register nearest the mean clock arrival, so a chip flow that reads them
needs those procedures. The views were built by ``make handoff`` from the
layouts of run R17.

11. Spare cells and metal-only changes
======================================

Each level carries clusters of spare cells in its base layer
(Souris-DMR moire detector and corrector, section 11.2), 16 in the tile
and 56 at the top, when built with ``TILE_SPARES=1`` and ``TOP_SPARES=1``.
The hand-off views of this release come from the default build, which has
no spares yet, since the top has not closed with them (run R19).
For a level with spares, ``make handoff`` writes a list of them
(``dmr_tile_spares.tsv`` and ``souris_dmr_spares.tsv``) with the instance,
cell, Vt, place and cluster of every spare, taken from the level's
post-ECO DEF by ``checks/spares.py``. A level whose spares are listed as
pending gets no list, so this release's hand-off has none. In the tile
built with its spares every placed cell lies within 21.65 um of a
cluster's centre, against a bound of 25 um.

A spare flop at the top hangs on a twin of the leaf buffer nearest it, fed
from that leaf's own net, so that it arrives with the registers around it
and needs no new branch. No routed top with spares has measured that
against the clock-balance targets of section 2 yet (run R19). In the tile
the spare flops are sinks of the tree builder, balanced like every other
register.

A functional change that the spares can carry is made in the metal and via
layers of the post-ECO database, in the steps below.

1. Synthesize the changed RTL and find the registers whose fan-in cones
   differ. Map each new gate to a spare of the cluster nearest the logic
   that it joins.
2. Disconnect each used spare input from its cluster's tie net
   (``spare_NN_lo``) and connect it to the new signal. Connect the used
   spare output to its loads. Leave the tie cell in place, since other
   spares of the cluster keep their ties.
3. A spare flop is already clocked from a leaf of the tree beside it and
   sits on a scan chain, so only its data input and its output change. A
   new register takes the level's synchronous reset through the cluster's
   AND gate or multiplexer.
4. Remove the wires of every changed net, route them again incrementally,
   and extract. No cell may move, so the sign-off's frozen check holds
   ``base_layers`` against the post-ECO database.
5. Sign off the level again with the changed RTL as its reference. Each
   post-ECO level of a release with spares is to keep at least 7 ps of setup and
   hold in both modes for the new wires, and the flat run of the top with
   its tiles 7 ps at SS and FF. No layout with spares has reached its
   recovery yet, so these margins are targets, not figures.

A change that needs more cells than one cluster, or a cell that no cluster
has, takes the nearest clusters together or a base-layer change.

12. Not checked
===============

The items below have not been checked for this block, or were checked and
stay open.

- Antenna rules, which ASAP7 lacks.
- SRAM timing, which rests on typical-only views with a 10% derate, and
  SRAM power, which rests on the specification's estimates. The contents of
  the SRAMs are absent from the GDS, so the layout checks see only their
  outlines.
- Chip-level timing with the real fetch unit and demosaic. The ports are
  judged against their budgets alone.
- The clock-port skew of 20 ps, which is the chip's to hold.
- The drop through the chip's bumps and package.
- Flat port paths against the top's own registers. The flat run counts
  port budgets from the mean clock arrival of all registers, tiles
  included, and the top's sign-off counts them from the top's registers
  alone (run R16).
