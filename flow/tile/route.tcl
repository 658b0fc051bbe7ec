# ===========================================================================
# route.tcl : tile global route, repair and detailed route
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_timing_corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The band keeps its M6 obstruction from the floorplan, so the tile's wires
# stay on M1 to M5 there.
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Repair moved cells, so their nets are routed again
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $build/route_drc.rpt -verbose 1
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set report [open $build/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $violations violations left by the router"

global_connect
write_db $build/5_route.odb
write_spare_list [ord::get_db_block] $build/spares_5_route.tsv
write_verilog $build/5_route.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_slack $build/route_paths.rpt
