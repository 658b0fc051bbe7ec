# ===========================================================================
# setup.tcl : top settings and procedures of every stage
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl

set build $::env(BUILD_DIR)
set views $::env(TILE_VIEWS)
set_thread_count $::env(PNR_THREADS)

# M8 and M9 carry the grid alone. The trunk and the upper levels of the
# clock trees keep to M4 to M7: on M2 and M3 at global route the trunk's
# west branch took 112 ps at FF against 91 ps for the east one, and the
# chip reset's first register needed 150 ps of hold buffers at SS (run R17).
set signal_layers M2-M7
set clock_layers  M4-M7

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

proc read_top_corner {corner} {
  global views
  read_timing_libraries $corner
  read_liberty $views/dmr_tile_$corner.lib
}

# Slow and fast together, for repair of setup and hold in one session
proc read_top_corners {} {
  global views
  read_timing_corners
  foreach corner {slow fast} {
    read_liberty -corner $corner $views/dmr_tile_$corner.lib
  }
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc centre_of {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Every input port that switches meets one buffer first, and nothing else.
# A port on a tile pin or on a gate gets a buffer, held so that later
# repairs keep it.
proc buffer_input_ports {stage} {
  set block [ord::get_db_block]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {![$master isBlock] && [string match BUF* [$master getName]]} {
        continue
      }
    }
    set name [string map {[ _ ] _} [get_full_name $port]]
    set_dont_touch [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [$net getName] \
                      -buffer_name port_${stage}_$name -net_name port_${stage}_$name]
    incr count
  }
  puts "ports: $count input ports buffered at $stage"
}
