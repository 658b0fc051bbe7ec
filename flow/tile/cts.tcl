# ===========================================================================
# cts.tcl : tile clock tree, then setup and hold repair
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_timing_corners
read_db $build/3_place.odb
read_sdc $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree runs on M5 and M6, whose resistance is a third of the platform's
# mean clock wire, so the estimate takes M5.
set_wire_rc -clock -layer M5

# Spare flops are sinks like any other, free only while the tree is built
spare_dont_touch $block 0

# LVT buffers keep the insertion short. A skew bound of 25 ps keeps the
# registers on port paths within the 30 ps that the top relies on.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 25 \
  -max_slew 55 \
  -apply_ndr root_only
spare_dont_touch $block 1

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Hold inside the tile reads a few ps worse in flat timing at the top, so the
# tile keeps a margin of 10 ps.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

write_db $build/4_cts.odb
write_spare_list $block $build/spares_4_cts.tsv
write_verilog $build/4_cts.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report_cell_mix $block [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_slack $build/cts_paths.rpt
