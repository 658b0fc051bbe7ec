# ===========================================================================
# finish.tcl : top fill, final views and extracted timing
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/report.tcl

set build $::env(BUILD_DIR)
set views $::env(TILE_VIEWS)
set_thread_count $::env(PNR_THREADS)

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------

# Slow and fast share the session.
read_timing_corners
foreach corner {slow fast} {
  read_liberty -corner $corner $views/dmr_tile_$corner.lib
}

read_db $build/5_route.odb
set ::clock_tree_built 1
set_layer_parasitics
set_extraction_rules_file $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Spine M6 beyond the spine
# ---------------------------------------------------------------------------

# The grid's spine M6 straps were counted by half pitches and run on over the
# upper tiles' bands, where their vias to M7 stand 8 nm from those on the
# tiles' own M6 pins (V6.S.1-2-3). They feed nothing there, so the straps,
# their M6 vias and their pin shapes outside the spine are removed after
# routing, which leaves the placement and routes as they are.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set spine_bottom [expr {round([[odb::dbDoubleProperty_find $block spine_bottom] getValue] * $dbu)}]
set spine_top    [expr {round([[odb::dbDoubleProperty_find $block spine_top] getValue] * $dbu)}]
set straps 0
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set removed {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 &&
          ([$box yMin] >= $spine_top || [$box yMax] <= $spine_bottom)} {
        lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr straps
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
      if {[$via getBottomLayer] ne $m6} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach strap $removed {
        lassign $strap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}
set pins 0
foreach net_name {VDD VSS} {
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m6 && ([$box yMin] >= $spine_top || [$box yMax] <= $spine_bottom)} {
          incr pins
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "trim: $pins M6 pin shapes outside the spine removed"
puts "trim: $straps M6 straps and $vias vias outside the spine removed"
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
