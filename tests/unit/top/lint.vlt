// ===========================================================================
// lint.vlt : lint waivers for the top-level RTL
// ===========================================================================

`verilator_config

// Unread by design: the four upper bits of each stream container, the top's
// own scan inputs (chains are stitched after the floorplan), the framing and
// block index of lanes 1 to 7 (lane 0 carries them), and the AXI4-Lite
// address and data bits that no register uses
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/souris_dmr.sv" -match "*'scan_in'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/souris_dmr.sv" -match "*'s_axis_tdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/souris_dmr.sv" -match "*'pix_*'[7:1]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/souris_dmr.sv" -match "*'blk_index'[23:3]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dmr_registers.sv" -match "*'s_axil_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dmr_registers.sv" -match "*'s_axil_araddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dmr_registers.sv" -match "*'s_axil_wdata'[31:8]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dmr_registers.sv" -match "*'s_axil_wstrb'[3:1]*"

// The package also serves the tile
lint_off -rule UNUSEDPARAM -file "*rtl/dmr_pkg.sv"

// Clock-gate enables that are also read by flops, since the gate's model
// holds the enable in a latch
lint_off -rule SYNCASYNCNET -file "*rtl/top/souris_dmr.sv" -match "*blk_valid*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/dmr_conf_store.sv" -match "*captured_valid*"

// Stand-in tile
lint_off -file "*dmr_tile_stub.sv" -match "*"
