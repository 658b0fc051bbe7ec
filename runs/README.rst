.. ===========================================================================
.. README.rst : table of layout and synthesis runs
.. ===========================================================================

====================
Souris-DMR run table
====================

1. Runs
=======

Every run that decided something is listed below, failed ones too, with the
record that holds its paths, diagnosis and fix. Slacks are setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps uncertainty. Hold is
timed from the clock tree on and router markers are counted from detailed
routing on, so both columns are empty before R06; R06's hold is the worse of
SS and FF. Area is the synthesized cell area, and for R06 the routed cell
area with the clock tree and repairs, and likewise for R08 and R09. The
slacks of R08 and R09 are the sign-off's, and their DRC column is the
sign-off's DRC.

.. table:: Runs

   ======  ======  ==========  ===========  =========  ========  ====  ========  ====  ==========
   Record  Level   N_BINS      Stage        WNS (ps)   TNS (ns)  Hold  Overflow  DRC   Area (um2)
   ======  ======  ==========  ===========  =========  ========  ====  ========  ====  ==========
   R01     tile    4 to 16     synthesis    met        0         --    --        --    see R01
   R02     tile    12          placement    +12        0         --    0         --    7,817
   R02     top     12          placement    -199       -7.9      --    15,500    --    3,241
   R03     tile    6           placement    0          0         --    0         --    5,014
   R03     top     6           placement    -275       -21.2     --    83,720    --    3,242
   R04     top     6           placement    +39        0         --    0         --    3,242
   R05     both    6           mutants      --         --        --    --        --    --
   R06     top     6           routed       +27        0         +5    0         1360  5,447
   R07     both    6           coverage     --         --        --    --        --    --
   R08     tile    6           GDS          +12        0         +9    0         0     5,745
   R09     top     6           GDS          +26        0         +13   0         0     5,347
   R10     tile    6           Vt ECO       +7         0         +10   --        0     5,745
   R11     top     6           drop check   --         --        --    --        --    --
   R12     tile    6           power        --         --        --    --        --    --
   R13     top     6           GDS          +8         0         +15   0         0     5,482
   R14     both    6           ECO GDS      +1         0         +12   0         0     5,482
   R15     both    6           rebuild      +1         0         +12   0         0     5,482
   R16     top     6           grid tries   -38        -0.1      -40   0         --    --
   R16     both    6           ECO GDS      +5         0         +11   0         0     5,482
   R17     top     6           grid tries   -82        -1.6      -23   1         --    --
   R17     top     6           GDS          +12        0         +15   0         0     5,540
   R17     both    6           ECO GDS      +4         0         +11   0         0     5,540
   R18     both    6           ECO GDS      +9         0         +11   0         0     5,540
   R19     tile    6           GDS spares   +16        0         +9    0         0     5,783
   R19     top     6           route spare  -18        0         -12   0         36    --
   R19     top     6           route        -117       -1.5      -13   0         37    --
   R20     top     6           route        +5         0         +15   0         28    --
   R20     top     6           GDS          +2         0         +15   0         0     5,492
   ======  ======  ==========  ===========  =========  ========  ====  ========  ====  ==========

The records are ``r01_tile_bins.rst``, ``r02_place_twelve_bins.rst``,
``r03_place_six_bins.rst``, ``r04_top_spine_room.rst``,
``r05_mutants.rst``, ``r06_top_route.rst``, ``r07_coverage.rst``,
``r08_tile_route.rst``, ``r09_top_signoff.rst``, ``r10_tile_vt_eco.rst``,
``r11_top_ir_standin.rst``, ``r12_tile_power.rst``, ``r13_top_closure.rst``,
``r14_eco_signoff.rst``, ``r15_rebuild_and_drop_model.rst``,
``r16_flat_eco_and_grid.rst``, ``r17_top_grid_and_tile_clocks.rst``,
``r18_eco_guard.rst``, ``r19_spare_cells.rst`` and
``r20_stream_resync.rst``. R13's slacks are the flow's, and R14's the
sign-off's of the top after its ECO. R15 rebuilt R13 and R14 from a clean
clone, with equal files, and holds the whole runs before the ECO. R16's
first row is the best of its three grid layouts at global route, and its
second the flat run after the ECO with the flat check. R17's first row is
grid i's layout rebuilt at global route, its second the final top with the
flow's slacks, and its third the flat run after the ECO. R18's row is the
flat run after its ECO, on R17's layouts before the ECO. R19's rows are
the tile with spares (flow's final slacks, its sign-off's DRC), the top
with spares placed after global placement, and the top without spares on
the views of the tile with spares, both routed with markers left.
R20's rows are the top from the RTL of commit a7c5a75, first with the flow
of release 1.1 and then with the grid of commit 14f5f89 and the trim stage
of commit 40b8f5a, with the flow's slacks, the hold of the worse corner
and the sign-off's cell area.
``release_1.0.sha256``
holds the hashes of release 1.0's layouts before the ECO, written by
``sha256sum`` from R17's build. ``r20_layouts.sha256`` holds those of
R20's layouts before the ECO, those of release 1.3, written by
``sha256sum`` from R20's build,
and ``make release-layouts`` compares a rebuild with them. R02 ran on scratch netlists from the project's
synthesis rules. R03 and R04 ran from the committed build rules with the RTL of
commit 8bdc924, R04 with the top floorplan of commit 740dd42.
