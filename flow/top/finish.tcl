# ===========================================================================
# finish.tcl : top fill, final views and extracted timing
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------

# Slow and fast share the session.
read_top_corners

read_db $build/5_trim.odb
set ::clock_tree_built 1
set_layer_parasitics
set_extraction_rules_file $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

# Plain fillers only, of every threshold voltage, since a gap takes the
# implant of its neighbours; decaps placed after routing can break spacing
# to the wires beside them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The router's patches are kept only in what is written before extraction
write_db $build/final.odb
write_spare_list [ord::get_db_block] $build/spares_final.tsv
write_def $build/final.def
write_verilog $build/final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------

# The SDC is read again on the extracted wires, so that its reference for
# the mean clock arrival is the register that sign-off takes too.
extract_parasitics
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  puts [format "timing: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $corner \
          [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
          [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_slack $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {capacitance slew fanout} > $build/final_hold.rpt
report_clock_skew -digits 1 > $build/final_clocks.rpt
report_clock_latency -digits 1 >> $build/final_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt

set spine_height [expr {[[odb::dbDoubleProperty_find $block spine_top] getValue] - \
                        [[odb::dbDoubleProperty_find $block spine_bottom] getValue]}]
report_cell_mix $block [expr {[[$block getDieArea] dx] / double($dbu) * $spine_height}]
