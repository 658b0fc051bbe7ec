.. ===========================================================================
.. r02_place_twelve_bins.rst : first placement of both levels
.. ===========================================================================

======================================
R02 First placement at twelve bins
======================================

1. Run
======

Both levels were taken through floorplan, scan swap, global and detailed
placement with the first RTL at 12 bins, at the slow corner with 5% OCV and
the functional constraints. The netlists came from the project's synthesis
rules run into a scratch folder, before the synthesis results had their own
place in the build.

.. table:: Results at placement

   =====================  ==================  ==========================
   Figure                 Tile                Top
   =====================  ==================  ==========================
   Outline (um)           120.096 x 96.120    505.440 x 252.720
   Utilization (plan's)   68.1%               47.1%
   After scan and repair  75.3%               53.2%
   WNS / TNS              +12 ps / 0          -199 to -325 ps / -7.9 to -36.5 ns
   Global route           no overflow         overflow 15,500 to 18,600
   RVT / LVT / SLVT       54.0 / 32.7 / 13.3  83.5 / 3.6 / 12.9
   =====================  ==================  ==========================

2. Failing paths and diagnosis
==============================

The tile met 714 ps once setup repair ran at placement. Every failing path
of the top had its cause in the top's RTL or in the die size:

* ``u_conf_store.lower_conf`` to ``write_data`` (-195 to -325 ps): block
  confidence captured from all eight tiles went through the lane selection
  and the smoothing adder to the macro in one clock.
* ``u_stream_in.outstanding`` and ``s_axis_tready`` (-127 to -184 ps): the
  credit count combined ``m_axis_tready`` at the east edge with the input
  handshake at the west edge in one clock.
* ``m_axis_tready`` to the output queue's clock-gate enables (-191 ps).
* ``u_stream_in.column`` to ``frame_error`` (-150 to -199 ps): one counter
  drove every bank address and the framing check.
* ``u_feed_j`` selects and SRAM outputs into the rotation registers (-75 to
  -246 ps): 192 bits gathered from eight banks over 266 um of spine.

Congestion sat at the west end of the bank row, where the lanes of tile
column 0 from all eight banks meet. The die was 26% wider than planned
because the tile had 56,000 cells.

3. Fixes that followed
======================

* ``N_BINS`` 6 (R01), which brings the tile back to about 34,000 cells and
  the die towards the planned 402 by 201 um.
* The credit count takes output beats one clock late from a register at the
  east edge, with ``CREDIT_LIMIT`` 25 (specification, section 5.4). The
  24-clock bound still holds once the output is ready.
* The output queue's write enables no longer depend on ``m_axis_tready``.
* A pipeline register between the confidence capture and the smoothing, the
  bank addresses on their own counter copy, and the feeder selects
  registered beside their multiplexers.
