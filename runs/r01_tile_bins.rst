.. ===========================================================================
.. r01_tile_bins.rst : tile trial synthesis against the bin count
.. ===========================================================================

=====================================
R01 Tile trial synthesis and N_BINS
=====================================

1. Run
======

The tile RTL was synthesized alone at the slow corner (SS, 0.63 V, 100 C)
with RVT and LVT cells and the tile's functional constraints at 714 ps, once
for each bin count. The figures are synthesized cells before placement, with
the clock met by the synthesis estimate of the layout in every case.

.. table:: Tile cells against N_BINS

   ======  =======  ==============================================
   N_BINS  Cells    Note
   ======  =======  ==============================================
   4       22,548
   6       32,254
   7       35,874
   8       36,404
   10      43,037
   12      53,595   the planned count
   16      59,901
   ======  =======  ==============================================

2. Diagnosis
============

At 12 bins the row transform alone took 27,580 cells, the row window 12,125
and the magnitude 7,170, so each bin costs about 3,700 cells and the rest of
the tile about 12,000. The planned 12 bins give 58% more than the estimate
of 34,000 cells per tile.

3. Decision
===========

``N_BINS`` was set to 6, the count nearest 34,000. The project's own
synthesis of the tile at 6 bins then gave 34,042 cells (RVT 93.6%, LVT 6.4%,
no SLVT), with the clock met by the estimate. Every orientation keeps at
least one bin (orientations 0 and 1 have two).
