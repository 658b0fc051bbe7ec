.. ===========================================================================
.. specification.rst : Souris-DMR moire detector and corrector specification
.. ===========================================================================

==========================================
Souris-DMR moire detector and corrector
==========================================

1. Design
=========

Souris-DMR finds and removes colour moire in 12-bit Bayer raw. It sits in
the raw pipe of the ISP between the fetch unit (west) and the demosaic (east)
and runs on one core clock of 1.40 GHz (714 ps) in ASAP7.

A stripe is 2,048 pixels wide and arrives as eight interleaved sub-stripes
of 256 pixels. Beat n of a row carries column n of all eight sub-stripes, one
12-bit sample per 16-bit container, so the block moves one 8-sample column
slice per clock and sustains 8 samples per clock (11.2 Gpix/s) with no idle
cycle inside a stripe.

Each sub-stripe is one lane and is processed by its own tile. Lanes are
independent: a window that reaches past a sub-stripe edge takes the period-2
extension of section 4.2 and never the neighbouring lane's pixels. The top
stores the last seven rows in line buffers and sends every tile an 8-row
column per clock. The tile evaluates an 8x8 Hann-windowed transform at
``N_BINS`` bins near the Nyquist corners, turns the magnitudes into one 8-bit
confidence per orientation, accumulates them over 32x32 blocks, and corrects
the pixel with one of four directional filters on the colour difference,
blended with the raw pixel by a confidence weight. The top smooths the block
confidence over 3x3 blocks and returns it to the tiles for later block rows.

Every output sample is defined exactly by sections 4 to 6, so the RTL output
is bit-exact against the reference model in ``model/``.

2. Levels and parameters
========================

The design has two levels. The tile is one hardened partition with eight
identical instances, instantiated without parameter overrides.

.. table:: Levels

   =====  ==============  ========================  =================
   Level  Module          Instances                 Cells (estimate)
   =====  ==============  ========================  =================
   Top    ``souris_dmr``  1                         30,000 own
   Tile   ``dmr_tile``    ``u_tile_0`` to ``_7``    34,000 each
   =====  ==============  ========================  =================

The package ``dmr_pkg`` holds the sizing parameter and the fixed tables.

.. table:: Package parameters

   ================  =====  ===================================================
   Name              Value  Meaning
   ================  =====  ===================================================
   ``N_BINS``        6      Bins evaluated per pixel, 4 to 16 (section 4.4)
   ``CONF_SHIFT``    16     Magnitude to confidence scale (section 4.5)
   ``CREDIT_LIMIT``  25     Outstanding beats that close ``s_axis_tready``
   ``QUEUE_DEPTH``   24     Output queue entries
   ================  =====  ===================================================

``N_BINS`` was set from the tile's trial synthesis at the slow corner, with
the RTL meeting 714 ps: 22,548 cells at 4 bins, 32,254 at 6, 35,874 at 7,
53,595 at 12 and 59,901 at 16. Six bins come nearest the estimate of 34,000
cells (the project's synthesis then gave 34,042), and the order of the bin table keeps every orientation present.

3. Stream format
================

Both stream ports carry 128-bit beats. Lane k occupies bits 16k+11 to 16k.
Input bits 16k+15 to 16k+12 are ignored, and the block drives them as 0 on
the output.

.. table:: Stream framing

   ============  ==================================================
   Signal        Meaning
   ============  ==================================================
   ``tlast``     Last beat of a row (column 255)
   ``tuser[0]``  First beat of a stripe (row 0, column 0)
   ``tuser[1]``  Last beat of a stripe (last row, column 255)
   ============  ==================================================

A stripe has 256 columns and any number of rows from 1 to 65,535. The block
counts columns itself. After ``rst_n`` it discards every beat up to the
first one that carries ``tuser[0]``, which opens the first stripe. A source
that goes on with a stripe that the reset cut off thus loses the rest of
that stripe, and its next stripe is processed as after a reset between
stripes. A discarded beat is handshaken at the full rate, gives no output
and does not set ``FRAME_ERR``. From the first stripe on, a beat accepted
with no stripe open is the first beat of a stripe (row 0, column 0), and
the column counter restarts at 0 after column 255. A stripe ends with the
beat at column 255 that carries ``tuser[1]``.

Once a stripe has opened, the block takes malformed framing as counted and
records it in the sticky ``FRAME_ERR`` status bit, which is set at the edge
that accepts the beat:

* a first beat of a stripe without ``tuser[0]`` after an earlier stripe,
* a ``tuser[0]`` beat while a stripe is open (taken as the next column),
* a beat whose ``tlast`` differs from (column = 255),
* a ``tuser[1]`` beat that is not at column 255 (the stripe goes on).

The output uses the same framing, and its beat n carries pixel column n of
the eight lanes.

4. Pixel processing
===================

4.1 Window
----------

The window of pixel (r, c) of a lane holds rows r-7 to r and columns c-4
to c+3 of that lane. Window coordinates are y = 0 to 7 (row r-7+y) and
x = 0 to 7 (column c-4+x), so the pixel itself is at (y, x) = (7, 4). There
are no rows below the pixel, so the last row of a stripe needs no flush.

4.2 Period-2 extension
----------------------

A window coordinate outside the sub-stripe takes the nearest sample of the
same Bayer phase.

.. table:: Extension of columns and rows

   ===================  ===================================
   Coordinate q         Sample used
   ===================  ===================================
   column q < 0         column (q mod 2), so -1, -2, -3, -4 take 1, 0, 1, 0
   column q > 255       column 254 + (q mod 2), so 256, 257, 258 take 254, 255, 254
   row q < 0            row (q mod 2) of the same stripe
   ===================  ===================================

Row 0 of a stripe is not processed. Its window would need row 1, which
arrives 256 clocks later, so every pixel of row 0 leaves with its raw value
and contributes a confidence of 0 to the block sums. From row 1 on, rows
above the stripe follow the table, and rows 0 and 1 are always present.

4.3 Window coefficients
-----------------------

The window is the Hann window sampled at the pixel centres,

   w[n] = 0.5 - 0.5 cos(2 pi (n + 0.5) / 8),   n = 0 to 7.

For a frequency index k from -4 to 4 the complex coefficient
A(k, n) = Ar(k, n) + i Ai(k, n) is

   Ar(k, n) =  rnd(127 w[n] cos(pi k (2n - 7) / 8))

   Ai(k, n) = -rnd(127 w[n] sin(pi k (2n - 7) / 8))

where rnd rounds half away from zero. The results are signed 8-bit constants.
A(-k, n) is the complex conjugate of A(k, n). The non-negative indices are
listed below for n = 0 to 7.

.. table:: Coefficients Ar(k, n) and Ai(k, n)

   ===  =======================================  ===========================================
   k    Ar(k, 0..7)                              Ai(k, 0..7)
   ===  =======================================  ===========================================
   0    5, 39, 88, 122, 122, 88, 39, 5           0, 0, 0, 0, 0, 0, 0, 0
   1    -4, -15, 34, 113, 113, 34, -15, -4       2, 36, 81, 47, -47, -81, -36, -2
   2    3, -28, -62, 86, 86, -62, -28, 3         -3, -28, 62, 86, -86, -62, 28, 3
   3    -2, 36, -81, 47, 47, -81, 36, -2         4, -15, -34, 113, -113, 34, 15, -4
   4    0, 0, 0, 0, 0, 0, 0, 0                   -5, 39, -88, 122, -122, 88, -39, 5
   ===  =======================================  ===========================================

Ar is even about n = 3.5 and Ai is odd, so a 1-D transform can be formed from
the pair sums p[n] + p[7-n] and differences p[n] - p[7-n], n = 0 to 3.

4.4 Bin table and transform
---------------------------

Bin i has a horizontal index u, a vertical index v and an orientation o. The
first ``N_BINS`` entries of the table are evaluated. The order keeps all four
orientations present for any ``N_BINS`` of 4 or more.

.. table:: Bin table

   =====  ====  ====  ===========  =====  ====  ====  ===========
   Bin    u     v     Orientation  Bin    u     v     Orientation
   =====  ====  ====  ===========  =====  ====  ====  ===========
   0      3     0     0            8      3     1     0
   1      0     3     1            9      1     3     1
   2      3     3     2            10     3     2     2
   3      3     -3    3            11     3     -2    3
   4      4     1     0            12     3     -1    0
   5      1     4     1            13     -1    3     1
   6      2     3     2            14     2     2     2
   7      2     -3    3            15     2     -2    3
   =====  ====  ====  ===========  =====  ====  ====  ===========

Orientation 0 is a pattern that varies along the row (vertical stripes),
1 one that varies down the column, 2 one that varies along the falling
diagonal (x and y growing together) and 3 one that varies along the rising
diagonal.

With P[y][x] the window samples, the transform of bin i is the exact integer

   F(i) = sum over y, x of A(v, y) A(u, x) P[y][x]

with the complex product taken in full. The sum is separable: a column stage
forms G(v, x) = sum over y of A(v, y) P[y][x] for each vertical index in use,
and a row stage forms F = sum over x of A(u, x) G(v, x). No intermediate
result is rounded or truncated. The real and imaginary parts of G stay
below 2^21 in magnitude and those of F below 2^30, so signed widths of 22
and 31 bits hold every value.

4.5 Magnitude and confidence
----------------------------

For each bin, with a and b the magnitudes of the real and imaginary parts
of F,

   M(i) = max(a, b) + floor(3 min(a, b) / 8).

For each orientation o, the peak K(o) is the largest M(i) over the evaluated
bins of that orientation, and the pixel confidence is

   c(o) = min(255, floor(K(o) / 2^16)).

A sinusoidal pattern of amplitude A samples at one bin gives c of about 2A.
In row 0 of a stripe every c(o) is taken as 0 (section 4.2).

4.6 Block accumulation
----------------------

A lane holds eight blocks of 32 columns, and block rows are 32 rows tall,
counted from row 0 of the stripe. For each block and orientation the tile
sums c(o) over the 1,024 pixels of the block and reports

   R(o) = floor(sum / 1024)

when the block's last pixel (row 32J+31, column 32b+31) has been accumulated.
Block row J of lane k, block b is numbered block column i = 8k + b of the
stripe (0 to 63). A block row cut short by the end of the stripe is never
reported.

4.7 Smoothed block confidence
-----------------------------

The top smooths the raw block confidence R of block rows J-1 to J+1 over 3x3
blocks in two separable passes, each truncated:

   V_J[i] = floor((R_{J-1}[i] + 2 R_J[i] + R_{J+1}[i]) / 4)

   S_J[i] = floor((V_J[i-1] + 2 V_J[i] + V_J[i+1]) / 4)

per orientation, with R_{-1} = R_0, V_J[-1] = V_J[0] and V_J[64] = V_J[63].
S_J is applied to the pixels of block row J+3. Block rows 0 to 2 get a
smoothed confidence of 0. With ``CTRL.BLOCK_EN`` at 0 every block gets 0.

Block row J+3 is the earliest that every block can use, because lane k's first
block needs lane k-1's last block of row J+1, which finishes only one pixel
before block row J+2 starts.

4.8 Colour difference and directional filters
---------------------------------------------

The corrector uses rows y = 3, 5 and 7 and columns x = 1 to 7 of the window.
The doubled horizontal colour difference at a window position is

   D(y, x) = 2 P[y][x] - P[y][x-1] - P[y][x+1].

Each orientation selects one filter. Every filter takes positions of the
pixel's own Bayer phase, and its weights sum to 4.

.. table:: Directional filters

   ===========  =====================================  ===================
   Orientation  Sum E(o)                               Direction
   ===========  =====================================  ===================
   0            D(7,2) + 2 D(7,4) + D(7,6)             along the row
   1            D(3,4) + D(5,4) + 2 D(7,4)             up the column
   2            2 D(5,2) + 2 D(7,4)                    falling diagonal
   3            2 D(5,6) + 2 D(7,4)                    rising diagonal
   ===========  =====================================  ===================

With H = P[7][3] + P[7][5], the filtered pixel is

   Q(o) = floor((4 H + E(o) + 4) / 8).

Q is not limited. With D from -8,190 to 8,190 and H from 0 to 8,190, Q lies
from -4,095 to 8,190 and Q - X from -8,190 to 8,190.

On any field that repeats with period 2 in both directions (a flat colour
field), every D of one phase is equal, so Q equals the raw pixel exactly.
Note that the confidence itself does respond to a coloured flat field (the
Bayer carriers leak into the bins next to them), so such a field can get a
weight above 0 while its output stays equal to its input.

4.9 Weight and blend
--------------------

The effective confidence per orientation is e(o) = max(c(o), s(o)), where
s(o) is the smoothed block confidence of the pixel's block (section 4.7).
The selected orientation o* is the one with the largest e(o), the lowest
index winning a tie. With T = ``THRESH`` and G = ``GAIN`` (4.4 fixed point),

   W = min(256, floor(max(e(o*) - T, 0) G / 16)).

W is forced to 0 when ``CTRL.ENABLE`` is 0 and in row 0 of a stripe. With
X the raw pixel P[7][4] and Q = Q(o*), the output is

   Y = sat(X + floor(((Q - X) W + 128) / 256))

where sat limits to 0 to 4095. The blend therefore rounds half up and
saturates to 12 bits. With W = 0, or Q = X, the output equals the raw pixel.

5. Data path and timing
=======================

5.1 Top pipeline
----------------

The stream input registers each accepted beat with its column and row
position. Row R of a stripe is written into line-buffer bank R mod 8 at the
column's address, and the same address is read from the other seven banks in
the same cycle, so no single-port macro is read and written together. The
feeder places the eight rows of the column in window order (slot y holds row
r-7+y) and applies the row extension of section 4.2. For slot y it selects
row q = r-7+y, or (q mod 2) when q < 0, from the incoming beat when that row
is row r and from bank (q mod 8) otherwise. Each tile receives the 96-bit
column of its lane through a transport register under its own column of the
floorplan.

5.2 Tile pipeline
-----------------

The column stage forms G(v, x) for each vertical index in use, once per
column, and keeps the column's samples of rows 3, 5 and 7 for the corrector. A shift register of
eight column results advances on each valid column. Pixel c's window is
complete when column c+3 enters (column 255 for c = 252 to 255). For c = 0 to
3 the row-start multiplexers supply the left extension from the register.
When column 255 enters, its last seven columns are copied into a tail
register, which supplies pixels 253, 254 and 255 in the three following
clocks whatever the input does, so the main register is free for the next
row. Pixels of one lane therefore leave in raster order at most one per clock.

5.3 Latency
-----------

Latency is counted in clocks from the rising edge at which the beat carrying
the last sample of a pixel's window is accepted on ``s_axis`` to the rising
edge at which the beat carrying the corrected pixel is accepted on
``m_axis``. The last sample of pixel (r, c) is column min(c+3, 255) of row r.
The budget below applies with ``m_axis_tready`` held high.

.. table:: Latency budget of an interior pixel

   ==============================  ======
   Stage                           Clocks
   ==============================  ======
   Input register                  1
   Line-buffer address and read    2
   Feeder rotation                 1
   Spine-to-tile transport         1
   Tile input register             1
   Column transform                2
   Row transform                   3
   Magnitude                       2
   Peak and confidence             2
   Weight, blend, round, saturate  3
   Tile output and transport       1
   Output register                 1
   Total                           20
   ==============================  ======

Pixels 253, 254 and 255 of a row leave 21, 22 and 23 clocks after column 255,
so every pixel of a stripe has a latency of at most 23 with the output ready,
input gaps included. The limit is 24. Row 0 follows the same pipeline.

5.4 Flow control
----------------

The data path never stalls. The count O of outstanding beats is the number
of accepted input beats less the number of output beats accepted at earlier
edges. An output beat is counted one clock after the edge that accepts it,
because ``m_axis_tready`` enters at the east edge and the count lives beside
``s_axis_tready`` at the west edge, a die width away. At the full rate 23
beats are in the block and O is 24. ``s_axis_tready`` is a register, and is
set for the next clock only when all of the following hold:

* neither reset is acting on the core logic (section 7),
* the block is not draining the end of a stripe,
* O after this clock is less than ``CREDIT_LIMIT`` (25),
* this clock does not accept the last beat of a stripe.

During an output stall O equals the number of beats in the block, which is
therefore at most 25. Once the output has been ready for the pipeline depth
of 25 clocks again, O exceeds that number by one, so at most 24 beats are in
the block and at most one of them waits in the output queue. Which beats
then keep a latency of at most 24 is stated in section 2.4 of the ports and
registers datasheet. The output queue holds 24 entries of eight pixels
with their framing, which covers the 25 beats of a stall less the one in
the output register. With the output ready and the queue empty the queue
is bypassed.

5.5 End of stripe and settings
------------------------------

The accepted last beat of a stripe starts a drain. ``s_axis_tready`` stays
low until O is 0, which is 24 clocks after that beat when the output is
ready, so the next stripe's first beat can be accepted 25 clocks after it.
The block is drained when no stripe is open and O is 0.

The shadow copies of ``CTRL``, ``THRESH`` and ``GAIN`` in the core domain
follow the register file in every clock while the block is drained,
including after either reset. They freeze at the clock that accepts the
``tuser[0]`` beat, so a write that has completed on the AXI4-Lite side before
that clock applies to the whole stripe, and a later one waits for the next
stripe. A new ``tuser[0]`` beat is accepted only when the block is drained,
so no pixel sees settings from two stripes.

6. Confidence store
===================

The store is one ``fakeregfile_128x64`` with one read and one write port, and
holds two entries for each of the 64 block columns. Address bits are
{slot, lane, block} with slot = J mod 2. Bits 31 to 0 of an entry hold
R(o) and bits 63 to 32 hold V or S, each orientation o at bits 8o+7 to 8o
of its half.

.. table:: Entry contents at the start of block row J

   ===========  ==============  ==========================================
   Slot         Bits 31 to 0    Bits 63 to 32
   ===========  ==============  ==========================================
   J mod 2      R_{J-2}         S_{J-3}
   (J+1) mod 2  R_{J-1}         V_{J-2}, turned into S_{J-2} during row J
   ===========  ==============  ==========================================

During block row J the tiles use S_{J-3} from slot J mod 2. The schedule of
one block row J is:

#. In every row of block rows 3 and later, the top reads the eight entries
   (lane 0 to 7, block b, slot J mod 2) for block b and presents S_{J-3} to
   each tile (section 8.3). The reads for block b+1 start at column 32b+16,
   so those for block 0 are made in the row before. This is 8 reads per 32
   columns, and none is made in block rows 0 to 2 or with ``CTRL.BLOCK_EN``
   at 0.
#. When block b of R_J arrives from the tiles, for each lane the top reads
   slot J mod 2 (R_{J-2}) and slot (J+1) mod 2 (R_{J-1}), forms V_{J-1} and
   writes {V_{J-1}, R_J} into slot J mod 2. The S_{J-3} that this overwrites
   was read for the last time at the start of the same block in the same
   row. This is 16 reads and 8 writes per 32 columns, in the last row of
   the block row only.
#. In block row J+1, a pass over i = 0 to 63 reads V_{J-1} from slot J mod 2
   and writes S_{J-1}[i] into bits 63 to 32 of the same entry through the
   write mask, keeping V_{J-1}[i-1] and V_{J-1}[i] in registers so that the
   in-place overwrite runs in increasing i. Block column 63 is read twice,
   which gives V[64] = V[63] and exactly one write for each read. This is 65
   reads and 64 writes per block row, in free read cycles.

The first arrival of a stripe (J = 0) writes R_0 alone, and the second
(J = 1) takes R_0 for R_{-1}. The tiles' block results are captured in
registers at their pins, the vertical pass starts two clocks after
``blk_valid``, and each write reaches the macro four clocks after its read.
A read and a write never meet on one entry in the same cycle, because each
pass writes only the entry that it read four clocks before. The peak read load is 24 reads in 32 clocks,
and the write load 8, so the two-port macro never stalls the data path.

7. Clocks and resets
====================

7.1 Clocks
----------

``clk`` is the core clock at 714 ps. ``s_axil_aclk`` at 1,428 ps is divided
from the core clock outside the block, and its rising edges coincide with
every other rising edge of ``clk`` at the ports. Both are created on their
ports and timed together. The crossing between them is synchronous and has
no synchronizer. The skew between the two clock ports on the chip must not
exceed 20 ps, and this allowance is added to the uncertainty of every path
between the two clocks, for setup and hold, in both directions.

7.2 Resets
----------

Both resets are synchronous and active low.

.. table:: Resets

   ==================  ===========================  =========================
   Item                ``rst_n``                    ``s_axil_aresetn``
   ==================  ===========================  =========================
   Domain              core (``clk``)               AXI4-Lite (``s_axil_aclk``)
   Distribution        two registers at the top,    used directly
                       one more in each tile
   Minimum length      2 ``clk`` cycles             1 ``s_axil_aclk`` cycle
   Port held           ``s_axis_tready`` = 0,       ``awready``, ``wready``,
                       ``m_axis_tvalid`` = 0        ``arready``, ``bvalid``,
                                                    ``rvalid`` = 0
   ==================  ===========================  =========================

``rst_n`` alone clears the stream position, every pipeline valid bit, the
output queue, the drain state, the credit count, the confidence store
sequencer and ``STATUS``, and sets the stream input to discard beats up to
the next ``tuser[0]`` (section 3). Pixels in flight are lost, and line-buffer and
confidence-store contents are not cleared (a new stripe never reads them
before writing). The register file keeps its values, and the shadows reload
from it because the block is drained after reset. Counting the rising edges
that sample ``rst_n`` high from 1, the top logic leaves reset at edge 3 and
the tiles at edge 4, and the first beat can be accepted at edge 4. On
assertion the same distribution delay applies, so ``s_axis_tready`` and
``m_axis_tvalid`` fall after the second edge that samples ``rst_n`` low,
and a beat accepted at the first two such edges is lost with the rest. The
minimum of two clocks keeps the top in reset until the last pixel that a
tile launches before its own reset has reached the output stage, and makes
every assertion span a rising edge of ``s_axil_aclk``.

``s_axil_aresetn`` alone returns ``CTRL``, ``THRESH`` and ``GAIN`` to their
reset values and ends any AXI4-Lite transaction without a response. The core goes on. A
stripe in progress keeps its frozen shadows, and the next stripe takes the
reset values unless they are written again first.

8. Tile interface
=================

8.1 Ports
---------

The tile ports are listed below. All are synchronous to ``clk``.

.. table:: Tile ports

   ====================  ===  =====  ==============================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ==============================================
   ``clk``               in   1      Core clock
   ``rst_n``             in   1      Reset from the top's distribution register
   ``col_valid``         in   1      A column is present
   ``col_data``          in   96     Slot y (row r-7+y) at bits 12y+11 to 12y
   ``col_x``             in   8      Column index c
   ``col_row0``          in   1      The column belongs to row 0 of a stripe
   ``col_brow_last``     in   1      Row index mod 32 is 31
   ``col_stripe_last``   in   1      Last column of a stripe (with c = 255)
   ``sconf_data``        in   32     Smoothed confidence s(o) at bits 8o+7 to 8o
   ``ctl_enable``        in   1      Shadow of ``CTRL.ENABLE``
   ``ctl_thresh``        in   8      Shadow of ``THRESH``
   ``ctl_gain``          in   8      Shadow of ``GAIN``
   ``pix_valid``         out  1      A corrected pixel is present
   ``pix_data``          out  12     Corrected pixel Y
   ``pix_last``          out  1      Pixel column 255
   ``pix_sof``           out  1      First pixel of a stripe
   ``pix_eos``           out  1      Last pixel of a stripe
   ``blk_valid``         out  1      A block has finished (one clock)
   ``blk_index``         out  3      Block b within the lane
   ``blk_conf``          out  32     R(o) at bits 8o+7 to 8o
   ``scan_en``           in   1      Scan shift enable
   ``scan_in``           in   8      Scan chain inputs
   ``scan_out``          out  8      Scan chain outputs
   ====================  ===  =====  ==============================================

8.2 Column protocol
-------------------

A column is transferred in each clock with ``col_valid`` high, and the tile
always takes it. Columns of a row arrive in order 0 to 255 with any gaps, and
rows follow in order. The flags are valid with ``col_valid``.

8.3 Smoothed confidence protocol
--------------------------------

The tile samples ``sconf_data`` in the clock of the column whose ``col_x``
is 32b+3 and applies it to pixels 32b to 32b+31 of that row. The top
therefore presents s(o) of lane k, block b of the current block row with
column 32b+3 of every row, and 0 in block rows 0 to 2 or with
``CTRL.BLOCK_EN`` at 0.

8.4 Output protocol
-------------------

The tile presents each corrected pixel for one clock with ``pix_valid``,
in raster order and a fixed 14 clocks after the clock in which the column
that completes its window is presented, and 15 to 17 clocks after
column 255 for the tail pixels. All eight tiles receive the same
column timing, so their pixels leave together and the output stage takes
the framing from lane 0. ``blk_valid`` pulses with ``blk_index`` and
``blk_conf`` in the clock that the block's last pixel is accumulated, which
is 10 clocks after the completing column of that pixel is presented and 4
clocks before the pixel itself.

9. Registers
============

The AXI4-Lite slave has a 12-bit address, 32-bit data and word-aligned
registers. Address bits 1 and 0 are ignored, the write strobes select the
bytes written, and the protection signals are not carried. Other addresses
read as 0 and ignore writes. Every response is OKAY.

.. table:: Register map

   =======  ================  ======  ===========  ===============================================
   Offset   Name              Access  Reset        Fields
   =======  ================  ======  ===========  ===============================================
   0x000    ``ID``            RO      0x444D52_nn  Bits 31 to 8 the block code, bits 7 to 0 ``N_BINS``
   0x004    ``CTRL``          RW      0x0000_0003  Bit 0 ``ENABLE``, bit 1 ``BLOCK_EN``
   0x008    ``THRESH``        RW      0x0000_0010  Bits 7 to 0 threshold T
   0x00C    ``GAIN``          RW      0x0000_0010  Bits 7 to 0 gain G, 4.4 fixed point
   0x010    ``STATUS``        RO/W1C  0x0000_0000  Bit 0 ``BUSY``, bit 1 ``FRAME_ERR`` (write 1 clears)
   0x014    ``STRIPES``       RO      0x0000_0000  Bits 15 to 0 stripes completed since ``rst_n``
   =======  ================  ======  ===========  ===============================================

``BUSY`` is 1 while the block is not drained. ``STRIPES`` counts at the edge
that accepts a stripe's last output beat and wraps after 65,535. ``STATUS``
and ``STRIPES`` live in the core domain and are cleared by ``rst_n`` only.
Unused bits read as 0. The ordering rules for requests that meet on one
register are in the interface datasheet (Souris-DMR ports and registers,
section on requests that meet).

10. Scan and clock gating
=========================

Every flop is a scan flop, spare flops included (section 11.2), and every
clock gate is an integrated gate whose test enable is ``scan_en``. The tile
has 8 chains of 829 or 830 flops (6,638 flops) and the top 4 chains of 1,857
flops (7,428 flops). With the spare clusters of section 11.2 the tile's
chains hold 833 or 834 flops (32 of them spares) and the top's 1,885 (112
of them spares).
At the top ports, chains 0 to 3 are the top's own and chains 4+8k to 11+8k belong to
tile k. Scan is inserted after the floorplan, and the RTL carries the scan
ports with outputs tied low. A chain that crosses from one clock tree to the
other gets a lockup latch. In the functional mode ``scan_en`` is 0.

11. Floorplan
=============

11.1 Outlines and spine
-----------------------

The RTL is frozen at commit 8bdc924. The outlines follow from the frozen
design's synthesized cell area (runs R03 and R08 in ``runs/``). The tile's
34,042 cells take 5,013.5 um2, which at 68% needs a core of 7,372 um2. The core is 98.93 um wide and 74.52 um tall, on a grid of
0.432 um (sites of 0.054 um meet M5 tracks of 0.048 um) and 0.54 um (two
rows), with the aspect that lets four tiles and five channels fill a 2:1
die.

The die carries four tiles above and four below the spine. Its width is
four tiles and five channels of at least 3.5 um, rounded up to 2.16 um, and
the die is 2:1, so it is 414.72 um by 207.36 um. At 62% the spine would be
46.4 um tall and leave strips of 8 rows beside the 42 um macros. Three
placements of that spine failed global routing, because over the macros
only M6 runs east to west and the bank row's read data, the stream input
and the tiles' outputs cross the whole spine (run R13). The spine therefore
keeps the strips of 15 rows that routed in run R09, and the edge channels
give up the room, so that the die stays within its area goal. The lower row
is mirrored about the x axis, so every tile presents its pin edge to the
spine.

.. table:: Outlines

   ==============  ==========  ===========  ==========
   Item            Width (um)  Height (um)  Area (um2)
   ==============  ==========  ===========  ==========
   Tile core       98.93       74.52        7,372
   Tile outline    98.93       75.06        7,426
   Spine           414.72      50.22        20,827
   Die             414.72      207.36       85,996
   ==============  ==========  ===========  ==========

The channels are 3.80 um between tiles and at the west and east edges, and
2.97 um and 4.05 um at the south and north edges. The locked area goals
(``die_area_um2``) are 7,455 um2 for the tile and 86,900 um2 for the top.
After freeze, an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``.

The top's 18,319 cells (3,250 um2) and 17 macros (8,708 um2) fill 57.4% of
the spine, against the 62% planned. The figure is an open item.

Each bank is its ``fakeram_256x64`` (MY), a bank slice of 12 um and its
``fakeram7_256x32`` (R0), with both pin edges facing the slice. The slice's
own registers are fenced in its middle 3 um, about 40% full, and the rows of
about 3.9 um on either side take the rotation of the tile column above and
its buffers. The SRAMs keep a halo of 0.54 um for the taps, and each bank's
256x32 macro stands 0.5 um from the next bank's 256x64. The bank pitch is
37.58 um, and the bank row runs from 38.0 um to 338.7 um, so the spine's
ends split the rest one to two: the
west end holds the stream input, and the longer east end the confidence
store, register file and the 24-entry output queue. Each tile's transport
registers are fenced in the nine rows of the spine strip next to its pins. The
two-port macro stands R0 at the east end with its pins towards the
confidence store and output stage. Stream pins are on the west (input) and
east (output) edges, and the AXI4-Lite, clock, reset and scan pins on the
south edge.

The tile routes on M1 to M6 and leaves 391 of its 1,172 M6 tracks, a band
25 um deep along its spine edge, to the top. The top routes on M1 to M7.

11.2 Spare cells
----------------

Both levels carry spare cells in their base layer, so that a later
functional change can be made in the metal and via layers alone. The
change is not known yet, so the spares are sized for the most common late
fix, a new or changed control bit: a register fed through a 2-to-1
multiplexer from a 4-input AND or OR of existing signals, with an inverter
for a polarity and a buffer for a wire of up to 25 um. A cluster holds the
cells listed below. It builds one such bit from its own cells, and its
second flop and multiplexer serve a second bit.

.. table:: Cells of one spare cluster

   =======================  =====  ==========================================
   Cell                     Count  Use
   =======================  =====  ==========================================
   ``SDFHx1_ASAP7_75t_R``   2      register, already on the scan chain and
                                   the clock tree
   ``AO22x1_ASAP7_75t_R``   2      2-to-1 multiplexer, with one inverter on
                                   the select
   ``INVx2_ASAP7_75t_R``    2      multiplexer select, polarity
   ``AND4x1_ASAP7_75t_R``   1      4-input AND
   ``OR4x1_ASAP7_75t_R``    1      4-input OR
   ``NAND2x1_ASAP7_75t_R``  1      general logic
   ``NOR2x1_ASAP7_75t_R``   1      general logic
   ``BUFx4f_ASAP7_75t_R``   1      drive of a wire up to 25 um
   ``TIELOx1_ASAP7_75t_R``  1      tie of every spare input of the cluster
   =======================  =====  ==========================================

A cluster is 12 cells on two rows, 3.19 um wide, 1.65 um2. Every spare is
RVT, the product's Vt, since a control bit takes a short path and the spare
itself must not need a swap later. In the tile every cluster is placed
fixed before global placement, so the placer works around it. At the top
the clusters go in after global placement and legalisation moves the cells
under them aside, because the spine's clock tree and port paths follow the
global placement closely and came out 20 ps worse in setup with the
clusters placed first. Every spare carries dont_touch from placement on, so
that no repair, no resize and no Vt recovery touches it. Its inputs go to
the cluster's tie cell and its gate outputs are left open, so the function
is unchanged.

Every placed standard cell must lie within 25 um (Manhattan) of a cluster's
centre. The clusters stand on a grid over each level's rows, at the free
site nearest each grid point, and the flow adds a cluster wherever a row
point is left more than 22 um from one. The 3 um kept back covers the
spacing of the points that are tested and the cluster's size. The grids
and clusters are listed below.

.. table:: Spare cluster grids

   ========  ============  ===========  ========  =====  ==========  =========
   Level     Grid (um)     Grid points  Clusters  Cells  Area (um2)  Flops
   ========  ============  ===========  ========  =====  ==========  =========
   Tile      24.7 x 18.6   4 x 4        16        192    26.4        32
   Top       23.0 x 16.7   18 x 3       56        672    92.3        112
   ========  ============  ===========  ========  =====  ==========  =========

The tile's grid covers its core, and the top's the spine. At the top, the
grid line through the SRAM row puts a cluster into a bank slice wherever a
grid point falls over a bank, between the slice's fence and the macro's
halo, because a slice's middle is 21 um from the strips. Grid points that
meet a cluster already placed within 11 um are dropped, and six clusters
fill the gaps that the grid leaves, 50 on the grid in all. No cluster
stands within 2.16 um of the mouth of a channel between two macros, nor
within 6 um of the row where the channel ends, since every net of the
channel leaves through it: a cluster at the mouth of a bank slice
overflowed global routing there. The spares take 0.5% of the tile's
standard-cell area and 1.7% of the top's, against a limit of 3%.

The clusters are placed only when a level is built with ``TILE_SPARES=1``
or ``TOP_SPARES=1``, and the default build places none. The tile with its spares closed and passed its
sign-off (run R19). The top has not closed with them: its clusters cost
22 ps or more of setup at global route on the SRAM read paths into the
feeders, and the top built on the views of the tile with spares, even
without spares of its own, kept router markers along the pin edge of bank
2's 256x64 SRAM with the grid of that run (run R19).

A spare flop is a scan flop like every other. Its data input is tied low,
its scan enable is on ``scan_en`` and it is stitched into a chain by its
place, so the chains stay balanced (section 10). Where its scan output's
wire is slow, the flow buffers that net and leaves the flop as it is. Its
clock comes from the tree from the start. In the tile it is a sink of the
tree builder like every other register, and its leaf is balanced with the
rest. At the top its clock pin is taken off before the tree is built. After it,
each cluster's two flops get a twin of the leaf buffer that drives the
flops nearest them, fed from the same net and placed at the cluster, as the
SRAMs do (section 12), leaves of clock gates left out. Built as sinks, the
spares made the top's tree about 40 ps deeper and spread its registers over
68 ps, against 41 ps without them. Hung on the nearest leaf itself, one
spare flop came 160 ps late through up to 29.5 um of leaf wire. A
spare flop that is taken into use therefore arrives with the flops around
it and needs no new branch. No flop of the design has a reset pin, and the
resets are synchronous (section 7.2), so a new register takes its reset
through the cluster's AND gate or multiplexer from the level's reset
register.

12. Power and clock structure
=============================

The tile's grid has M1 and M2 rails, M5 straps of 0.6 um at 5.4 um per net
and M6 straps of 0.288 um at 10.8 um per net, with its power pins on M6.
The M6 straps run over the band too, so no row is more than 5.4 um of M5
from a strap of its net. They take 6% of the band's M6 tracks, and the top's
M7 meets them as it meets the other supply pins. M5 takes rectangles only,
so each strap keeps one width over its whole length.

The top's grid adds M7 straps of 0.544 um in pairs at a ninth of the tile
column pitch (11.415 um), with a ``VDD`` strap over each tile's centre
line, M8 straps of 1.6 um at 5.4 um per net and M9 straps of 2.0 um at
10.8 um per net, stacked down to the tiles' M6 pins and to the spine's own
straps, with M5 straps over the SRAMs. The sign-off's drop analysis enters
each tile's current at the middle of its M6 pins, on the tile's centre
line, which the M7 pairs meet, and the dense M8 and M9 carry the rail past
the last row of its bumps (runs R16 and R17). Supply
comes from bumps. Each rail has a bump array at a 43.2 um pitch in both
directions, the two rails' rows half a pitch apart, and every bump is a
16 um pad over one M9 strap of its rail, fed at three points along it
(``signoff/souris_dmr.bumps.toml``, written by ``flow/top/bumps.py``).

The 3% static drop per rail is split into 2.25% at the top and 0.75% in the
tile. The tile draws 35.0 mW at TT on the sign-off workload (4.8 W/mm2 over
its core), and its own drop from its M6 pins is 0.58% on VDD (run R08).

``clk`` enters at the south centre. Each tile has its own tree of LVT
buffers, 140 in six levels, whose registers arrive on average 164.7 ps
after the tile's clock pin at SS and 99.8 ps at FF, as the tile's extracted
database gives them with a 40 ps edge at the pin. At the top, a trunk along
the spine has a tap under each tile column, and each tap drives one more
stage beside it. The tree below the taps clocks the top's registers, and
the SRAM clock pins hang on that tree. Each tile clock pin is fed from its
column's branch by a buffer beside the tap and, where the tile is still
early, a short chain ahead of its pin, the last cell sized to bring the
tile's registers to the top's mean at SS, which keeps every tile within
25 ps of the top's registers (run R17). Port registers that the tree leaves
over 12 ps late, where their data has 40 ps to spare, move up one stage.
``s_axil_aclk`` has a small tree at the east end, balanced against ``clk``
at the shadow registers.

The clock structure is held to the targets below, measured at each corner
and mode by flat timing of the top with its eight tiles.

.. table:: Clock targets

   ===============================================  ==============================
   Item                                             Target
   ===============================================  ==============================
   Mean arrival of each tile's registers            within 25 ps of the top's
                                                    registers
   Mean arrival of the SRAM clock pins              within 25 ps of the top's
                                                    registers
   Latest clock pin of the hierarchy                600 ps
   Registers on port paths, either level            within 30 ps of the mean
   Clock slew at register pins, TT                  60 ps
   ===============================================  ==============================

The 25 ps bound holds the mean over every register of the hierarchy within
a few ps of the top's own, from which the port budgets count, so the flat
timing judges the port paths too.
