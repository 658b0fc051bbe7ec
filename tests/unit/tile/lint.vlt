// ===========================================================================
// lint.vlt : lint waivers for the tile sources
// ===========================================================================

`verilator_config

// Constants of the package that only the top reads
lint_off -rule UNUSEDPARAM -file "*/dmr_pkg.sv"

// Integer arguments of constant functions that serve as table indexes
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/dmr_tile_pkg.sv" -match "*function variable*"

// Scan ports stay open until scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/tile/dmr_tile.sv" -match "*scan_*"
