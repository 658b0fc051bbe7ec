# ===========================================================================
# floorplan.tcl : tile outline, M6 band, taps, grid and pins
# ===========================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_technology
read_timing_libraries slow
read_verilog $::env(NETLIST)
link_design dmr_tile
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The tile's core is its cells over 0.68. Its sides are set by the 2:1 die of
# four tiles and five channels in a row, each row on one side of the spine,
# with the spine sized by the top's own cells and macros at 0.62, or at its
# least height of 51 um.
lassign [block_areas $block] tile_cells
odb::dbDoubleProperty_create $block netlist_cell_area $tile_cells
if {[info exists ::env(TOP_NETLIST)] && [file exists $::env(TOP_NETLIST)]} {
  lassign [netlist_areas $::env(TOP_NETLIST)] top_cells macro_cells
  set plan [plan_outline $tile_cells [expr {$top_cells + $macro_cells}]]
  puts [format "outline: top cells %.1f um2, macros %.1f um2" $top_cells $macro_cells]
} else {
  set plan [plan_outline_from_spine $tile_cells $least_spine]
  puts "outline: no top netlist yet, spine kept at $least_spine um"
}

set width  [snap [dict get $plan width] $grid_x]
set height [snap [dict get $plan height] $grid_y]
puts [format "outline: tile cells %.1f um2, core %.3f x %.3f um (%.1f um2, %.1f%%), spine %.1f um, die %.1f x %.1f um" \
        $tile_cells $width $height [expr {$width * $height}] \
        [expr {100 * $tile_cells / ($width * $height)}] [dict get $plan spine] \
        [dict get $plan die_width] [dict get $plan die_height]]

# One row of margin at the south and north edges keeps the edge rails and
# their vias inside the tile, clear of the top's rows beside it.
set row_margin 0.27
set die_height [expr {$height + 2 * $row_margin}]
initialize_floorplan -die_area [list 0 0 $width $die_height] \
  -core_area [list 0 $row_margin $width [expr {$height + $row_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

# ---------------------------------------------------------------------------
# M6 band for the top
# ---------------------------------------------------------------------------

# A third of the M6 tracks, counted from the spine edge, is closed to the
# tile's own wires so that the top can run its lane buses over every tile.
set m6 [$tech findLayer M6]
set m6_pitch [expr {[$m6 getPitch] / double($dbu)}]
set m6_tracks [expr {int($die_height / $m6_pitch)}]
set band_top [expr {round($m6_tracks / 3.0) * $m6_pitch}]
odb::dbObstruction_create $block $m6 0 0 [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]
odb::dbDoubleProperty_create $block band_top $band_top
puts [format "band: M6 tracks %d, %d left to the top, band 0 to %.3f um" \
        $m6_tracks [expr {round($m6_tracks / 3.0)}] $band_top]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Taps every 25 um in alternate rows leave every cell within the kit's 30 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source $flow_dir/tile/pdn.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin is on the south edge, which faces the spine in both rows (the
# lower row is mirrored). Inputs from the feeder sit west of the clock, the
# results and the controls of the east-end logic east of it.
set centre [expr {$width / 2}]
set margin 2.0
set clock_gap 1.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west_groups {
  {scan_en scan_in* scan_out*}
  {col_valid col_x* col_row0 col_brow_last col_stripe_last}
  {col_data*}
}
set east_groups {
  {ctl_*}
  {sconf_data*}
  {pix_*}
  {blk_*}
}

# Each bus gets a stretch of its half in proportion to its pins. The band's
# wide M5 straps reach the edge every 2.7 um, so no bus fits between two of
# them and buses are kept together by their stretch, not as one group.
proc constrain_groups {groups from to} {
  set total 0
  foreach group $groups {
    incr total [llength [port_names $group]]
  }
  set begin $from
  foreach group $groups {
    set names [port_names $group]
    set end [expr {$begin + ($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $begin $end]
    set begin $end
  }
}

constrain_groups $west_groups $margin [expr {$centre - $clock_gap}]
constrain_groups $east_groups [expr {$centre + $clock_gap}] [expr {$width - $margin}]
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $clock_gap}] [expr {$centre + $clock_gap}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
