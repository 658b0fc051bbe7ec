# ===========================================================================
# views.tcl : tile abstract and timing view for one corner
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views
set_thread_count $::env(PNR_THREADS)

read_timing_libraries $corner
read_db $build/$::env(VIEW_STAGE).odb
set routed [expr {$::env(VIEW_STAGE) eq "final"}]

# The view must not count the tile's own input drivers into its arcs, since
# the top drives these pins itself, so the constraints are read without
# set_driving_cell.
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set copy [open $views/dmr_tile_views.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

# Behind the tree the port budgets count from its mean arrival
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $views/dmr_tile_views.sdc
set_layer_parasitics
if {$routed} {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform/rcx_patterns.rules
  # Without -for_timing the extracted wires reach timing only through a
  # SPEF, and the views were written with no wires: the clock tree arcs
  # read 125 to 155 ps at SS against 186 ps flat.
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name dmr_tile_$corner $views/dmr_tile_$corner.lib

# Register clock arrival from the clock pin. The timing model gives only
# the earliest and latest register, and the top balances the tile to the
# mean of all of them.
if {$routed} {
  # The top's chain drives the pin with about 40 ps at SS, where the
  # model's own ideal edge would read the first stage 10 ps short
  set_input_transition 40 [get_ports clk]
  set arrivals [dict values [lindex [dict values [::clock_arrival::sinks clk]] 0]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latency [open $views/dmr_tile_$corner.latency w]
  puts $latency [format "registers %d" [llength $arrivals]]
  puts $latency [format "mean_ps %.1f" $mean]
  puts $latency [format "min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
  puts $latency [format "max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
  close $latency
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract closes M1 to M5 over the whole tile, but for a strip along
# the pins, and M6 above the band, since the tile's wires and straps fill
# them. The band itself stays open to the top.
if {$corner eq "slow"} {
  write_abstract_lef $views/dmr_tile_written.lef

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set band_top [[odb::dbDoubleProperty_find $block band_top] getValue]
  set pin_strip 0.15

  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append obstructions [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstructions [format "    LAYER M5 ;\n      RECT 0 %.3f %.3f %.3f ;\n" $pin_strip $width $height]
  append obstructions [format "    LAYER M6 ;\n      RECT 0 %.3f %.3f %.3f ;\n" $band_top $width $height]
  append obstructions "  END\n"

  set source [open $views/dmr_tile_written.lef]
  set text [read $source]
  close $source
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "views: no OBS section in the written abstract"
  }
  set target [open $views/dmr_tile.lef w]
  puts -nonewline $target $text
  close $target
  file delete $views/dmr_tile_written.lef
}
