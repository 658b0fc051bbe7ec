.. ===========================================================================
.. r18_eco_guard.rst : Vt recovery judged in the sign-off's terms
.. ===========================================================================

================================================
R18 Vt recovery judged in the sign-off's terms
================================================

1. Runs
=======

Release 1.0 (R17) recovered leakage on both levels with a guard of 5 ps of
the flow's own slack. The sign-off then read the top at setup +1.0 ps and
the tile at +7.0 ps, against +11.1 ps and +12.3 ps before the recovery.
This record times the post-ECO layouts of release 1.0 in the flow and in
the sign-off endpoint by endpoint, sets each level's guard from that, and
runs the recovery again on the unchanged layouts of release 1.0.

The layouts before the ECO are those of commit db27851. The build of
R17 was kept, and ``make release-layouts`` compared its ``final.def`` and
``final.gds`` of both levels with ``runs/release_1.0.sha256`` (written by
``sha256sum`` from the same build, whose top DEF and tile files a clean
clone's CI run had reproduced in R17). The check was seen to fail on a
copy of the hash list with one digit changed, and on a file missing from
the list. No RTL, constraint, floorplan, clock or route file changed.

2. Correlation
==============

``make eco-correlation`` times each post-ECO level in three kinds of flow
session and tabulates them beside the sign-off's timing tables
(``timing/func/SS/sta.tsv`` and ``FF``) with ``flow/common/correlate.py``.
It was run on a copy of release 1.0's ECO databases and of R17's whole
sign-off runs. The sessions are listed below.

.. table:: Flow sessions of the correlation

   ======================  ==================================================
   Session                 What it loads
   ======================  ==================================================
   ECO session             all three corners and both modes, as the ECO's own
   Flow, one corner        SS or FF alone, as the ECO's checks and the sign-off
   Flow on sign-off wires  SS or FF alone, with the sign-off's SPEF of the
                           corner in place of the flow's
   ======================  ==================================================

The launch, data and capture columns split the difference between the
flow on the sign-off's wires and the flow on its own wires, as each part
moves the slack. A row whose worst path starts elsewhere on the two sets of
wires is not split. ``correlate.py`` was seen to fail on flow tables
without rows and on a flow table that lacks one of the 20 worst endpoints.
The top's 20 worst sign-off setup endpoints are listed below.

.. table:: Top after release 1.0's ECO, 20 worst sign-off setup endpoints at SS (ps)

   ======================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================
   Endpoint                                Startpoint                      Sign-off  ECO session  Flow, one corner  Flow on sign-off wires  Difference  Launch  Data  Capture  Cause
   ======================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================
   u_output.g_entry[20].u_gate.u_cell/ENA  u_tile_0/pix_valid              +1.0      +6.0         +6.0              +0.6                    -5.0        -1.8    -1.2  -2.5     wires, capture clock
   u_feed_3.s3_window[59]$_DFFE_PP_/D      ...sram_low.u_macro/rd_out[47]  +1.5      +5.5         +5.5              +1.4                    -4.0        -0.6    +0.9  -4.4     wires, capture clock
   u_output.g_entry[19].u_gate.u_cell/ENA  u_tile_0/pix_valid              +1.8      +5.8         +5.8              +1.3                    -4.0        -1.8    -0.4  -2.3     wires, capture clock
   u_feed_2.s3_window[5]$_DFFE_PP_/D       ...sram_low.u_macro/rd_out[29]  +1.9      +6.9         +6.9              +1.7                    -5.1        -0.6    +0.5  -5.1     wires, capture clock
   u_output.out_pixels[3]$_DFFE_PP_/D      u_tile_0/pix_data[3]            +1.9      +7.2         +7.2              +1.8                    -5.3        -2.2    +1.2  -4.4     wires, capture clock
   u_feed_3.s3_window[58]$_DFFE_PP_/D      ...sram_low.u_macro/rd_out[46]  +2.0      +5.2         +5.2              +1.9                    -3.2        -0.5    +1.6  -4.5     wires, capture clock
   u_output.out_pixels[79]$_DFFE_PP_/D     u_tile_0/pix_valid              +2.2      +5.5         +5.5              +1.7                    -3.3        -1.8    +3.1  -5.1     wires, capture clock
   u_feed_3.s3_window[70]$_DFFE_PP_/D      ...sram_low.u_macro/rd_out[46]  +2.3      +5.3         +5.3              +2.2                    -2.9        -0.5    +2.4  -5.0     wires, capture clock
   u_output.g_entry[23].u_gate.u_cell/ENA  u_tile_0/pix_valid              +2.3      +5.4         +5.4              +1.9                    -3.1        -1.8    +0.5  -2.2     wires, capture clock
   u_output.g_entry[13].u_gate.u_cell/ENA  u_tile_0/pix_valid              +2.3      +6.9         +6.9              +1.9                    -4.6        -1.8    -0.8  -2.5     wires, capture clock
   u_feed_2.s3_window[29]$_DFFE_PP_/D      ...sram_low.u_macro/rd_out[29]  +2.5      +6.8         +6.8              +2.3                    -4.4        -0.6    -0.2  -3.8     wires, capture clock
   u_output.g_entry[16].u_gate.u_cell/ENA  u_tile_0/pix_valid              +2.6      +7.6         +7.6              +2.2                    -5.0        -1.8    -1.2  -2.4     wires, capture clock
   u_output.g_entry[2].u_gate.u_cell/ENA   u_tile_0/pix_valid              +2.8      +7.0         +7.0              +2.4                    -4.2        -1.8    -0.9  -2.0     wires, capture clock
   u_output.g_entry[0].u_gate.u_cell/ENA   u_tile_0/pix_valid              +3.1      +8.1         +8.1              +2.7                    -5.0        -1.8    -1.1  -2.6     wires, capture clock
   u_output.out_pixels[58]$_DFFE_PP_/D     u_tile_0/pix_valid              +3.2      +6.4         +6.6              +2.7                    -3.2                               other worst startpoint
   u_output.g_entry[21].u_gate.u_cell/ENA  u_tile_0/pix_valid              +3.5      +8.3         +8.3              +3.1                    -4.8        -1.8    -1.1  -2.4     wires, capture clock
   u_feed_3.s3_window[175]$_DFFE_PP_/D     ...ram_high.u_macro/rd_out[27]  +3.6      +6.6         +6.6              +3.4                    -3.0        -0.2    +0.7  -3.8     wires, capture clock
   u_output.g_entry[18].u_gate.u_cell/ENA  u_tile_0/pix_valid              +3.7      +7.9         +7.9              +3.3                    -4.2        -1.8    -0.6  -2.3     wires, capture clock
   u_output.g_entry[4].u_gate.u_cell/ENA   u_tile_0/pix_valid              +3.8      +7.8         +7.8              +3.4                    -4.0        -1.8    -0.2  -2.4     wires, capture clock
   u_output.out_pixels[95]$_DFFE_PP_/D     u_tile_0/pix_valid              +3.8      +7.0         +7.0              +3.4                    -3.2        -1.8    +2.3  -4.2     wires, capture clock
   ======================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================

The tile's 20 worst sign-off setup endpoints are listed below.

.. table:: Tile after release 1.0's ECO, 20 worst sign-off setup endpoints at SS (ps)

   ============================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================
   Endpoint                                      Startpoint                      Sign-off  ECO session  Flow, one corner  Flow on sign-off wires  Difference  Launch  Data  Capture  Cause
   ============================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================
   u_magnitude.level[42]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +7.0      +5.0         +5.0              +6.9                    +2.0        -0.6    +4.0  -1.5     wires, data path
   u_magnitude.level[44]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +7.2      +5.2         +5.2              +7.1                    +2.1        -0.6    +4.0  -1.5     wires, data path
   u_magnitude.level[41]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +7.4      +5.5         +5.5              +7.3                    +1.9        -0.6    +3.9  -1.5     wires, data path
   u_magnitude.level[43]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +7.4      +5.5         +5.5              +7.4                    +2.0        -0.6    +4.0  -1.5     wires, data path
   u_magnitude.level[18]$_DFFE_PP_/D             ...n[3].re_larger$_DFFE_PP_/QN  +7.5      +5.1         +5.1              +7.1                    +2.5        +0.4    +2.9  -1.2     wires, data path
   u_row_transform.f_im[50]$_DFFE_PP_/D          ...m_carry[10][0]$_DFFE_PP_/QN  +7.6      +5.3         +5.3              +7.5                    +2.3        +2.4    +2.9  -3.1     wires, capture clock
   u_magnitude.level[20]$_DFFE_PP_/D             ...n[3].re_larger$_DFFE_PP_/QN  +7.8      +5.2         +5.2              +7.4                    +2.6        +0.4    +2.9  -1.2     wires, data path
   u_magnitude.level[46]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +7.9      +5.8         +5.8              +7.4                    +2.1        -0.6    +3.4  -1.2     wires, data path
   u_magnitude.level[0]$_DFFE_PP_/D              ...n[5].re_larger$_DFFE_PP_/QN  +8.0      +6.1         +6.1              +7.4                    +1.9        -0.5    +3.3  -1.4     wires, data path
   u_magnitude.level[37]$_DFFE_PP_/D             ...n[1].re_larger$_DFFE_PP_/QN  +8.0      +5.7         +5.7              +7.9                    +2.3        -2.4    +4.9  -0.4     wires, data path
   u_blend.result[8]$_DFFE_PP_/D                 u_blend.step[10]$_DFFE_PP_/QN   +8.2      +5.0         +5.0              +8.1                    +3.2        +2.0    +2.6  -1.5     wires, data path
   u_magnitude.level[38]$_DFFE_PP_/D             ...n[1].re_larger$_DFFE_PP_/QN  +8.2      +5.5         +5.5              +8.1                    +2.8        -2.4    +5.4  -0.3     wires, data path
   u_magnitude.level[47]$_DFFE_PP_/D             ...n[0].re_larger$_DFFE_PP_/QN  +8.2      +5.8         +5.8              +7.6                    +2.5        -0.6    +3.5  -1.1     wires, data path
   u_magnitude.level[16]$_DFFE_PP_/D             ...n[3].re_larger$_DFFE_PP_/QN  +8.3      +5.9         +5.9              +7.9                    +2.4        +0.4    +2.8  -1.2     wires, data path
   u_row_transform.vector[4][3][21]$_DFFE_PP_/D  ...ndow.tail_read$_DFFE_PP_/QN  +8.4      +5.4         +5.4              +8.2                    +3.0        +1.2    +3.0  -1.4     wires, data path
   u_magnitude.level[26]$_DFFE_PP_/D             ...n[2].re_larger$_DFFE_PP_/QN  +8.5      +5.8         +5.8              +8.5                    +2.7        -2.5    +6.1  -0.9     wires, data path
   u_magnitude.level[39]$_DFFE_PP_/D             ...n[1].re_larger$_DFFE_PP_/QN  +8.5      +5.8         +5.8              +8.4                    +2.8        -2.4    +5.4  -0.3     wires, data path
   u_row_transform.f_re[120]$_DFFE_PP_/D         ...m_carry[9][17]$_DFFE_PP_/QN  +8.9      +6.7         +6.7              +8.8                    +2.2                               other worst startpoint
   u_magnitude.level[17]$_DFFE_PP_/D             ...n[3].re_larger$_DFFE_PP_/QN  +8.9      +6.5         +6.5              +8.5                    +2.4        +0.4    +2.8  -1.2     wires, data path
   u_blend.weight[7]$_DFFE_PP_/D                 ...nd.excess_q[2]$_DFFE_PP_/QN  +9.0      +5.5         +5.5              +8.8                    +3.4                               other worst startpoint
   ============================================  ==============================  ========  ===========  ================  ======================  ==========  ======  ====  =======  ======================

Over every endpoint under 40 ps in the flow, the sign-off's slack less the
ECO session's spread as listed below.

.. table:: Sign-off slack less the ECO session's, release 1.0's post-ECO layouts

   ============  ==========  =========  ======  ================  ======  =======
   Level         Check       Endpoints  Lowest  First percentile  Median  Highest
   ============  ==========  =========  ======  ================  ======  =======
   ``dmr_tile``  setup, SS   1,882      +1.7    +2.2              +6.0    +22.3
   ``dmr_tile``  hold, FF    8,400      -2.3    -1.5              -0.4    +20.8
   top           setup, SS   1,051      -5.8    -5.0              +3.5    +59.9
   top           hold, FF    7,354      -6.7    -3.5              -0.7    +9.7
   ============  ==========  =========  ======  ================  ======  =======

The causes, from these tables, are as follows.

* Wires. On the sign-off's SPEF the flow's session comes within 0.7 ps of
  the sign-off at each of the 20 worst endpoints of both levels, setup and
  hold. The sign-off's extraction reads a median 11% less capacitance and
  2% more resistance per net than the flow's, on both levels
  (``flow/common/correlate.py`` tables and a net-by-net comparison of the
  two SPEF files). At the tile this speeds the data paths, so the sign-off
  reads setup 1.7 ps or more above the flow at every endpoint. At the top
  the clock branches are long and resistive, and on the sign-off's wires
  the capturing clock comes 2 to 5 ps earlier against the launching one,
  so the sign-off reads setup up to 5.8 ps and hold up to 6.7 ps below the
  flow.
* SRAM derate, tile views and the clock-gate check. The flow reads the same
  constraints, so the 10% derate on the typical-only SRAM views is applied
  in both. The flow reads the tile's views that the sign-off reads, and
  times the enable of the output clock gates, as the sign-off does. The
  rows from SRAM outputs, tile pins and clock-gate enables differ by the
  same wire effect as the rest.
* Session. The ECO's session of all scenes reads the 20 worst endpoints
  exactly as a session of one corner. Elsewhere it reads some top port
  paths up to 27 ps worse, which is on the safe side.
* Slew. The sign-off's SPEF is re-read in the flow's session, so its
  slews are part of the wire effect above.

3. Guards
=========

Each level's guard now stands in ``flow/<level>/eco_guard.tcl`` with its
reason. A swap must leave the guard's slack at every scene of the ECO's
session. The guard is the sign-off target of this release (2 ps under the
closed layout's sign-off slack), less the lowest offset of section 2,
rounded up, which leaves 0.2 to 1.1 ps in hand.

.. table:: Guards in the flow's terms (ps)

   ============  =====  ================  =============  =====  ==============
   Level         Check  Sign-off target   Lowest offset  Guard  Checks' margin
   ============  =====  ================  =============  =====  ==============
   ``dmr_tile``  setup  at least +10.3    +1.7           9.5    8.5
   ``dmr_tile``  hold   at least +7.5     -2.3           10.0   9.0
   top           setup  at least +9.1     -5.8           16.0   15.0
   top           hold   at least +11.1    -6.7           18.5   17.5
   ============  =====  ================  =============  =====  ==============

The checks time each corner alone after the swaps. A path under their
margin with a swapped cell on or beside it sends that cell back in the
next round. A path under the margin without one now passes only where its
endpoint is no worse than before the ECO, since the closed layouts hold
such paths (the top reads setup +11.8 ps before the ECO). The flat checks,
of both levels, keep 8.0 ps of setup and 8.5 ps of hold at SS and FF,
1 ps above the flat targets of +7.0 and +7.5 ps.

4. Slew merging
===============

The first run of the tile's recovery with these guards ended its three
rounds with a flat worst path of +6.0 ps in ``u_tile_4`` and ``u_tile_6``,
to ``u_magnitude.g_bin[3].re_larger``, with no swapped cell on or beside
it. Before the ECO that endpoint read +9.0 ps. The flat session, timed on
the netlists of both, traced the 3 ps to ``_38779_``, whose output slew
rose from 30.0 to 30.3 ps, and to the two cells after it. ``_38779_``
kept its master. Its input B is driven by the register
``u_row_transform.f_re[92]``, which the recovery had swapped from SLVT to
LVT. A cell's output slew is the worst over its inputs, so the slower
edge on B slowed the path through A1.

The recovery judged a swap by the slack at the cell's own pins and at the
drivers of its inputs, and the back-off and the checks named a path's
cells, the loads of its nets and the registers on its clock nets. Neither
saw a driver of a side input. Both now do: a swap is also judged at the
pins of its loads, and a path's neighbours include the drivers of the
other inputs of its cells (``flow/common/eco.tcl``). The tile's recovery
was run again from the start with this change.

The flat session also times two cells of this path, ``_38809_`` and
``_38811_``, 10 and 16 ps slower than the tile's own session does, on the
same netlist and wires, while its own delay report for the same arc gives
the tile's figure. The same path reads +35.6 ps in the tile alone and
+9.0 ps flat before the ECO. The cause was not found. The flat checks
keep the recovery off such paths, at the price of rounds: the tile's
recovery took three of its four rounds.

5. Recovery
===========

``make eco-tile eco-top`` then ran on the layouts of release 1.0 with the
guards of section 3 and the change of section 4. The tile's recovery kept
265 cells back over its first two rounds and passed every check in its
third. The top's passed every check in its first round. The flow's own
checks read the figures below.

.. table:: Flow's checks of the recovery (ps)

   ============================  =====================  =====================
   Figure                        ``dmr_tile``           top
   ============================  =====================  =====================
   SS setup before and after     +9.3 and +9.3          +11.8 and +11.8
   FF hold before and after      +9.5 and +10.6         +15.1 and +15.1
   Flat SS setup after           +9.0                   +9.0
   Flat FF hold after            +10.6                  +10.6
   Swaps                         5,154 (760 SLVT to     4,419 (2,494 SLVT to
                                 RVT, 600 SLVT to LVT,  RVT, 388 SLVT to LVT,
                                 3,794 LVT to RVT)      1,537 LVT to RVT)
   ============================  =====================  =====================

The flat figures are those of ``make flat-timing-eco`` on the post-ECO top
with its eight post-ECO tiles. It passed 8 of 8 slack and 40 of 40 clock
balance items, and reads what the closed layouts read (+9.0 ps setup at SS
and +9.5 ps hold at FF before either ECO).

The Vt shares and the leakage at TT of the three points below come from
``checks/leakage.py`` on each level's DEF (``make vt-eco`` for this
release, and the same script on release 1.0's ECO DEF).

.. table:: Vt shares and TT leakage, closed layout, release 1.0 and release 1.1

   ============  ===========  ======================  ======================  =========
   Level         Point        RVT, LVT, SLVT (count)  RVT, LVT, SLVT (area)   Leakage
   ============  ===========  ======================  ======================  =========
   ``dmr_tile``  before ECO   69.6%, 24.8%, 5.6%      70.1%, 25.1%, 4.8%      53.56 uW
   ``dmr_tile``  release 1.0  82.8%, 15.5%, 1.7%      80.9%, 17.2%, 1.9%      30.38 uW
   ``dmr_tile``  release 1.1  82.1%, 16.0%, 1.9%      80.2%, 17.7%, 2.0%      31.46 uW
   top           before ECO   81.3%, 8.2%, 10.5%      81.4%, 8.5%, 10.1%      132.18 uW
   top           release 1.0  94.3%, 4.1%, 1.6%       93.9%, 4.0%, 2.1%       28.77 uW
   top           release 1.1  93.4%, 4.7%, 1.8%       93.0%, 4.6%, 2.3%       31.62 uW
   ============  ===========  ======================  ======================  =========

The margin costs 1.08 uW of the tile's leakage (3.6% over release 1.0,
8.64 uW over all eight tiles) and 2.85 uW of the top's (9.9%). The top's
own cells and the cells of its eight tiles then leak 283.3 uW at TT by this
sum, SRAMs left out, against 271.8 uW in release 1.0. The sign-off's power
figure includes switching and is listed in section 6.

6. Sign-off and own checks
==========================

Whole sign-off runs were made on the post-ECO layouts, the tile first, and
both were recorded in ``runs/signoff.csv``.

.. table:: Whole sign-off runs of the post-ECO levels, release 1.0 in brackets

   ==================  ========================  ============  =============  ===============
   Configuration       Verdict                   Setup (ps)    Hold (ps)      Power (mW)
   ==================  ========================  ============  =============  ===============
   ``dmr_tile_eco``    SIGNOFF PASS, 28 checks   +11.9 (+7.0)  +10.0 (+10.0)  34.67 (34.65)
   ``souris_dmr_eco``  SIGNOFF PASS, 30 checks   +10.9 (+1.0)  +13.1 (+13.0)  395.46 (395.28)
   ==================  ========================  ============  =============  ===============

Both levels hold the targets of section 3. The tile gives up 0.4 ps of its
closed setup of +12.3 ps and no hold, and the top 0.2 ps of its closed
setup of +11.1 ps and no hold. The top's worst setup now runs from an SRAM
output (``u_bank_1.u_sram_high``) to ``u_feed_3.s3_window[170]``. Before
the ECO that endpoint read +91.6 ps at the sign-off, and its read path from
the SRAMs is where the recovery spent slack down to the guard: release
1.0's ECO left it at +5.4 ps. The top's drop reads VDD 1.50% and VSS
1.91% against 2.25%, as in release 1.0. The sign-off's leakage of the
tile's cells at TT is 22.3 uW, against 21.5 uW in release 1.0.

The own checks were run on the same layouts with the results below.

.. table:: Own checks of R18

   ========================================  ===========================================
   Check                                     Result
   ========================================  ===========================================
   ``release-layouts``                       4 of 4 files equal release 1.0
   ``flat-timing-eco``                       8 of 8 slacks, 40 of 40 balance items
   ``vt-eco``                                4 of 4, RVT at least 35%, SLVT at most 32%
   ``scan-shift-tile``, routed and post-ECO  8 of 8 chains each
   ``scan-shift-top``, routed and post-ECO   68 of 68 chains each
   ``equiv-tile``, routed and post-ECO       equivalent, exit 0
   ``equiv-top``, routed and post-ECO        equivalent, exit 0
   ========================================  ===========================================

The post-ECO scan shift and equivalence runs name the ECO netlists
(``NETLIST=build/<level>/eco/eco.v``, and ``SCAN_TILE_NETLIST`` for the
top's tiles). The closed layouts, ``flat-timing``, ``ir-top``,
``vt-check``, ``floorplan-check`` and ``slack-check`` are those of R17,
whose inputs did not change.

``make eco-correlation`` was then run again on this release's post-ECO
layouts and its release runs. The sign-off less the ECO session now reads,
at the lowest, tile setup +1.1 ps and hold -2.3 ps, and top setup -5.8 ps
and hold -6.7 ps. The tile's setup offset is 0.6 ps under the one that its
guard was set from, which the 0.9 ps in hand covers.

7. Release runs
===============

``signoff run --release`` was then run on both post-ECO configurations of
these layouts, the tile first. ``dmr_tile_eco`` gave SIGNOFF PASS with 29
checks passed, and ``souris_dmr_eco`` SIGNOFF PASS with 31 checks passed,
``levels`` included. The command does not record a release run, so the
recorded figures are those of the whole runs of section 6.

8. Rebuild from a clean checkout
================================

``make signoff`` was run on a clean clone of commit b55beaf, with its own
build folder and without the sign-off's lock folder beside it. It was held
for 45 minutes at the start of its first sign-off run, so that the release
runs of section 7 ran alone, and took about 97 minutes of work besides. It
exited 0.

* The clone's ``final.def`` and ``final.gds`` of both levels equal release
  1.0's (``release-layouts``, 4 of 4), and its ``eco.def``, ``eco.gds``
  and ``swaps.tsv`` of both levels equal those of the build above byte for
  byte.
* Its four sign-off runs gave SIGNOFF PASS with the slacks and power of
  ``runs/signoff.csv``: ``dmr_tile`` +12.3 and +9.5 ps, ``souris_dmr``
  +11.1 and +13.1 ps, ``dmr_tile_eco`` +11.9 and +10.0 ps, and
  ``souris_dmr_eco`` +10.9 and +13.1 ps. The lock check was not
  applicable there.
* Every own check passed: scan shift 8 of 8 and 68 of 68 on the routed
  netlists, the four-state reset check, flat timing before and after the
  ECO (8 of 8 and 40 of 40 each), ``ir-top`` (VDD 1.10%, VSS 1.22%),
  ``vt-check`` 10 of 10, ``vt-eco`` 4 of 4, ``floorplan-check`` 17 of 17
  with the spine utilization listed as open, and ``slack-check`` 12 of 12.

``.ci/run`` was then run on a clean clone of commit 11d1a54 with an empty
home folder. All 15 steps passed in 23 minutes, the new
``release-layouts`` step among them: the clone's ``final.def`` of both
levels and ``final.gds`` of the tile equal release 1.0's.
