.. ===========================================================================
.. r12_tile_power.rst : tile power by kind and unit, and unneeded power
.. ===========================================================================

===============================
R12 Tile power by kind and unit
===============================

1. Run
======

The figures come from the power check of the tile's whole sign-off run of
layout D (R08), which signed the tile off. That check computed the power of
every instance of the routed tile at TT, with the activity of every pin
taken from the testbench's ``workload`` run on the routed netlist (one
stripe of 256 rows, 65,536 beats in 65,601 clocks). The report gives these
lines:

::

   pass annotated: 100 % (at least 95), of 136586 pins
   pass total: 35.01 mW on the run test=workload, mode func, corner TT
   note: activity comes from a run without cell delays, so glitch power is left out

``checks/power_split.py`` reads the instance table of that run
(``build/signoff/dmr_tile/power/instances.tsv``), the routed netlist
``build/dmr_tile/layout/final.v`` (the netlist of the run's ``final.def``)
and, for its register groups, the run's activity. It sorts every instance by
kind and by unit and fails unless both splits add up to the run's total
within 0.1%. Its tests in ``checks/test_power_split.py`` pass, and each bad
input in ``tests/cases/power`` makes it fail. Run with ``--groups 14`` on
the sign-off run it gave::

   pass  power_split_kind: 35.011 mW against the run total 35.011 mW (0.000%, at most 0.1%)
   pass  power_split_unit: 35.011 mW against the run total 35.011 mW (0.000%, at most 0.1%)

Registers keep their RTL names in the flat netlist, so they are sorted by
their unit's instance name (``u_row_window.main[3][17]`` is the row
window's). The tile's own registers (input register, valid and pixel
pipelines, shadow controls, output register) count as ``other``. Gates have
no such names. A gate counts with the unit whose registers its output
reaches through logic, which is the stage that captures it, since every unit
but two registers its results. The column transform is one of the two. Its
constant products are registered in the row window's main register, so logic
that only column transform registers drive counts in the column transform.
The other is the row window, whose read multiplexers synthesis merged into
the first gates of the pair adders, so they count in the row transform and
the corrector. A gate whose output reaches several units counts with the
unit that drives it. A clock gate is shared among the units of the registers
behind it, by register count. Gates that reach only scan inputs, scan
enables or ``scan_out`` count as ``scan``. The clock tree is a row of its
own, and fill and tap cells (which draw nothing) count as ``other``.

2. Split by kind
================

The split by kind is listed below, in mW. The clock tree and the clock gates
together give the 8.32 mW of the run's clock group, the registers its
sequential group and the other logic its combinational group.

.. table:: Power by kind, TT, workload

   ===============  ======  ========  =========  =======  ======  =====
   Kind             Cells   Internal  Switching  Leakage  Total   Share
   ===============  ======  ========  =========  =======  ======  =====
   Clock tree          169     1.303      2.561    0.001   3.864  11.0%
   Clock gates       1,110     2.019      2.422    0.010   4.452  12.7%
   Registers         6,638    11.972      2.498    0.010  14.480  41.4%
   Other logic      28,405     5.230      6.967    0.018  12.216  34.9%
   Fill and taps    59,601     0.000      0.000    0.000   0.000   0.0%
   Total            95,923    20.524     14.448    0.039  35.011   100%
   ===============  ======  ========  =========  =======  ======  =====

3. Split by unit
================

The split by unit is listed below, in mW. Bits are register bits, gating is
the unit's share of the clock gates, and tree is the clock tree's buffers.
Cells leave out fill and taps.

.. table:: Power by unit, TT, workload

   ===================  ======  =====  =========  ======  =====  =====  ======  =====
   Unit                 Cells   Bits   Registers  Gating  Tree   Logic  Total   Share
   ===================  ======  =====  =========  ======  =====  =====  ======  =====
   ``u_row_window``      7,093  2,418      3.790   1.306  0.000  0.758   5.855  16.7%
   ``u_row_transform``  14,930  2,036      6.475   1.798  0.000  6.898  15.171  43.3%
   ``u_col_transform``   3,089    112      0.400   0.096  0.000  2.013   2.510   7.2%
   ``u_magnitude``       3,401    414      1.056   0.367  0.000  1.061   2.484   7.1%
   ``u_peak``              131     32      0.088   0.036  0.000  0.035   0.158   0.5%
   ``u_block_accum``     1,663    612      0.216   0.129  0.000  0.134   0.479   1.4%
   ``u_corrector``       2,249    531      1.403   0.403  0.000  0.697   2.503   7.1%
   ``u_blend``           1,268    145      0.300   0.091  0.000  0.242   0.633   1.8%
   Scan                  1,113      0      0.000   0.000  0.000  0.177   0.177   0.5%
   Clock tree              169      0      0.000   0.000  3.864  0.000   3.864  11.0%
   Other                 1,216    338      0.751   0.226  0.000  0.200   1.177   3.4%
   ===================  ======  =====  =========  ======  =====  =====  ======  =====

The row transform and the row window draw 60% of the tile. Of the row
transform's 6.9 mW of logic, 2.97 mW lies between the row window's registers
and the pair registers and holds the window's read multiplexers, which
cannot be told apart from the pair adders in the netlist. The column
transform's 2.0 mW of logic is its constant products. The scan row is mostly
the 565 hold buffers on the scan inputs (0.173 mW). The 512 buffers of the
scan enable draw nothing, since ``scan_en`` is 0 in the run.

The register groups that draw most are listed below. Clocked is the share of
clocks in which a register's clock pin took an edge, toggles are output
transitions per clock, and still counts the bits whose output never changed
in the run.

.. table:: Register groups, TT, workload

   ===================================  =====  =========  ======  =======  =======  =====
   Group                                Bits   Registers  Gating  Clocked  Toggles  Still
   ===================================  =====  =========  ======  =======  =======  =====
   ``u_row_window.main``                1,284      3.718   1.147    0.999    0.456     59
   ``u_row_transform.vector``             920      3.128   0.855    0.999    0.508      8
   ``u_row_transform.term_sum``           372      1.103   0.319    0.999    0.404      6
   ``u_row_transform.term_carry``         372      1.000   0.314    0.999    0.311     64
   ``u_corrector.filtered_delay``         336      0.789   0.251    0.999    0.296     72
   ``u_row_transform.f_re``               186      0.630   0.153    0.999    0.551      0
   ``u_row_transform.f_im``               186      0.614   0.156    0.999    0.522      0
   ``u_magnitude.g_bin.abs_im``           180      0.462   0.148    0.999    0.327     30
   ``u_magnitude.g_bin.abs_re``           180      0.460   0.151    0.999    0.317     32
   ``column_data``                         96      0.283   0.074    0.999    0.350      8
   ``u_block_accum.g_orientation.sum``    576      0.213   0.125    0.152    0.040      8
   ``u_col_transform.pair_difference``     56      0.222   0.050    0.999    0.596      0
   ``pixel_x``                             80      0.174   0.057    0.999    0.249      0
   ``u_corrector.raw_delay``               72      0.176   0.052    0.999    0.351      6
   ===================================  =====  =========  ======  =======  =======  =====

The row window's tail register (1,116 bits) loads in 1.2% of the clocks and
draws 0.18 mW with its gates, so its clock gating works as meant.

4. The plan and the factor of three
===================================

The specification gives no planned power of the tile. Its section 12 states
the measured 35.0 mW as 4.8 W/mm2, which is the 35.3 mW of layout C over the
core. Layout D gives 4.75 W/mm2 over the core of 7,372 um2. The planned
figure is the 1.6 W/mm2 with which the design review (finding 10) computed
the drop of the band's rows. Over the same core that is 11.8 mW, so the tile
draws 2.97 times the plan.

The parts of the 35.0 mW are listed below. The registers' clock pins are an
estimate. Registers that took every clock edge and whose output never
changed (``valid`` and ``pixel_flags``) draw 1.7 uW each, and the tile's
registers take 4,942 clock edges per clock in total.

.. table:: Parts of the tile's power against the plan

   ========================================  ========  =====
   Part                                      mW        Share
   ========================================  ========  =====
   Clock tree                                3.9       11%
   Clock gates                               4.5       13%
   Register clock pins (estimate)            8.4       24%
   Register data, the rest of the registers  6.1       17%
   Other logic                               12.2      35%
   Tile, sign-off run                        35.0      100%
   Plan, 1.6 W/mm2 over the core             11.8      34%
   ========================================  ========  =====

The clock alone, 16.7 mW with the register clock pins, is more than the
plan's whole figure. Three things set it. First, the pipeline never idles
inside a stripe, so 4,916 of the 6,638 registers take an edge in more than
99% of the clocks, and 821 of the 1,110 clock gates are open in more than
99% of them. Second, the tile has many registers, 6,638 in 34,042
synthesized cells, and most of them hold the transform's wide sums at full
width (the pair vectors, the carry-save terms in sum and carry form, and F),
which the clock of 714 ps needs. Third, the data toggles fast. Logic outputs
make 0.36 transitions per clock on average and register outputs 0.31,
because the workload's zone plates and fine stripes keep the transform sums'
low bits close to random. To meet the plan's figure, the tile would need
about a third of both its clocked registers and its data activity.

5. Power that serves no function
================================

The RTL of the units that draw most was read against the workload. The
register bits that never change were checked by a scratch simulation of the
tile's RTL, which is not kept in the repository. It sent 96 rows of 256
columns, of uniform random 12-bit samples and of five patterns of 0 and
4095, and 120 register bits stayed constant. In the workload itself 385
register bits never change (0.55 mW), and 265 of them only because its
samples lie between 768 and 2,025, so bit 11 of every sample and the top
bits of the sums stay 0. Those 265 serve content of the full range and are
not counted below.

The findings are listed below with their estimated saving at TT on this
workload. Every figure in the table is an estimate.

.. table:: Power without function, estimates

   ===  =====================  ====================================  ==========================================  ========
   No.  Unit                   Registers or cells                    Condition                                   Saving
   ===  =====================  ====================================  ==========================================  ========
   1    all                    821 clock gates of six bits each      enable high in more than 99% of clocks      0.5 mW
   2    ``u_corrector``        ``filtered_delay``, ``raw_delay``,    every pixel, while only the last stage      0.7 mW
                               340 bits in stages 1 to 5             is read
   3    ``u_row_transform``,   96 bits of ``term_carry``,            always, for every input                     0.24 mW
        ``u_row_window``,      ``term_sum``, ``vector``, ``main``,
        ``u_col_transform``    ``tail`` and ``pair_sum``
   4    ``u_magnitude``        ``abs_re``, ``abs_im`` bits 24 to     always, since only their OR decides         0.16 mW
                               29, 72 bits                           ``level``
   5    other                  ``pixel_x`` stages 10 to 13, 32 bits  every pixel, read only as 0 or 255          0.07 mW
   6    other                  ``enable``, ``thresh``, ``gain``,     every clock, values change only between     0.03 mW
                               17 bits                               stripes
   7    transform units        every stage of the transform          row 0 of each stripe, whose confidence      0.10 mW
                                                                     is forced to 0
   ===  =====================  ====================================  ==========================================  ========

Finding 1. A gate that is open in 99.9% of the clocks stops almost no clock,
and its latch and AND draw 2.2 uW in every clock (1.81 mW for the 821). The
change is one ``dmr_clock_gate`` per pipeline stage with ``valid[k]`` as its
enable, about 25 gates instead of 821, or a synthesis setting that puts more
bits behind each inferred gate. The gated-clock nets' switching stays, now
driven by buffers of the tree behind the gates, and their own power takes
back most of the 1.81 mW, which leaves an estimated 0.5 mW. The gates still
stop the clock in input gaps and between stripes. The clock tree is rebuilt,
so insertion and skew change and the tile's +12 ps at SS has to be met again
in a layout run. A gate at the root of a subtree sees its enable setup
against an earlier clock, which the short path from the ``valid`` register
leaves room for. The output is not touched, because the enables are the
same.

Finding 2. The delay line moves 68 bits through six stages per pixel, and
only ``filtered_delay[5]`` and ``raw_delay[5]`` are read. The first stage
should stay as it is, because the filter sums reach it with 18.7 ps to spare
in the flow's report of layout D, and a write bus with six loads would eat
that. Stages 1 to 5 can become a ring of five entries, each written from
stage 0 in its turn behind a gate enabled by a one-hot pointer, and read
through a 5:1 select when its pixel reaches stage 10. Each entry then takes
one clock edge in five. The five stages draw 1.06 mW with their gates, and
the ring about 0.4 mW with its select and pointer. The pointer advances
every clock and is reset with ``reset_n``, so every valid pixel still reads
its own filters exactly six clocks after stage 4, as now, and the output
stays bit-exact. The write side is register to register, and the select sits
in stage 10 beside the compare of the effective confidences, which is
longer, so the risk to timing is low.

Finding 3. These bits are kept because synthesis keeps every register, even
a constant one, for the RTL comparison. Bit 0 of every carry word is 0,
since the carry is shifted left, and so are up to three more low bits and
the top one or two bits of each term's carry and sum words (54 and 19 bits).
The sign bits of the v = 0 column sum in the row window, of its pair vector
and of the column transform's pair sums are 0, because those sums have only
positive terms. The change is to register only the live bits, with a
narrower unsigned field for the v = 0 component and a mask per term on the
carry and sum words. Timing can only gain and the output is unchanged. The
simulation is evidence, not proof, so each bit should be proved constant
before the change.

Finding 4. ``level`` saturates once either absolute value reaches 2^24, so
bits 24 to 29 of ``abs_re`` and ``abs_im`` matter only through their OR.
Registering 24 bits and one flag per value removes 60 registers. The flag is
decoded from ``f_re`` and ``f_im`` themselves (top bits unequal to the sign,
or F = -2^24), beside the negation rather than after it, so stage 7 gets no
deeper, though F's top bits get more loads and ``re_larger`` has 19.9 ps to
spare. Stage 8 gets shorter, since its sum narrows from 34 to 28 bits, and
``level`` is the tile's worst endpoint (9.3 ps in the flow's report). The
output is bit-exact.

Finding 5. After the block accumulation reads it at stage 9, ``pixel_x`` is
needed only for ``pix_last``, ``pix_sof`` and ``pix_eos``. Carrying two
flags (x = 0 and x = 255) from stage 9 instead of eight bits saves 24
registers. Findings 6 and 7 are small. The shadow controls could load on a
stripe start. Row 0 is 1 row in 256 in this workload and one in thousands in
a full stripe, so holding the transform's enables in row 0 is not worth its
logic.

Outside the RTL, the 565 hold buffers on the scan inputs toggle with the
functional data (0.17 mW), and the scan inputs load every register output
with 0.58 fF, about 0.41 mW with the pin alone. The hold buffers are a
matter of the chains' order and the shift mode's hold.

The RTL is frozen, so no change was made. Each change needs its own run
record and a sign-off run.

6. Before and after
===================

The estimates of findings 1 to 6, applied together, give the figures below.
The right-hand column is an estimate that no run has checked.

.. table:: Tile power before and after the findings

   ==============================  ==================  ======================
   Figure                          Sign-off run (R08)  Findings 1 to 6
   ==============================  ==================  ======================
   Power, TT, workload             35.0 mW             about 33.3 mW
   Density over the core           4.75 W/mm2          about 4.5 W/mm2
   Clock gates                     1,110               about 320
   Registers                       6,638               about 6,460
   ==============================  ==================  ======================

What serves no function is about 1.7 mW, 5% of the tile. The factor of three
comes from the function itself at full rate, so the plan's power figure is
what needs restating. The tile's drop passes at the measured density (0.58%
on VDD against its 0.75%).

7. Not run
==========

No change of section 5 was built, laid out or timed, and no power run
measured any of them, so every saving is an estimate from the figures of
this run. Glitch power is left out, since the activity comes from a run
without cell delays, and the transform's adder trees would add most of it.
The power is at TT on one workload whose samples use 11 bits. The bits of
finding 3 were found constant by simulation and not proved. No sign-off
run was made for this record. The top's power and its SRAMs were not read.
