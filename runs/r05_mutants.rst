.. ===========================================================================
.. r05_mutants.rst : sign-off mutant runs of both levels
.. ===========================================================================

==========================
R05 Mutants of both levels
==========================

1. Runs
=======

The sign-off command drew its mutants from the RTL of each level and ran
the top-level testbench against each one, with six bins and the bench of
commit ec76e11. Both levels passed the bars (26 of 30 mutants over all
modules and 14 of 20 in control logic caught). The top's run took 698 s and
the tile's 136 s on eight cores.

2. Survivors
============

The survivors of both runs are listed below. The top's five were worked
through with the added ``blockrows`` run (commit bd108e0), which passes on
the RTL and fails a planted fault in the confidence store's stripe restart,
but catches none of the five. The tile's four were not analysed in this
session.

* Top 1, ``dmr_magnitude.sv:31``, bit 12 of the negated real part stuck at 1
  (tile 2, bin 1). Observable, but not with the committed cases: it moves
  the 8-bit level by at most one count, about once in sixteen pixels.
* Top 19, ``dmr_bank.sv:27``, ``u_bank_1.access`` stuck at 1. Equivalent at
  the ports: the macro is enabled again on idle clocks with the held address
  and write flag, which rewrites the same data or rereads an unchanged line.
* Top 26, ``dmr_blend.sv:43``, a bit of ``conf`` inverted in the effective
  confidence compare (tile 6, orientation 3). Observable only where the
  block confidence of that lane and orientation exceeds ``THRESH``, which no
  committed case reaches.
* Top 100, ``dmr_conf_store.sv:364``, the horizontal-read condition of the
  write request stuck at 1. Observable only when an input gap moves the end
  of the horizontal pass onto a presentation read and lane 0, block 0 carries
  strong patterns from row 96 on.
* Top 110, ``dmr_conf_store.sv:139``, ``present_start`` inverted. Equivalent:
  the column counter already points at the next block when the reads start.
* Tile 10, an inverted bit inside a carry-save compressor of the row
  transform, below the 16-bit confidence shift.
* Tile 25, bit 3 of a block sum stuck at 0 on write.
* Tile 92, ``dmr_block_accum.sv:77``, ``blk_index`` loaded in every clock
  (the top reads it only with ``blk_valid``).
* Tile 95, ``dmr_block_accum.sv:45``, a valid bit stuck at 1 at a segment
  end.

3. Open
=======

Survivors 1, 26 and 100 need a case from the model with strong patterns in
the lanes and orientations named, and for 100 an input gap at the end of the
horizontal pass. The tile's survivors are to be analysed next.
