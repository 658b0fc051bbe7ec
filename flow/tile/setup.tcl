# ===========================================================================
# setup.tcl : tile settings shared by every stage
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(PNR_THREADS)

# M6 is the tile's top layer, and its band stays open to the top
set signal_layers M2-M6
