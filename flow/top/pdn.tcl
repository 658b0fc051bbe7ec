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
# pitch.
set m6_pitch 5.4
set m6_offset [expr {$spine_bottom + $m6_pitch / 4}]
set m6_count [expr {int(($spine_top - $m6_offset) / ($m6_pitch / 2))}]

define_pdn_grid -name die -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12  -pitch 5.4  -spacing [expr {2.7 - 0.12}]  -offset 1.35
add_pdn_stripe -layer M6 -width 0.288 -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -offset $m6_offset -number_of_straps $m6_count
add_pdn_stripe -layer M7 -width 0.544 -pitch 10.8 -spacing [expr {5.4 - 0.544}]  -offset 2.7
add_pdn_stripe -layer M8 -width 1.6   -pitch 21.6 -spacing [expr {10.8 - 1.6}]   -offset 5.4
add_pdn_stripe -layer M9 -width 1.6   -pitch 21.6 -spacing [expr {10.8 - 1.6}]   -offset 5.4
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
