# ===========================================================================
# scan_swap.tcl : flops of a level to their scan twins
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(PNR_THREADS)

read_timing_libraries slow
read_db $build/1_floorplan.odb

scan_swap scan_en
global_connect

write_db $build/2_scan.odb
write_def $build/2_scan.def
