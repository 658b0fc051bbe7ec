# ===========================================================================
# place.tcl : top placement, scan stitching and timing at SS
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/common/scan.tcl

read_top_corner slow
read_db $build/2_scan.odb
read_sdc $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells

# The SRAM views are typical only, so their delays carry 10% more at SS
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram* fakeregfile*}]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.7
unset_dont_touch [get_nets scan_en]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Clusters go in fixed after global placement, and legalisation moves the
# cells under them aside. The spine's clock tree and port paths follow the
# global placement closely: with the clusters in place before it, setup
# after repair at global route read -44.2 ps, against -23.9 ps (run R19).
# The flops join the chains like any other flop.
# The top takes its clusters only with TOP_SPARES=1: built with them, it
# has not closed yet (run R19).
if {$::env(TOP_SPARES)} {
  insert_spares 24.0 17.2 clk scan_en
  spare_dont_touch $block 0
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains 0 to 3 are the top's own; the tiles' chains reach their pins
# through the netlist.
scan_stitch 4 scan_in scan_out $build/scan_chains.txt
# Above the leaves each BUFx12f drives four, since one level of 17 BUFx4
# along the whole spine reached 720 ps of slew at sign-off, and BUFx4 at
# fanout four still 393 ps on the upper levels' long nets
buffer_tree scan_en BUFx4_ASAP7_75t_R 24 4 BUFx12f_ASAP7_75t_R

spare_dont_touch $block 1

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom [[odb::dbDoubleProperty_find $block spine_bottom] getValue]
set spine_top    [[odb::dbDoubleProperty_find $block spine_top] getValue]
set spine_area [expr {[$die dx] / double($dbu) * ($spine_top - $spine_bottom)}]
set netlist_area [[odb::dbDoubleProperty_find $block netlist_cell_area] getValue]
set sram_area [[odb::dbDoubleProperty_find $block sram_area] getValue]
puts [format "utilization: netlist cells %.1f um2 and SRAMs %.1f um2 over the spine %.1f um2, %.1f%%" \
        $netlist_area $sram_area $spine_area [expr {100 * ($netlist_area + $sram_area) / $spine_area}]]
report_cell_mix $block $spine_area
report_slack $build/place_paths.rpt

# The report is written only when the route overflows
file delete -force $build/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
