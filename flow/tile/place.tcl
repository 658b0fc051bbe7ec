# ===========================================================================
# place.tcl : tile placement, scan stitching and timing at SS
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/common/scan.tcl

read_timing_libraries slow
read_db $build/2_scan.odb
read_sdc $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters go in fixed before placement, so that every later cell is
# placed around them. Their flops hang on the clock root and the scan
# enable, and join the chains like any other flop. The tile takes them only
# with TILE_SPARES=1: the top built with the tile's spare views has not
# routed clean yet (run R19).
if {$::env(TILE_SPARES)} {
  insert_spares 25.0 18.7 clk scan_en
  spare_dont_touch $block 0
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The enable gets its own tree once the chains are stitched
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.78
unset_dont_touch [get_nets scan_en]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

scan_stitch 8 scan_in scan_out $build/scan_chains.txt
buffer_tree scan_en BUFx4_ASAP7_75t_R 24

spare_dont_touch $block 1

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

# Every port that switches gets its own buffer at the pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

# Every supply shape must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
write_def $build/placed.def
write_spare_list $block $build/spares_3_place.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set netlist_area [[odb::dbDoubleProperty_find $block netlist_cell_area] getValue]
puts [format "utilization: netlist cells %.1f um2 over the core %.1f um2, %.1f%%" \
        $netlist_area $core_area [expr {100 * $netlist_area / $core_area}]]
report_cell_mix $block $core_area
report_slack $build/place_paths.rpt

global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
