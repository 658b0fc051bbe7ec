.. ===========================================================================
.. design_review.rst : Souris-DMR plan review findings and their fixes
.. ===========================================================================

========================
Souris-DMR design review
========================

1. Review
=========

The plan of Souris-DMR was reviewed before any design work by readers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The first review of the
plan gave findings 1 to 11. A second review of the revised plan gave findings
12 to 15. A review of the layouts of R04 to R09 against the specification
gave findings 16 to 21, the work of R15 gave findings 22 to 24, which R16 took up again, and the work of R17 gave findings 25 and 26. Every fix has been checked against the specification, and the
section that carries it is named in the table. Findings 8 to 10 are fixed in
the floorplan and power plan, which the specification does not yet contain.

2. Findings
===========

The findings are listed below with the failing case, the severity, the fix
and the testbench run (named by its ``+test`` argument) or layout run that
covers each one.

.. table:: Review findings

   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | No. | Failing case                           | Severity | Fix or reason for none               | Test or run                      |
   +=====+========================================+==========+======================================+==================================+
   | 1   | With window rows r-4 to r+3, the last  | Serious  | Window rows r-7 to r, so no window   | ``workload`` (worst latency over |
   |     | three rows of a stripe must leave      |          | reaches below its pixel and the      | every pixel, last rows included) |
   |     | after its last sample, so pixel (H-1,  |          | stripe end needs no flush. Latency   | and ``shapes`` (stripes of 1, 4  |
   |     | 0) of an H-row stripe leaves at least  |          | is 20 clocks in a row and 23 at its  | and 33 rows). Planned.           |
   |     | 509 clocks after its window's last     |          | end. Specification, sections 4.1 and |                                  |
   |     | sample.                                |          | 5.3.                                 |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 2   | Plain edge replication repeats one     | Serious  | Period-2 extension at every lane and | ``flat`` (flat colour fields and |
   |     | colour at a lane edge (columns -4 to   |          | stripe edge. Specification, section  | a moire pattern across lane      |
   |     | -1 of an RGGB row all take R), halves  |          | 4.2.                                 | seams, bit-exact, no correction  |
   |     | the horizontal Nyquist sum and leaves  |          |                                      | of a flat field at any column).  |
   |     | a seam every 256 pixels.               |          |                                      | Passes.                          |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 3   | Shadows loaded with the next stripe's  | Serious  | The block drains between stripes,    | ``axil`` (back-to-back stripes,  |
   |     | first beat change the settings of      |          | and the shadows are held from a      | each with its own configuration, |
   |     | about 18 columns of the old stripe     |          | stripe's first beat until its last   | against the model). Passes.      |
   |     | still in the tiles.                    |          | pixel has left. Specification,       |                                  |
   |     |                                        |          | section 5.5, with finding 14.        |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 4   | With about 25 beats in flight and a    | Serious  | ``s_axis_tready`` counts beats in    | ``stalls`` (stalls of 1 to 40    |
   |     | 32-entry queue, a 7-clock output stall |          | flight and queued against            | clocks, 24-clock bound asserted  |
   |     | leaves a standing backlog of 7 beats,  |          | ``CREDIT_LIMIT``, so the input       | again once the output is ready). |
   |     | and every later pixel of the stripe    |          | pauses and the queue drains.         | Passes.                          |
   |     | takes 27 to 30 clocks.                 |          | Specification, section 5.4.          |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 5   | The end-of-stripe flush had no flow    | Serious  | The flush is removed with finding 1, | ``stalls`` (stalls placed at     |
   |     | control, and a 40-clock output stall   |          | so every column enters through the   | stripe ends, every pixel counted |
   |     | during it overflowed the queue and     |          | credited input. Specification,       | by the scoreboard). Passes.      |
   |     | lost pixels.                           |          | section 4.1.                         |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 6   | A row stage that shifts every clock    | Serious  | The row stage shifts on valid        | ``bubbles`` (random gaps, gaps   |
   |     | puts a hole in the windows of pixels   |          | columns and finishes the row end     | after ``tlast`` included,        |
   |     | 98 to 104 after a bubble at column     |          | without waiting for input. The form  | bit-exact, bound asserted per    |
   |     | 100. Shifting only on valid columns    |          | first planned is replaced by finding | pixel). Passes.                  |
   |     | makes pixels 253 to 255 wait for the   |          | 13. Specification, section 5.2.      |                                  |
   |     | next row, 25 to 27 clocks after a      |          |                                      |                                  |
   |     | 4-clock gap that follows ``tlast``.    |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 7   | With a registered ``s_axis_tready``,   | Minor    | The last beat of a stripe is decoded | ``workload`` and ``shapes``      |
   |     | one beat of the next stripe can be     |          | from the ports into the              | (``s_axis_tvalid`` held high     |
   |     | accepted in the clock after the last   |          | ``s_axis_tready`` register.          | across stripe ends, no beat      |
   |     | beat of a stripe.                      |          | Specification, section 5.4.          | accepted during a drain).        |
   |     |                                        |          |                                      | Passes.                          |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 8   | All pins of a line-buffer macro are on | Serious  | Each bank is its ``fakeram_256x64``  | Top placement and global route   |
   |     | one M4 side edge and M1 to M4 are      |          | (MY), a 12 um bank slice and its     | (no overflow at the macro pin    |
   |     | blocked, so only 10 of the 17 pin      |          | ``fakeram7_256x32`` (R0), with both  | edges), floorplan check in CI    |
   |     | edges faced logic and 856 pins had no  |          | pin edges facing the slice. The      | (macro orientations). Passes.    |
   |     | channel.                               |          | two-port macro faces the east-end    |                                  |
   |     |                                        |          | logic. Floorplan.                    |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 9   | No reading of the top outline gave 62% | Serious  | Top utilization is the top's own     | Floorplan check in CI            |
   |     | (41%, 48%, 69% and 82% were found),    |          | cells and its macros over the spine. | (utilization at each level).     |
   |     | and 62% on cells alone needs a spine   |          | Spine about 51 um, tiles about 94 um | Open.                            |
   |     | lower than the 42 um macros.           |          | by 69 um, die about 402 um by 201    |                                  |
   |     |                                        |          | um, re-derived from measured areas   |                                  |
   |     |                                        |          | at RTL freeze. Floorplan.            |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 10  | Rows in the 23 um M6 band left to the  | Serious  | M5 straps of 0.6 um, and M6 straps   | Tile sign-off ``ir``: 2.1% with  |
   |     | top are fed along stock M5 straps from |          | of the tile over the band as well,   | wide M5 straps alone, 0.58% with |
   |     | one side, which drops about 0.74% at   |          | 10.8 um per net, which the top's M7  | the M6 straps over the band      |
   |     | 1.6 W/mm2 and 0.9% to 1.2% at the      |          | meets. The split of 2.25% at the top | (R08). Passes in the tile.       |
   |     | tile's likely density, the tile's      |          | and 0.75% in the tile is the         |                                  |
   |     | whole share.                           |          | specification's. Section 12.         |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 11  | Lane k's first block needs lane k-1's  | Minor    | Smoothed block row J is applied in   | ``workload`` over at least eight |
   |     | last block of the previous block row,  |          | block row J+3. The two-port macro    | block rows against the model,    |
   |     | which finishes one pixel before block  |          | gets the project's own model with    | sign-off ``macros`` check on the |
   |     | row J+2 starts, so smoothed row J      |          | the LEF's pins. Specification,       | model's pins. Partly.            |
   |     | cannot be applied in J+2. The kit's    |          | sections 4.7 and 6.                  |                                  |
   |     | ``fakeregfile_128x64`` model is        |          |                                      |                                  |
   |     | single-port and ORs its writes.        |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 12  | Row 0 of every stripe needs row 1,     | Serious  | Row 0 is not processed. It leaves    | ``shapes`` (a one-row stripe     |
   |     | because the period-2 rule maps rows    |          | raw and adds a confidence of 0 to    | leaves raw) and the bit-exact    |
   |     | -1, -3, -5 and -7 to row 1, which      |          | its blocks. Specification, section   | check of row 0 in every run.     |
   |     | arrives 256 clocks later. Row 0 misses |          | 4.2.                                 | Passes.                          |
   |     | the 24-clock bound.                    |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 13  | With the three row-end steps taken in  | Serious  | At column 255 a tail register takes  | ``bubbles`` (gaps just after a   |
   |     | the main shift register, an input gap  |          | the last seven columns and supplies  | row start and just after         |
   |     | just after the next row starts leaves  |          | pixels 253 to 255. The main register | ``tlast``). Passes.              |
   |     | columns of both rows in the register   |          | shifts only on valid columns.        |                                  |
   |     | and corrupts the row-stage window.     |          | Specification, section 5.2.          |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 14  | Shadows that load only at the end of a | Serious  | The shadows follow the register file | ``axil`` (writes completing      |
   |     | drain miss a write that completes      |          | while the block is drained, after    | before, at and after that edge   |
   |     | after the drain and before the next    |          | either reset too, and are held from  | and during the drain),           |
   |     | stripe. A reset ends no drain, so      |          | the edge that accepts the first      | ``resets`` and ``defaults``      |
   |     | after it they miss every write up to   |          | beat. Specification, section 5.5.    | (reset values after              |
   |     | the end of the next drain.             |          |                                      | ``s_axil_aresetn``, bit-exact).  |
   |     |                                        |          |                                      | Passes.                          |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 15  | The crossing between ``clk`` and       | Serious  | At most 20 ps of skew between the    | Sign-off setup and hold of the   |
   |     | ``s_axil_aclk`` has no allowance for   |          | clock ports, stated for integration  | top at SS and FF with the        |
   |     | skew between the two clock ports on    |          | and added to the uncertainty of      | crossing uncertainty in the      |
   |     | the chip, so a short crossing path     |          | every path between the two clocks,   | constraints. Passes (R06).       |
   |     | that meets hold with the 8 ps          |          | setup and hold, in both directions.  |                                  |
   |     | uncertainty can fail once the ports    |          | Specification, section 7.1.          |                                  |
   |     | are skewed.                            |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 16  | At 62% the spine is 46.4 um tall and   | Serious  | The die is sized from the spine goal | Runs A to E of R13; floorplan    |
   |     | leaves strips of 8 rows beside the 42  |          | and the tiles (414.72 x 207.36 um,   | check. Open: utilization 57.4%.  |
   |     | um macros; the specification claimed   |          | within the area goal). Three         |                                  |
   |     | such a spine would be lower than the   |          | placements of the 62% spine failed   |                                  |
   |     | macros, and derived the die from the   |          | global routing over the bank row, so |                                  |
   |     | tile width instead.                    |          | the strips keep 15 rows and the      |                                  |
   |     |                                        |          | spine is at 57.4%. Specification,    |                                  |
   |     |                                        |          | section 11.                          |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 17  | s_axis_tvalid, with 290 ps of outside  | Serious  | Synthesis keeps the stream input's   | R13 section 4; sign-off slack of |
   |     | delay, reached the stream input's      |          | registers on multiplexers, so the    | the top, 36 of 36 items.         |
   |     | clock-gate enables, whose clock comes  |          | port reaches plain registers in its  |                                  |
   |     | a tree level early; a small floorplan  |          | first clock. No RTL change.          |                                  |
   |     | change moved that setup from +2.7 ps   |          |                                      |                                  |
   |     | to -69 ps.                             |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 18  | The spine's M6 straps were counted by  | Moderate | Straps counted by pairs, stray M6 of | R13 section 4; router report     |
   |     | half pitches and ran over the upper    |          | the grid builder removed before      | with no marker.                  |
   |     | tiles; the final stage removed 41      |          | placement, bank pitch with 0.5 um    |                                  |
   |     | straps and 1,051 vias after routing,   |          | between macros; the final stage      |                                  |
   |     | and a 256x32 macro stood 0.01 um from  |          | trims nothing.                       |                                  |
   |     | the next bank's macro.                 |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 19  | The top's 'tool:' row on the static    | Serious  | Own drop check over the tile and     | R11, R13; make ir-top.           |
   |     | drop had no own stand-in, and the      |          | SRAM supply pins                     |                                  |
   |     | spine's worst cell already read 23 mV. |          | (checks/ir_drop.py), seen to fail on |                                  |
   |     |                                        |          | a grid with straps taken out. M8 at  |                                  |
   |     |                                        |          | 10.8 um, M9 of 3.2 um and spine M5   |                                  |
   |     |                                        |          | at 2.7 um per net.                   |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 20  | Tile register means sat -10.7 to +65.2 | Serious  | The tile views are timed on their    | R13 section 3, R17 sections 3    |
   |     | ps from the top's registers at SS, so  |          | extracted wires and give the         | and 4; flat run 40 of 40, tiles  |
   |     | flat port paths could not be judged.   |          | registers' mean latency. Each tile   | -9.4 to +1.1 ps at SS and +6.2   |
   |     |                                        |          | is fed from its column's branch by a | to +12.4 ps at FF. Passes.       |
   |     |                                        |          | buffer of its own and, where needed, |                                  |
   |     |                                        |          | a short chain, the last cell sized   |                                  |
   |     |                                        |          | to bring the tile to the top's mean  |                                  |
   |     |                                        |          | read without derates (R17). Target   |                                  |
   |     |                                        |          | 25 ps, specification, section 12.    |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 21  | Scan enable slew of 723 ps at 17 pins, | Moderate | Scan enable tree of BUFx12f at       | Sign-off electrical (13 of 13)   |
   |     | 28 ports without a buffer, one input   |          | fanout four above its leaves; every  | and clocks of R13's layout.      |
   |     | register's skew and clock slew over    |          | input port meets one buffer; the     |                                  |
   |     | their limits.                          |          | stream input's registers left the    |                                  |
   |     |                                        |          | gated branches.                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 22  | The sign-off's drop check puts each    | Moderate | The top's M7 runs in pairs at a      | R15, R16 sections 4 to 6, R17.   |
   |     | tile's current at the middle of each   |          | ninth of the tile column pitch, with | The sign-off reads 1.52% and     |
   |     | M6 pin, on the tile's centre line, and |          | a VDD strap over each tile's centre  | 1.93% before the ECO. Passes.    |
   |     | read 3.39% and 3.43% on the grid of    |          | line, V6 cuts at 0.08 um, M8 at 5.4  |                                  |
   |     | R13, where the own check over the pins |          | um per net and M9 of 2.0 um at 10.8  |                                  |
   |     | read 1.54% and 1.67%.                  |          | um per net (grid f of R16). The      |                                  |
   |     |                                        |          | layouts met timing once the clock    |                                  |
   |     |                                        |          | flow was mended (finding 25).        |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 23  | The top's M9 straps were 3.2 um wide,  | Minor    | M9 of 2.0 um at 10.8 um per net, in  | R15 sections 4 and 5, R16        |
   |     | above the 2.0 um that the deck's rule  |          | the grid of R17.                     | section 5, R17. Passes.          |
   |     | M9.W.5 states; its check flags only    |          |                                      |                                  |
   |     | widths above 4 um, so the sign-off's   |          |                                      |                                  |
   |     | drc passed.                            |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 24  | After the Vt ECO the flat run of the   | Serious  | Each ECO round ends with a flat      | R16 sections 2 and 3; flat run   |
   |     | top with its tiles missed setup by     |          | session of the top and its tiles at  | after the ECO, 8 of 8 slacks and |
   |     | 18.8 ps at SS inside u_tile_4 and      |          | SS in both modes, and every cell of  | 40 of 40 balance items. Passes.  |
   |     | u_tile_6; each level's ECO judged its  |          | a failing flat path that holds a     |                                  |
   |     | swaps in its own session only.         |          | swap keeps its old master in the     |                                  |
   |     |                                        |          | next round. The flat sessions read   |                                  |
   |     |                                        |          | the wires before the constraints.    |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 25  | The top's tree came out 390 to 480 ps  | Serious  | The clock trunk and the upper tree   | R17 sections 2 to 4. The layout  |
   |     | deep as the placement changed, and its |          | levels keep to M4 to M7 in every     | of R17 routes with setup +11.5   |
   |     | trunk routed on M2 and M3 at global    |          | stage. Each tap drives one more      | ps, and its flat run passes 8 of |
   |     | route. The tile pins were read with    |          | BUFx8 stage, and each tile is fed    | 8 slack and 40 of 40 balance     |
   |     | the late derate against the registers' |          | from its branch by a buffer sized to | items. Passes.                   |
   |     | nominal mean. Layouts with new grids   |          | the top's mean, read as the middle   |                                  |
   |     | missed setup by up to 82.5 ps, and     |          | of early and late arrivals.          |                                  |
   |     | tiles sat from 6 ps early to 44 ps     |          |                                      |                                  |
   |     | late in the flat run.                  |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+
   | 26  | The sign-off reads routed slews 5 to   | Moderate | The route stage buffers nets with    | R17 section 6; sign-off          |
   |     | 12% above the flow's extraction, and   |          | register clock pins over 55 ps or    | electrical and clocks of the     |
   |     | judges the scan enable's nets that     |          | any input over 270 ps at SS on       | top.                             |
   |     | case analysis holds: a clock gate's    |          | extracted wires, with the scan       |                                  |
   |     | net read 61.0 ps (TT) against 60 ps, a |          | enable's case analysis off, halfway  |                                  |
   |     | scan enable leaf 351 ps and a data pin |          | from the driver to the slow pins.    |                                  |
   |     | 320.1 ps (SS) against 320 ps.          |          |                                      |                                  |
   +-----+----------------------------------------+----------+--------------------------------------+----------------------------------+


3. Status
=========

The testbench runs named in the table were run on the RTL at six bins, and
all nine passed (``workload``, ``stalls``, ``bubbles``, ``shapes``,
``flat``, the three reset runs and ``axil``). The workload run gave 8,000
samples per 1,000 clocks and a worst latency of 23 clocks. The
``defaults`` run of finding 14, added with run record R07, passes on the
same RTL. Runs marked Passes are those. The floorplan check passes the
macro orientations, the tile's utilization and the channels, and the top's global route after
placement has no overflow at the macro pin edges or elsewhere (run record
R04). The top's spine is at 56.5% against 62%, so finding 9 is open. The tile's
whole sign-off run of R08 gives a drop of 0.58% in the tile (finding 10). The
top's whole sign-off run of R06 meets setup and hold at SS and FF with the
crossing uncertainty of finding 15, and its ``macros`` check passes
(finding 11).
