# ===========================================================================
# dmr_tile.shift.sdc : tile constraints, scan shift mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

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

# Scan shift is on, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $column_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $far_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs

set_load 3 $result_outputs
set_load 3 $scan_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# The functional budgets stand, which the 10 ns period meets with room to
# spare. The scan ports are reached from the top's south pins, where the
# tester allows 3 ns, and the top's wires to the tile add at most 1 ns more.
set_input_delay  {*}$core_reference -max 200 $column_inputs
set_input_delay  {*}$core_reference -min   0 $column_inputs

set_input_delay  {*}$core_reference -max 400 $far_inputs
set_input_delay  {*}$core_reference -min   0 $far_inputs

set_output_delay {*}$core_reference -max 300 $result_outputs
set_output_delay {*}$core_reference -min   0 $result_outputs

set_input_delay  {*}$core_reference -max 4000 $scan_inputs
set_input_delay  {*}$core_reference -min    0 $scan_inputs
set_output_delay {*}$core_reference -max 4000 $scan_outputs
set_output_delay {*}$core_reference -min    0 $scan_outputs
