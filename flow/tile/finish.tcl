# ===========================================================================
# finish.tcl : tile fill, final database and extracted timing
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_timing_corners
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# The router's patches live in the database, so it is written before
# extraction
write_db $build/final.odb
write_spare_list [ord::get_db_block] $build/spares_final.tsv
write_def $build/final.def
write_verilog $build/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef

foreach corner {slow fast} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $corner] 0]
    puts [format "final: %s %s slack %.1f" $corner $check [get_property $path slack]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_cell_mix $block $core_area
report_slack $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/final_hold.rpt
