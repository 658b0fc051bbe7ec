# ===========================================================================
# pdn.tcl : tile rails, wide M5 and M6 straps
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_top [[odb::dbDoubleProperty_find $block band_top] getValue]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rows in the band are fed only along M5 from the first M6 strap. A strap of
# width w, pitch p and sheet resistance R (0.46 ohm) that collects current
# density J over a length L drops J p R L^2 / (2 w). At 1.6 W/mm2 and 0.7 V
# over a band of 33 um that is 26 mV (3.7%) for 0.12 um and 5 mV for 0.6 um.
# M5 is rect-only, so a strap cannot change width along its length, and
# every M5 strap is 0.6 um from end to end.
set m5_width  0.6
set m5_pitch  5.4
set m6_width  0.288
set m6_pitch  5.4

# M6 straps start a quarter pitch above the band; offsets count from the core
set m6_offset [expr {$band_top - $core_bottom + $m6_pitch / 4}]
set m6_count  [expr {int(($core_height - $m6_offset) / ($m6_pitch / 2))}]

define_pdn_grid -name tile -pins M6
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.35
add_pdn_stripe -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -offset $m6_offset -number_of_straps $m6_count
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
pdngen
