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
# mesh feeds M7 from the bumps. M5 at 2.7 um per net keeps the M2 rails
# short where the bank slices' fenced registers and the clock trunk draw
# most; at 5.4 um a rail there lost 10 mV.
#
# The drop analysis enters each tile's current at the middle of each of its
# M6 pins, so the grid is built around the tiles' centre lines (run R16).
# M7 repeats nine times a tile column, with a VDD strap over each tile's
# centre line and its VSS strap beside it, and its V6 arrays take cuts at
# the least pitch that the V6 spacing allows. M8 carries no signal, so it
# runs at 5.4 um per net, and M9 keeps to the deck's 2.0 um width at 10.8
# um per net. On the routed top of R15 the grid of R13 read 3.39% and
# 3.43% by that analysis, and this grid 1.51% and 1.86%.
set m6_pitch 5.4
set m6_offset [expr {$spine_bottom + $m6_pitch / 4}]
# The count is of strap pairs, one pitch apart
set m6_count [expr {int(($spine_top - $m6_offset) / $m6_pitch)}]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmr_tile"} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 4} {
  error "pdn: [llength $centres] tile columns, not 4"
}
set column_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / 3}]
set m7_width  0.544
set m7_gap    0.3
set m7_pitch  [expr {$column_pitch / 9}]
set m7_offset [expr {fmod([lindex $centres 0] - $m7_width - $m7_gap / 2, $m7_pitch)}]
set v6_cuts   {0.08 0.08}

define_pdn_grid -name die -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12  -pitch 2.7  -spacing [expr {1.35 - 0.12}] -offset 0.675
add_pdn_stripe -layer M6 -width 0.288 -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -offset $m6_offset -number_of_straps $m6_count
add_pdn_stripe -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_gap -offset $m7_offset
add_pdn_stripe -layer M8 -width 1.6   -pitch 5.4  -spacing [expr {2.7 - 1.6}]    -offset 5.4
add_pdn_stripe -layer M9 -width 2.0   -pitch 10.8 -spacing [expr {5.4 - 2.0}]    -offset 5.4
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch $v6_cuts
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAMs and tiles
# ---------------------------------------------------------------------------

# The SRAMs' M4 supply pins take denser M5 straps over each macro. Beside
# a macro the die grid's M5 straps stop at its halo in x, where there are
# no rows to feed. There such a strap took the strip in which the wires
# over the macro drop into the slice, and one 0.3 um from bank 2's 256x64
# pins left 28 router markers (run R20). Below and above a macro they keep
# to its outline, since cut back to the halo there, they left the last
# row's rails unfed over the macro's width and VSS dropped 2.76%.
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} \
  -halo [list $halo 0 $halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.7 -spacing [expr {1.35 - 0.12}] -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name tile -macro -cells dmr_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cuts

pdngen

# ---------------------------------------------------------------------------
# M6 outside the spine
# ---------------------------------------------------------------------------

# The grid builder adds short M6 straps where the channel between two upper
# tiles meets their pins, and their vias to M7 stand 8 nm from those of the
# tile grid (V6 cut spacing). They feed nothing, so they go before placement,
# with their M6 vias.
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
