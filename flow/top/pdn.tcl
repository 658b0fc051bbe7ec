# ===========================================================================
# pdn.tcl : top M8/M9 mesh, M7 to the tiles, spine and SRAM straps
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set spine_bottom [[odb::dbDoubleProperty_find $block spine_bottom] getValue]
set spine_top    [[odb::dbDoubleProperty_find $block spine_top] getValue]

# ---------------------------------------------------------------------------
# Die grid
# ---------------------------------------------------------------------------

# Spine rows get M1 and M2 rails, M5 straps and M6 straps, the M6 straps
# within the spine only, since M6 over the tiles' bands carries the top's
# buses. M7 crosses every tile and meets its M6 supply pins, and the M8/M9
# mesh feeds M7 from the bumps. Both nets of a layer alternate at half its
# pitch. M8 at 10.8 um keeps the M7 runs over the tiles short, and M9 at
# 3.2 um carries VSS to the rows beyond the last bump row; at 21.6 um and
# 1.6 um the top's drop read 3.5% against its 2.25% (run R11). M5 at 2.7 um
# per net keeps the M2 rails short where the bank slices' fenced registers
# and the clock trunk draw most; at 5.4 um a rail there lost 10 mV.
set m6_pitch 5.4
set m6_offset [expr {$spine_bottom + $m6_pitch / 4}]
# The count is of strap pairs, one pitch apart
set m6_count [expr {int(($spine_top - $m6_offset) / $m6_pitch)}]

define_pdn_grid -name die -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12  -pitch 2.7  -spacing [expr {1.35 - 0.12}] -offset 0.675
add_pdn_stripe -layer M6 -width 0.288 -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -offset $m6_offset -number_of_straps $m6_count
add_pdn_stripe -layer M7 -width 0.544 -pitch 10.8 -spacing [expr {5.4 - 0.544}]  -offset 2.7
add_pdn_stripe -layer M8 -width 1.6   -pitch 10.8 -spacing [expr {5.4 - 1.6}]    -offset 5.4
add_pdn_stripe -layer M9 -width 3.2   -pitch 21.6 -spacing [expr {10.8 - 3.2}]   -offset 5.4
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAMs and tiles
# ---------------------------------------------------------------------------

# The SRAMs' M4 supply pins take denser M5 straps over each macro. The grid
# keeps to the macro's outline, so that the die grid's straps still reach
# the rails of the row beside it.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.7 -spacing [expr {1.35 - 0.12}] -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name tile -macro -cells dmr_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ---------------------------------------------------------------------------
# M6 outside the spine
# ---------------------------------------------------------------------------

# The grid builder adds short M6 straps where the channel between two upper
# tiles meets their pins, and their vias to M7 stand 8 nm from those of the
# tile grid (V6 cut spacing). They feed nothing, so they go before placement,
# with their M6 vias.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set low  [expr {round($spine_bottom * $dbu)}]
set high [expr {round($spine_top * $dbu)}]
set straps 0
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set removed {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && ([$box yMin] >= $high || [$box yMax] <= $low)} {
        lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr straps
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[$via getBottomLayer] ne $m6} {
        continue
      }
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
puts "pdn: $straps M6 straps and $vias vias outside the spine removed"
