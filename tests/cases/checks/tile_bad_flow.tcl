# ===========================================================================
# tile_bad_flow.tcl : flow settings that route above the tile's layers
# ===========================================================================
set_routing_layers -signal M2-M7 -clock M2-M7
