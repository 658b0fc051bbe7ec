.. ===========================================================================
.. r07_coverage.rst : coverage and mutant survivors of both levels
.. ===========================================================================

==============================================
R07 Coverage and mutant survivors, both levels
==============================================

1. Runs
=======

The sign-off command's ``coverage`` and ``mutants`` checks were run on both
levels, first with the bench of commit febb856 (ten runs) and again with the
bench of commit 8f83641, which adds the ``defaults`` run and its case. Every
run used the RTL at six bins as committed, and the default mutant draw, so
the mutants carry the numbers of R05. The bench of commit 8f83641 passes all
eleven runs under ``make bench`` in about 9 s of run time, of which the
``defaults`` run takes 2.6 s.

.. table:: Coverage and mutants before and after

   =====  ======================  =================  =================  ==================  ==================
   Level  Bench                   Lines              Branches           Mutants, all        Mutants, control
   =====  ======================  =================  =================  ==================  ==================
   Tile   febb856 (10 runs)       212 of 212, 100%   110 of 110, 100%   29 of 30            18 of 20
   Tile   8f83641 (11 runs)       212 of 212, 100%   110 of 110, 100%   30 of 30            19 of 20
   Top    febb856 (10 runs)       648 of 648, 100%   294 of 294, 100%   27 of 30            18 of 20
   Top    8f83641 (11 runs)       648 of 648, 100%   294 of 294, 100%   29 of 30            19 of 20
   =====  ======================  =================  =================  ==================  ==================

Coverage had no gap at either level before the new run, so no exclusion was
written and none is configured. The command leaves out 13 points at each
level in constant functions and in code that ``N_BINS`` switches off. The
mutant bars are 85% of the 30 drawn over all modules and 70% of the 20 in
control logic, and both levels passed them before and after. On three
cores shared with other work, the final runs took 95 s (tile) and 120 s
(top) for coverage, and 398 s and 1,006 s for the mutants. The lines below
are from the top's final runs, the command's output with the items of its
``report.json``::

   PASS  coverage     3 of 3 items passed, 120 s
   lines     100 % (at least 90), 648 of 648 covered
   branches  100 % (at least 90), 294 of 294 covered
   PASS  mutants      2 of 2 items passed, 1006 s
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
           note: survivor 19 (all): rtl/top/dmr_bank.sv:27: u_bank_1.access stuck at 1
           note: survivor 110 (control): rtl/top/dmr_conf_store.sv:139: u_conf_store.present_start
                 inverted as the condition of 'if (present_start) begin', in the logic of
                 u_conf_store.present_block

2. The defaults run and its case
================================

No committed case used the reset register values, so the reset values were
seen only through register reads, and the stripe that the ``reset_axil`` run
sends after ``s_axil_aresetn`` was not compared with the model. The
``defaults`` case holds two stripes at the reset values (``CTRL`` 0x3,
``THRESH`` 0x10, ``GAIN`` 0x10). The run sends the first of 128 rows after
both resets with no register written, then writes other settings, asserts
``s_axil_aresetn`` alone while the block is drained, and sends the second of
256 rows. Both stripes are checked bit-exact against the model, and the
second has random input gaps.

The content is a patchwork of gratings, one per 32x32 block, in luminance or
in one colour plane alone. At the reset values W is e(o*) less 16 and never
saturates, so every count of confidence in the selected orientation moves the
weight by one. In block rows 0 to 2 of the first stripe, 189 windows (all 24
in lane 0) were moved by the generator onto a confidence step, where one
count on one part of one bin's transform changes the output pixel. The
model's self-checks recompute every step, and were seen to fail once one
sample of a stepped window was moved by one count, and once the sign of a
step was turned.

3. Survivors
============

Each survivor of R05 was worked through, and the new run was tried against
the sign-off's mutated netlists of both levels, built with the new bench,
before the final mutant runs. The table gives the outcome.

.. table:: Survivors of R05 and their outcome

   =======  ============================================  ==========================================
   Mutant   Change                                        Outcome
   =======  ============================================  ==========================================
   Top 1    bit 12 of the negated real part of bin 1      Caught by ``defaults``
            stuck at 1, tile 2
   Top 19   ``u_bank_1.access`` stuck at 1                Survives, equivalent at the ports
   Top 26   bit 1 of c(3) inverted in the effective       Caught by ``defaults``
            confidence compare, tile 6
   Top 100  horizontal-read term of the store's write     Caught by ``defaults``
            request stuck at 1
   Top 110  ``present_start`` inverted as the load of     Survives, equivalent at the ports
            ``present_block``
   Tile 10  bit 0 inverted in a compressor of transform   Caught by ``defaults``
            term 1
   Tile 25  bit 3 of a block sum stuck at 0 on write      Caught by ``blockrows`` (commit bd108e0)
   Tile 92  ``blk_index`` loaded in every clock           Survives, equivalent at the top's ports
   Tile 95  orientation 2 block sums rotated on an        Caught by ``defaults``
            invalid clock at a segment end
   =======  ============================================  ==========================================

Top 1 sets bit 12 of the magnitude of bin 1's real part where that part is
negative, which moves c(1) by one for about one pixel in sixteen. It escaped
because the luminance gratings of the older cases give a colour difference
that is flat along the column, so Q(1) equals X and no change of weight
moves the output. The colour-plane gratings of ``defaults`` give Q(1) away
from X.

Top 26 needs c(3) within two counts of s(3) in lane 6 from block row 3 on.
The faded edges of the gratings give every level of c next to a steady block
confidence, so the compare is met at equality.

Top 100 makes the store write after every read that is requested while the
horizontal count is not 0, whatever its kind. Writes after presentation
reads during the pass are harmless, because the pass writes their entry
again later. The count is 65 in the clock after the pass's last read,
however, so a presentation read requested in that clock writes entry 0 of
the slot just smoothed, which lane 0, block 0 is given in the next block
row. A scan of the gap after the last row of every block row over 1 to 40
clocks, with the mutant in, found 4, 10, 33 and 34 to give that alignment
(4 through the pass of block row 3, 10 through that of block row 4). The
run therefore plans gaps of 4, 10, 4 and 10 clocks after block rows 2 to 5.
Lane 0 starts with a strong grating and lane 7 ends with a plain column, so
the overwritten value differs.

Tile 10 drops one count from term 1 of the row transform in every window.
It moves c(o) only at a confidence step, which the windows of section 2
provide for every bin, part and sign. Tile 95 rotates the orientation 2
block sums once more in an invalid clock that follows pixel 32b+31, so it
needs an input gap there in a row that is not the last of its block row,
and block row 3 or later to see the smoothed result.

Top 19 enables both macros of bank 1 on idle clocks with the address, write
flag and write data held from the last access, so they rewrite the same word
or read an unchanged one that nothing uses. Top 110 loads ``present_block``
with the current block plus one in every clock except that of
``present_start``. The column stays in the same block from the clock before
``present_start`` to the last of its eight reads, so the value used is the
same. Tile 92 changes ``blk_index`` only in clocks without ``blk_valid``, and
the top samples it only with ``blk_valid``, as the tile interface defines it
(specification, section 8.4). No bench of the top can reach these three.

4. Unchecked
============

Coverage counts lines and branches of the RTL, and no toggle or expression
coverage was judged. The mutant runs cover one draw of 50 mutants per level,
and no other seed was run. The planned gaps of the ``defaults`` run reach
the end of the horizontal pass only with its seed and the present pipeline
timing, so a change of either needs the scan again. The survivors top 19,
top 110 and tile 92 rest on the reasoning above, not on a proof, because the
command's proof did not decide them.
