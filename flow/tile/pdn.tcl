# ===========================================================================
# pdn.tcl : tile rails, wide M5 and M6 straps
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M5 carries each row's current to the nearest M6 strap of its net. A strap
# of width w, pitch p and sheet resistance R (0.46 ohm) that collects current
# density J over a length L drops J p R L^2 / (2 w). M5 is rect-only, so a
# strap keeps one width over its whole length.
set m5_width  0.6
set m5_pitch  5.4
set m6_width  0.288
set m6_pitch  10.8

define_pdn_grid -name tile -pins M6
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 1.35

# One M6 set over the whole tile, the band included. Fed along M5 alone over
# the 25 um band, the band's rows dropped 14.7 mV (2.1%) at the routed tile's
# 4.8 W/mm2. With M6 straps of both nets 5.4 um apart everywhere, no row is
# more than 5.4 um of M5 from a strap of its net, and the straps take 6%
# of the band's tracks. The top's M7 meets them like any other supply pin.
add_pdn_stripe -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -offset [expr {$m6_pitch / 4}]
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# The grid generator leaves out straps under a routing obstruction, so the
# band's obstruction is lifted while it runs and put back after.
set m6 [[ord::get_db_tech] findLayer M6]
set band_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
foreach box $band_boxes {
  odb::dbObstruction_create $block $m6 {*}$box
}
