.. ===========================================================================
.. interface.rst : Souris-DMR ports, registers and request ordering
.. ===========================================================================

==============================
Souris-DMR ports and registers
==============================

1. Ports
========

Souris-DMR takes 12-bit Bayer raw on an AXI4-Stream input, returns the
corrected raw on an identical AXI4-Stream output and is configured through an
AXI4-Lite slave. The stream ports and the core logic run on ``clk``. The
AXI4-Lite slave runs on ``s_axil_aclk``, which is divided from ``clk`` outside
the block, so its rising edges coincide with every other rising edge of
``clk`` (section 7.1 of the specification). The ports are listed below.
Directions are seen from the block, and the edge is the side of the die on
which the pin is placed.

.. table:: Top ports

   =========================  ===  =====  ===============  =====  ===================================================
   Port                       Dir  Width  Clock            Edge   Meaning
   =========================  ===  =====  ===============  =====  ===================================================
   ``clk``                    in   1      ``clk``          South  Core clock, 714 ps
   ``rst_n``                  in   1      ``clk``          South  Core reset, synchronous, active low
   ``s_axis_tdata[127:0]``    in   128    ``clk``          West   Input beat, lane k at bits 16k+11 to 16k
   ``s_axis_tvalid``          in   1      ``clk``          West   Input beat offered
   ``s_axis_tready``          out  1      ``clk``          West   Input beat can be accepted (a register)
   ``s_axis_tlast``           in   1      ``clk``          West   Last beat of a row
   ``s_axis_tuser[1:0]``      in   2      ``clk``          West   Bit 0 first beat of a stripe, bit 1 last beat
   ``m_axis_tdata[127:0]``    out  128    ``clk``          East   Output beat, lane k at bits 16k+11 to 16k
   ``m_axis_tvalid``          out  1      ``clk``          East   Output beat offered
   ``m_axis_tready``          in   1      ``clk``          East   Output beat can be accepted
   ``m_axis_tlast``           out  1      ``clk``          East   Last beat of a row
   ``m_axis_tuser[1:0]``      out  2      ``clk``          East   Bit 0 first beat of a stripe, bit 1 last beat
   ``s_axil_aclk``            in   1      ``s_axil_aclk``  South  AXI4-Lite clock, 1,428 ps
   ``s_axil_aresetn``         in   1      ``s_axil_aclk``  South  AXI4-Lite reset, synchronous, active low
   ``s_axil_awaddr[11:0]``    in   12     ``s_axil_aclk``  South  Write address
   ``s_axil_awvalid``         in   1      ``s_axil_aclk``  South  Write address offered
   ``s_axil_awready``         out  1      ``s_axil_aclk``  South  Write address can be accepted
   ``s_axil_wdata[31:0]``     in   32     ``s_axil_aclk``  South  Write data
   ``s_axil_wstrb[3:0]``      in   4      ``s_axil_aclk``  South  Byte strobes, bit j enables bits 8j+7 to 8j
   ``s_axil_wvalid``          in   1      ``s_axil_aclk``  South  Write data offered
   ``s_axil_wready``          out  1      ``s_axil_aclk``  South  Write data can be accepted
   ``s_axil_bresp[1:0]``      out  2      ``s_axil_aclk``  South  Write response, always OKAY (0)
   ``s_axil_bvalid``          out  1      ``s_axil_aclk``  South  Write response offered
   ``s_axil_bready``          in   1      ``s_axil_aclk``  South  Write response can be accepted
   ``s_axil_araddr[11:0]``    in   12     ``s_axil_aclk``  South  Read address
   ``s_axil_arvalid``         in   1      ``s_axil_aclk``  South  Read address offered
   ``s_axil_arready``         out  1      ``s_axil_aclk``  South  Read address can be accepted
   ``s_axil_rdata[31:0]``     out  32     ``s_axil_aclk``  South  Read data
   ``s_axil_rresp[1:0]``      out  2      ``s_axil_aclk``  South  Read response, always OKAY (0)
   ``s_axil_rvalid``          out  1      ``s_axil_aclk``  South  Read data offered
   ``s_axil_rready``          in   1      ``s_axil_aclk``  South  Read data can be accepted
   ``scan_en``                in   1      static           South  Scan shift enable, 0 in the functional mode
   ``scan_in[67:0]``          in   68     shift mode       South  Scan chain inputs (section 6)
   ``scan_out[67:0]``         out  68     shift mode       South  Scan chain outputs (section 6)
   =========================  ===  =====  ===============  =====  ===================================================

The AXI4-Lite protection signals are not carried. Every output is driven by
a register, so no output depends on an input in the same cycle.

2. Stream
=========

2.1 Beats and framing
---------------------

A stripe is 2,048 pixels wide and arrives as eight interleaved sub-stripes
(lanes) of 256 pixels. Beat n of a row carries column n of all eight lanes,
lane k in bits 16k+11 to 16k of ``tdata``. Input bits 16k+15 to 16k+12 are
ignored, and the block drives them as 0 on the output. A row is 256 beats,
and a stripe has from 1 to 65,535 rows. The framing signals are set on the
beats listed below.

.. table:: Stream framing

   ============  ===============================================
   Signal        Set on
   ============  ===============================================
   ``tlast``     Column 255 of every row
   ``tuser[0]``  Row 0, column 0 (first beat of a stripe)
   ``tuser[1]``  Last row, column 255 (last beat of a stripe)
   ============  ===============================================

A stripe of one row therefore carries ``tuser[0]`` on its first beat and both
``tlast`` and ``tuser[1]`` on its last. The block counts columns and rows
itself and checks the framing signals against its count (section 2.5). The
output carries the same framing, generated from that count, and its beat n
carries corrected pixel column n of the eight lanes.

2.2 Handshake and flow control
------------------------------

A beat is transferred at a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high. The source may leave gaps anywhere, after ``tlast``
and between stripes included. Inside a stripe, with ``s_axis_tvalid`` and
``m_axis_tready`` held high, the block accepts one beat per clock, which is
8 samples per clock or 11.2 Gpix/s. The testbench's workload run measures this
as input samples accepted per 1,000 clocks over the body of a stripe, and the
specification's minimum is 8,000.

The data path never stalls. A corrected beat that reaches the output while
``m_axis_tready`` is low waits in an output queue of 24 entries, and the
input is paused in its place. The queue is first in, first out. A beat is
offered in every cycle from the one at whose end it would be accepted with
the output ready (section 2.4) until it is accepted, so queued beats leave
back to back while ``m_axis_tready`` is high. The count O of outstanding beats is the number
of accepted input beats less the number of output beats accepted at earlier
edges, so an output beat is counted one clock after the edge that accepts
it. At the full rate 23 beats are in the block and O is 24. ``s_axis_tready`` is a register. It is high in the cycle
after edge t only when all of the following held at edge t:

* ``rst_n`` was not holding the stream ports (section 4.1),
* the block was not draining the end of a stripe (section 2.3),
* O after edge t was less than ``CREDIT_LIMIT`` (25),
* edge t did not accept the last beat of a stripe.

No more than 25 beats are ever in the block, and the queue never overflows.
``m_axis_tvalid`` is high only while a complete corrected beat is offered,
and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold until that
beat is accepted. With ``m_axis_tready`` high and the queue empty the queue is
bypassed and adds no clock.

2.3 End of stripe and settings
------------------------------

The last beat of a stripe (``tuser[1]`` at column 255), accepted at edge E,
closes the stripe and starts a drain, during which ``s_axis_tready`` stays low
until O is 0. With ``m_axis_tready`` high, the stripe's last output beat is
accepted at edge E+23, O reaches 0 at edge E+24, and the first beat of the
next stripe can be accepted at edge E+25. The block is drained when no stripe is open and O is 0.
``STATUS.BUSY`` reads 1 whenever the block is not drained, and ``STRIPES``
counts up at the edge that accepts the last output beat of a stripe.

``CTRL``, ``THRESH`` and ``GAIN`` reach the pixels through shadow copies in
the core domain. While the block is drained, the shadows load the register
file at every rising edge of ``clk``, including the edge that accepts the
first beat of a stripe. They then hold until the stripe is drained. A stripe
therefore uses the register values in place just before the edge that
accepts its first beat, and a write applies to the first stripe whose first
beat is accepted at a later edge than the one at which the write completes
(section 3.1). A write whose response is accepted no later than the edge
that accepts the first beat of a stripe always applies to that stripe. A read
of ``CTRL``, ``THRESH`` or ``GAIN`` returns the register file, not the shadow
in use.

2.4 Latency
-----------

Latency is counted in clocks from the rising edge that accepts the beat
carrying the last sample of a pixel's window to the rising edge that accepts
the beat carrying the corrected pixel. The window of pixel (r, c) ends at
column min(c+3, 255) of row r. With ``m_axis_tready`` held high the latency
depends only on the column, as listed below. Input gaps do not change it,
because it is counted from the last sample, and row 0 of a stripe takes the
same pipeline although it leaves raw.

.. table:: Latency with the output ready

   ==============  ======
   Pixel column c  Clocks
   ==============  ======
   0 to 252        20
   253             21
   254             22
   255             23
   ==============  ======

The specification's limit is 24 clocks for every pixel. While
``m_axis_tready`` is low, pixels wait in the output queue and their latency
grows with the stall. After 25 clocks of ``m_axis_tready`` high, which is
the pipeline depth of the count, at most 24 beats are in the block and at
most one waits in the queue. A pixel whose beat is accepted at edge t, with
``m_axis_tready`` high at each of the 25 edges t-25 to t-1, therefore has a
latency of at most 24. The count of edges matters. A beat accepted at the
25th edge of such a run, with ``m_axis_tready`` low at edge t-25, can still
have a latency of 25 or more after a stall. The
stage budget behind these figures is in section 5.3 of the specification.

2.5 Malformed framing
---------------------

After ``rst_n`` the block discards every beat up to the first one with
``tuser[0]``, because the source may go on with a stripe that the reset cut
off. Apart from that, the block never drops or inserts a beat because of its
framing signals. It follows its own count, sets the sticky
``STATUS.FRAME_ERR`` at the edge that accepts a beat whose framing disagrees
with that count, and otherwise processes the beat as counted. The cases are
listed below.

.. table:: Malformed framing

   +----------------------------------------------+----------------------------------------------------------------+
   | Beat accepted                                | Outcome                                                        |
   +==============================================+================================================================+
   | Without ``tuser[0]`` after ``rst_n``, before | Discarded, with no output beat and no credit. ``FRAME_ERR`` is |
   | any beat with ``tuser[0]``                   | not set, and ``s_axis_tready`` stays high.                     |
   +----------------------------------------------+----------------------------------------------------------------+
   | Without ``tuser[0]`` while no stripe is      | ``FRAME_ERR`` is set. The beat is taken as row 0, column 0 of  |
   | open, after an earlier stripe                | a new stripe, and its output beat carries ``tuser[0]``.        |
   +----------------------------------------------+----------------------------------------------------------------+
   | With ``tuser[0]`` while a stripe is open     | ``FRAME_ERR`` is set. The beat is taken as the next counted    |
   |                                              | column of the open stripe, which goes on.                      |
   +----------------------------------------------+----------------------------------------------------------------+
   | With ``tlast`` at a column other than 255,   | ``FRAME_ERR`` is set. The row still ends after counted column  |
   | or without ``tlast`` at column 255           | 255.                                                           |
   +----------------------------------------------+----------------------------------------------------------------+
   | With ``tuser[1]`` at a column other than 255 | ``FRAME_ERR`` is set. The stripe does not end, and             |
   |                                              | ``s_axis_tready`` is not affected.                             |
   +----------------------------------------------+----------------------------------------------------------------+
   | Without ``tuser[1]`` at column 255           | No error. The stripe goes on with its next row.                |
   +----------------------------------------------+----------------------------------------------------------------+

A stripe is closed only by ``tuser[1]`` at counted column 255, or by
``rst_n``. A source that frames correctly therefore stays in step with the
count through any ``rst_n``, since the count restarts at its next
``tuser[0]``. A lost
``tuser[1]`` therefore joins two stripes into one, processed with the settings
of the first, up to the next correctly framed last beat. A stripe of more than
65,535 rows is outside the specification. When the input stops inside a row,
the pixels whose windows are incomplete wait for the beats that complete them.

3. AXI4-Lite slave
==================

3.1 Transfers
-------------

A transfer on a channel takes place at a rising edge of ``s_axil_aclk`` at
which its valid and ready are both high. The slave holds at most one write and
one read, and the two proceed independently of each other.

The write address (AW) and write data (W) are accepted independently, in
either order or at the same edge. ``awready`` is high while no write address
is held and no write response waits, and ``wready`` likewise for write data.
The register is written at the edge that accepts the later of the two. In the
next cycle ``bvalid`` rises with ``bresp`` at OKAY, and ``awready`` and
``wready`` stay low until the response is accepted. With ``bready`` high a
write can complete every second cycle.

A read samples the register at the edge that accepts the read address (AR),
so it returns the value held just before that edge. In the next cycle
``rvalid`` rises with ``rdata`` and ``rresp`` at OKAY, and ``arready`` stays
low while the read data waits. ``rdata`` holds until it is accepted.

Address bits 1 and 0 are ignored. Bit j of ``wstrb`` enables bits 8j+7 to 8j
of the write. Addresses with no register read as 0 and ignore writes, and
every response is OKAY.

3.2 Register map
----------------

The registers are listed below. The ``ID`` value shown is for the chosen
``N_BINS`` of 6.

.. table:: Register map

   ======  ===========  ======  ===========
   Offset  Register     Access  Reset value
   ======  ===========  ======  ===========
   0x000   ``ID``       RO      0x444D_5206
   0x004   ``CTRL``     RW      0x0000_0003
   0x008   ``THRESH``   RW      0x0000_0010
   0x00C   ``GAIN``     RW      0x0000_0010
   0x010   ``STATUS``   RO/W1C  0x0000_0000
   0x014   ``STRIPES``  RO      0x0000_0000
   ======  ===========  ======  ===========

The fields are listed below. Bits that are not listed read as 0 and ignore
writes.

.. table:: Register fields

   ===========  =====  =============  ======  ========  ==========================================================
   Register     Bits   Field          Access  Reset     Meaning
   ===========  =====  =============  ======  ========  ==========================================================
   ``ID``       31:8   block code     RO      0x444D52  Identifies the block
   ``ID``       7:0    ``N_BINS``     RO      0x06      Bins evaluated per pixel
   ``CTRL``     0      ``ENABLE``     RW      1         0 forces the blend weight to 0, so every pixel leaves raw
   ``CTRL``     1      ``BLOCK_EN``   RW      1         0 gives every block a smoothed confidence of 0
   ``THRESH``   7:0    threshold T    RW      0x10      Subtracted from the effective confidence
   ``GAIN``     7:0    gain G         RW      0x10      Weight gain, 4.4 fixed point (0x10 is 1.0)
   ``STATUS``   0      ``BUSY``       RO      0         1 while the block is not drained (section 2.3)
   ``STATUS``   1      ``FRAME_ERR``  W1C     0         Malformed framing seen (section 2.5), writing 1 clears it
   ``STRIPES``  15:0   count          RO      0         Stripes completed since ``rst_n``, wraps to 0 after 65,535
   ===========  =====  =============  ======  ========  ==========================================================

The use of T and G in the weight is given in section 4.9 of the
specification. ``CTRL``, ``THRESH`` and ``GAIN`` take effect through the
shadows of section 2.3. ``STATUS`` and ``STRIPES`` are core state, so
``rst_n`` clears them and ``s_axil_aresetn`` does not.

4. Resets
=========

4.1 Reset timing
----------------

Both resets are synchronous and active low, and each acts on its own domain
only. Edges are counted from 1 at the first rising edge of the domain's clock
that samples the reset at its new level, as assertion edges after the reset
falls and as release edges after it rises. The timing of each reset is given
below. The clocks must run while a reset is asserted.

.. table:: Reset timing

   +--------------------------+------------------------------------------+------------------------------------------+
   | Item                     | ``rst_n``                                | ``s_axil_aresetn``                       |
   +==========================+==========================================+==========================================+
   | Minimum length           | 2 cycles of ``clk``                      | 1 cycle of ``s_axil_aclk``               |
   +--------------------------+------------------------------------------+------------------------------------------+
   | Distribution             | 2 registers at the top and 1 more in     | None, used directly                      |
   |                          | each tile                                |                                          |
   +--------------------------+------------------------------------------+------------------------------------------+
   | Ports held (section 4.2) | From the cycle after assertion edge 2    | From the cycle after assertion edge 1    |
   +--------------------------+------------------------------------------+------------------------------------------+
   | Logic in reset           | Top from assertion edge 3 to release     | AXI4-Lite slave at every edge that       |
   |                          | edge 2. Tiles from assertion edge 4 to   | samples the reset low                    |
   |                          | release edge 3.                          |                                          |
   +--------------------------+------------------------------------------+------------------------------------------+
   | First transfer accepted  | Release edge 4                           | Release edge 2                           |
   +--------------------------+------------------------------------------+------------------------------------------+
   | Transfers lost           | Input beats accepted at assertion edges  | An AW, W or AR handshake at assertion    |
   |                          | 1 and 2                                  | edge 1                                   |
   +--------------------------+------------------------------------------+------------------------------------------+

The table applies edge by edge to any pattern of ``rst_n``. The stream
ports are held in the cycle after edge t when ``rst_n`` was sampled low at
edge t-1 or t-2. The top logic is in reset at edge t when ``rst_n`` was
sampled low at edge t-2, and the tiles when it was sampled low at edge t-3.

Input transfers accepted just before the ports are held are lost with the
rest of the domain's state, and output transfers accepted at those edges are
complete. The master must drive ``awvalid``, ``wvalid`` and ``arvalid`` low
in every cycle in which ``s_axil_aresetn`` is low, as AXI4 requires, because
the slave's readies are still high at assertion edge 1 and a handshake there
is lost. ``bvalid`` and ``rvalid`` fall after assertion edge 1.

4.2 Port values in reset
------------------------

The outputs of a domain in reset take the values listed below, and its inputs
are ignored. A reset has no effect on the ports of the other domain.

.. table:: Outputs in reset

   =========================  =====  ==================  ==================================================
   Port                       Value  Reset               After release
   =========================  =====  ==================  ==================================================
   ``s_axis_tready``          0      ``rst_n``           Rises in the cycle after release edge 3
   ``m_axis_tvalid``          0      ``rst_n``           Rises with the first output beat of a new stripe
   ``m_axis_tlast``           0      ``rst_n``           Carries the framing of the first output beat
   ``m_axis_tuser[1:0]``      0      ``rst_n``           Carries the framing of the first output beat
   ``m_axis_tdata[127:0]``    any    ``rst_n``           Defined only while ``m_axis_tvalid`` is 1
   ``s_axil_awready``         0      ``s_axil_aresetn``  Rises in the cycle after release edge 1
   ``s_axil_wready``          0      ``s_axil_aresetn``  Rises in the cycle after release edge 1
   ``s_axil_arready``         0      ``s_axil_aresetn``  Rises in the cycle after release edge 1
   ``s_axil_bvalid``          0      ``s_axil_aresetn``  Rises with the response of a new write
   ``s_axil_rvalid``          0      ``s_axil_aresetn``  Rises with the data of a new read
   ``s_axil_bresp[1:0]``      0      ``s_axil_aresetn``  Stays 0 (OKAY)
   ``s_axil_rresp[1:0]``      0      ``s_axil_aresetn``  Stays 0 (OKAY)
   ``s_axil_rdata[31:0]``     any    ``s_axil_aresetn``  Defined only while ``s_axil_rvalid`` is 1
   =========================  =====  ==================  ==================================================

4.3 What each reset clears
--------------------------

``rst_n`` alone clears the stream position, every pipeline valid bit, the
output queue, the drain state, the credit count, the confidence store
sequencer, ``STATUS`` and ``STRIPES``. Pixels in flight are lost, and the
stripe in progress is not counted. The line buffers and the confidence store
keep their contents, because a new stripe writes every location before it
reads it. The register file keeps its values, and the shadows reload from it
because the block is drained after reset. The block then discards beats up to
the first one with ``tuser[0]``, which opens a new stripe (section 2.5).

``s_axil_aresetn`` alone returns ``CTRL``, ``THRESH`` and ``GAIN`` to their
reset values and ends any AXI4-Lite transaction without a response. The core
goes on. A stripe in progress keeps its shadows, and the next stripe takes
the reset values unless they are written again first.

5. Requests that meet
=====================

The outcome of every case in which requests can meet on one register, one
stripe boundary or one reset is given below. Edges are rising edges, and an
edge of ``s_axil_aclk`` is also an edge of ``clk``. Inside the block, no
line-buffer bank is read and written in one cycle, and the confidence store
follows the schedule of section 6 of the specification. Neither is visible at
the ports.

.. table:: Requests that meet

   +----------------------------------------------+--------------------------------------------------------------------+
   | Requests                                     | Outcome                                                            |
   +==============================================+====================================================================+
   | AW and W of one write                        | The order is free. AW can come first, W can come first, or both    |
   |                                              | can be accepted at one edge. The write completes at the edge that  |
   |                                              | accepts the later.                                                 |
   +----------------------------------------------+--------------------------------------------------------------------+
   | A write and a read of different registers,   | The order is free. The write and read channels do not wait for     |
   | or of no register                            | each other.                                                        |
   +----------------------------------------------+--------------------------------------------------------------------+
   | A write and a read of one register           | The read returns the old value. A read accepted at a later edge    |
   | completing at the same edge                  | returns the new value.                                             |
   +----------------------------------------------+--------------------------------------------------------------------+
   | Two writes to one register                   | They complete one at a time, because the slave holds one write,    |
   |                                              | and the later value stays.                                         |
   +----------------------------------------------+--------------------------------------------------------------------+
   | A write to ``CTRL``, ``THRESH`` or ``GAIN``  | The write applies to that stripe.                                  |
   | completing before the edge that accepts a    |                                                                    |
   | stripe's first beat                          |                                                                    |
   +----------------------------------------------+--------------------------------------------------------------------+
   | The same write completing at that edge       | The write applies to the next stripe, because the shadows load the |
   |                                              | value held just before the edge.                                   |
   +----------------------------------------------+--------------------------------------------------------------------+
   | The same write completing after that edge,   | The write applies to the next stripe. The open stripe keeps its    |
   | while the stripe is open or draining         | settings up to its last pixel.                                     |
   +----------------------------------------------+--------------------------------------------------------------------+
   | Configuration changes between back-to-back   | The next stripe uses the last value written before the edge that   |
   | stripes                                      | accepts its first beat. Writes for it can be made at any time      |
   |                                              | after the earlier stripe's first beat was accepted, because that   |
   |                                              | stripe holds its shadows, and the drain adds at least 25 clocks.   |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``STATUS.FRAME_ERR`` set by the stream at    | The set wins and the bit reads 1. A write at a later edge clears   |
   | the edge at which a write of 1 to bit 1 of   | it. A write of 0 to bit 1, or with ``wstrb[0]`` low, leaves it.    |
   | ``STATUS`` completes                         |                                                                    |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``STATUS`` or ``STRIPES`` changing at the    | The read returns the value held before that edge. For example      |
   | edge that accepts a read                     | ``BUSY`` reads 0 at the edge that accepts a stripe's first beat.   |
   +----------------------------------------------+--------------------------------------------------------------------+
   | A stream beat offered in the first cycle     | The beat waits. ``s_axis_tready`` rises after release edge 3 and   |
   | after ``rst_n`` ends                         | the beat is accepted at release edge 4. With ``tuser[0]`` it opens |
   |                                              | a new stripe, and without it is discarded (section 2.5).           |
   +----------------------------------------------+--------------------------------------------------------------------+
   | A stream beat offered in the first cycle     | The stream is not affected. A stripe whose first beat is accepted  |
   | after ``s_axil_aresetn`` ends                | no later than release edge 2 of ``s_axil_aresetn`` takes the reset |
   |                                              | values, because no write can complete earlier.                     |
   +----------------------------------------------+--------------------------------------------------------------------+
   | An AXI4-Lite request offered in the first    | The request waits. Its ready rises after release edge 1 and it is  |
   | cycle after ``s_axil_aresetn`` ends          | accepted at release edge 2.                                        |
   +----------------------------------------------+--------------------------------------------------------------------+
   | An AXI4-Lite request offered in the first    | The slave is not affected and the request completes as usual.      |
   | cycle after ``rst_n`` ends                   | ``STATUS`` and ``STRIPES`` read 0 until the stream changes them.   |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``rst_n`` during an AXI4-Lite transaction    | The transaction completes with OKAY. A write to ``CTRL``,          |
   |                                              | ``THRESH`` or ``GAIN`` is kept and applies to the first stripe     |
   |                                              | after reset. A write of 1 to ``STATUS`` at an edge at which the    |
   |                                              | top logic is in reset has no effect.                               |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``rst_n`` during a stripe or its drain       | Pixels in flight are lost and the stripe is not counted in         |
   |                                              | ``STRIPES``. A source that goes on with the old stripe after reset |
   |                                              | has the rest of it discarded without ``FRAME_ERR``. Its next       |
   |                                              | stripe is processed, framed, counted and configured as after a     |
   |                                              | reset between stripes (section 2.5).                               |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``s_axil_aresetn`` during a stripe or its    | The stream goes on with the shadows it holds. The next stripe      |
   | drain                                        | takes the reset values unless they are written again first.        |
   |                                              | ``STATUS`` and ``STRIPES`` are not changed.                        |
   +----------------------------------------------+--------------------------------------------------------------------+
   | ``s_axil_aresetn`` while the block is        | The shadows follow the register file to the reset values at the    |
   | drained                                      | next edge of ``clk``.                                              |
   +----------------------------------------------+--------------------------------------------------------------------+
   | Both resets together                         | Each acts as it does alone, with its own minimum length and        |
   |                                              | timing.                                                            |
   +----------------------------------------------+--------------------------------------------------------------------+

6. Scan
=======

Every flop is a scan flop, and every clock gate is an integrated gate whose
test enable is ``scan_en``. The block has 68 chains, 4 at the top and 8 in each
tile. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and chain j of
tile k is chain 4+8k+j. The owners are listed below.

.. table:: Scan chains

   ========  ============
   Chains    Owner
   ========  ============
   0 to 3    Top
   4 to 11   ``u_tile_0``
   12 to 19  ``u_tile_1``
   20 to 27  ``u_tile_2``
   28 to 35  ``u_tile_3``
   36 to 43  ``u_tile_4``
   44 to 51  ``u_tile_5``
   52 to 59  ``u_tile_6``
   60 to 67  ``u_tile_7``
   ========  ============

The block has two modes, listed below.

.. table:: Modes

   ==========  ===========  ========  =================
   Mode        ``scan_en``  ``clk``   ``s_axil_aclk``
   ==========  ===========  ========  =================
   ``func``    0            714 ps    1,428 ps
   ``shift``   1            10 ns     10 ns
   ==========  ===========  ========  =================

A chain that crosses from one clock tree to the other has a lockup latch.
Scan is inserted after the floorplan, so the chain lengths are known only
then. Until insertion the RTL ties ``scan_out`` to 0.
