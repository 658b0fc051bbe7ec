# ===========================================================================
# dmr_tile.func.sdc : tile constraints, functional mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 714 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is off in the functional mode, which deselects every scan input
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

# Column and smoothed confidence, from the transport registers under the tile
set column_inputs [get_ports {
  col_valid col_data[*] col_x[*] col_row0 col_brow_last col_stripe_last
  sconf_data[*]
}]

# Static controls and reset, from the east end of the spine
set far_inputs [get_ports {ctl_enable ctl_thresh[*] ctl_gain[*] rst_n}]

# Pixels and block confidence, to the output stage at the east end of the spine
set result_outputs [get_ports {
  pix_valid pix_data[*] pix_last pix_sof pix_eos
  blk_valid blk_index[*] blk_conf[*]
}]

# Scan
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

# Every input is driven by a repeater of the top, and every output sees the
# input of one such repeater (0.6 fF) and about 10 um of wire (1.8 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $column_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $far_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs

set_load 3 $result_outputs
set_load 3 $scan_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tile's budgets follow from the top's pipeline at SS, with LVT cells.
# A flop's clock to output into 18 fF takes about 110 ps, and a BUFx4 with
# 100 um of M6 (18 fF) about 65 ps, so a repeated wire costs about 70 ps per
# 100 um with its resistance.
#
# Column inputs: the transport register of this tile stands in the bank slice
# under the tile's own column. Its clock to output (110 ps), up to 60 um of
# wire to the farthest pin of the 94 um pin edge (40 ps) and the 5% derate
# come to about 160 ps, which is rounded up to 200 ps. That leaves 489 ps from
# the pin to the tile's input register.
#
# Far inputs: the shadow registers and the reset register lie at the east end
# of the spine, up to 300 um away. Clock to output (110 ps), 300 um of wire
# (210 ps) and the derate come to about 335 ps, rounded up to 400 ps. Each of
# these inputs feeds a single register stage.
#
# Outputs: the output stage at the east end is up to 300 um away. The wire
# (210 ps), the capturing register's setup (30 ps) and the derate come to about
# 250 ps, rounded up to 300 ps. That leaves 389 ps for the tile's output
# register and its path to the pin.
#
# Scan ports carry no data in this mode and get the far budgets.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set_input_delay  {*}$core_reference -max 200 $column_inputs
set_input_delay  {*}$core_reference -min   0 $column_inputs

set_input_delay  {*}$core_reference -max 400 $far_inputs
set_input_delay  {*}$core_reference -min   0 $far_inputs

set_output_delay {*}$core_reference -max 300 $result_outputs
set_output_delay {*}$core_reference -min   0 $result_outputs

set_input_delay  {*}$core_reference -max 400 $scan_inputs
set_input_delay  {*}$core_reference -min   0 $scan_inputs
set_output_delay {*}$core_reference -max 300 $scan_outputs
set_output_delay {*}$core_reference -min   0 $scan_outputs
