# ===========================================================================
# souris_dmr.func.sdc : top constraints, functional mode
# ===========================================================================

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk         -period  714 [get_ports clk]
create_clock -name s_axil_aclk -period 1428 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The two clock ports may lie up to 20 ps apart on the chip, so every path
# between the clocks carries that skew on top of the common uncertainty.
set_clock_uncertainty -from [get_clocks clk]         -to [get_clocks s_axil_aclk] -setup 45
set_clock_uncertainty -from [get_clocks clk]         -to [get_clocks s_axil_aclk] -hold  28
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk]         -setup 45
set_clock_uncertainty -from [get_clocks s_axil_aclk] -to [get_clocks clk]         -hold  28

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays get 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is off in the functional mode, which deselects every scan input
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

# Stream input, west edge
set stream_in_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set stream_in_outputs [get_ports s_axis_tready]

# Stream output, east edge
set stream_out_inputs  [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# AXI4-Lite, south edge
set axil_inputs [get_ports {
  s_axil_aresetn
  s_axil_awaddr[*] s_axil_awvalid
  s_axil_wdata[*]  s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready
  s_axil_araddr[*] s_axil_arvalid
  s_axil_rready
}]
set axil_outputs [get_ports {
  s_axil_awready
  s_axil_wready
  s_axil_bresp[*] s_axil_bvalid
  s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]

# Reset and scan, south edge
set reset_inputs [get_ports rst_n]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk s_axil_aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_in_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_out_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axil_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs

set_load  4 $stream_in_outputs
set_load 10 $stream_out_outputs
set_load 10 $axil_outputs
set_load 10 $scan_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axil_reference [at_mean_arrival s_axil_aclk]

# Stream input: the fetch unit abuts the west edge
set_input_delay  {*}$core_reference -max 290 $stream_in_inputs
set_input_delay  {*}$core_reference -min   0 $stream_in_inputs
set_output_delay {*}$core_reference -max 290 $stream_in_outputs
set_output_delay {*}$core_reference -min   0 $stream_in_outputs

# Stream output: the demosaic sits across a channel on the east edge
set_input_delay  {*}$core_reference -max 360 $stream_out_inputs
set_input_delay  {*}$core_reference -min   0 $stream_out_inputs
set_output_delay {*}$core_reference -max 360 $stream_out_outputs
set_output_delay {*}$core_reference -min   0 $stream_out_outputs

# AXI4-Lite, on its own clock
set_input_delay  {*}$axil_reference -max 715 $axil_inputs
set_input_delay  {*}$axil_reference -min   0 $axil_inputs
set_output_delay {*}$axil_reference -max 715 $axil_outputs
set_output_delay {*}$axil_reference -min   0 $axil_outputs

# rst_n comes from the chip's reset register on clk and feeds only the first
# register of the distribution, so half the period is left outside the block.
set_input_delay  {*}$core_reference -max 357 $reset_inputs
set_input_delay  {*}$core_reference -min   0 $reset_inputs

# The scan ports carry no data in this mode. Their budgets leave up to 150 ps
# for the top's wires to and from the tiles within the tiles' own scan
# budgets of 400 ps in and 300 ps out.
set_input_delay  {*}$core_reference -max 200 $scan_inputs
set_input_delay  {*}$core_reference -min   0 $scan_inputs
set_output_delay {*}$core_reference -max 100 $scan_outputs
set_output_delay {*}$core_reference -min   0 $scan_outputs
