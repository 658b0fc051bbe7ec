# ===========================================================================
# eco.tcl : top threshold voltage recovery on the closed database
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/top/eco_guard.tcl

set build $::env(BUILD_DIR)
set views $::env(TILE_VIEWS)
set_thread_count $::env(PNR_THREADS)

# ---------------------------------------------------------------------------
# Closed database and scenes
# ---------------------------------------------------------------------------

# The SRAMs have one typical view, which serves every corner; each tile
# has its own view of each corner.
set libraries [dict create]
foreach corner $eco_corners {
  set files [kit_library_files $corner]
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  lappend files $views/dmr_tile_$corner.lib
  dict set libraries $corner $files
}

read_db $::env(START_DB)
define_eco_scenes $eco_corners $libraries $::env(START_SPEF) \
  [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
report_scene_slack start

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_height [expr {[[odb::dbDoubleProperty_find $block spine_top] getValue] - \
                        [[odb::dbDoubleProperty_find $block spine_bottom] getValue]}]
set spine_area [expr {[[$block getDieArea] dx] / double($dbu) * $spine_height}]
report_cell_mix $block $spine_area

set leakage [typical_leakage [kit_library_files typical]]
set leakage_start [total_leakage $block $leakage]

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# Only the top's own cells are candidates; the tiles and SRAMs are macros.
# Cells that a failed check of an earlier round named keep their masters.
set kept [read_kept_cells $build/kept.txt]
puts "eco: [dict size $kept] cells kept by earlier checks"
puts [format "eco: guards of setup %.1f ps and hold %.1f ps" $eco_setup_guard $eco_hold_guard]

set swaps [recover_in_passes $block $leakage $kept $eco_setup_guard $eco_hold_guard \
             $::env(ECO_PASSES)]
write_swaps $build/swaps.tsv $swaps $leakage
report_swaps $swaps
report_scene_slack swapped

# ---------------------------------------------------------------------------
# Database, netlist and parasitics
# ---------------------------------------------------------------------------

write_db $build/eco.odb
write_def $build/eco.def
write_spare_list $block $build/spares_eco.tsv
write_verilog $build/eco.v

# The wires are those of the closed database, but the swapped cells have
# their own pin capacitances, so the parasitics are extracted again.
set_layer_parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/eco.spef

report_cell_mix $block $spine_area
puts [format "leakage: %.2f uW at TT before, %.2f uW after" \
        [expr {$leakage_start / 1e6}] [expr {[total_leakage $block $leakage] / 1e6}]]
