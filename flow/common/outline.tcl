# ===========================================================================
# outline.tcl : tile and die outline from measured areas
# ===========================================================================

# Plan targets
set tile_utilization 0.68
set top_utilization  0.62
set channel          5.0

# The spine holds the 42 um SRAMs in one row with a strip of rows of about
# 4.5 um along each tile row for its transport registers, so it is never
# lower than 51 um, whatever the top's utilization gives.
set least_spine      51.0

# Placement grid: sites of 0.054 and M5 tracks of 0.048 meet every 0.432 um,
# and two rows of 0.27 keep the rails of both edges alike.
set grid_x 0.432
set grid_y 0.54

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell and macro area of a linked block; taps and fill excluded
proc block_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {$type in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    } elseif {![string match "DECAP*" [$master getName]]} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

# Area of a netlist that is not loaded, module by module, from the masters
# known to the database; an instance of an unknown master (a hardened block
# without its abstract) counts 0.
proc netlist_areas {file} {
  global netlist_modules netlist_memo
  set channel_in [open $file]
  set text [read $channel_in]
  close $channel_in

  set netlist_modules [dict create]
  set netlist_memo [dict create]
  set top ""
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if {[regexp -- {(?:^|\n)\s*module\s+([^\s(;]+)} $body whole name]} {
      dict set netlist_modules $name $body
      set top $name
    }
  }
  return [module_areas $top]
}

proc module_areas {name} {
  global netlist_modules netlist_memo
  if {[dict exists $netlist_memo $name]} {
    return [dict get $netlist_memo $name]
  }

  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach {whole master} [regexp -all -line -inline -- {^\s*(\S+)\s+\\?\S+\s*\(} [dict get $netlist_modules $name]] {
    if {[dict exists $netlist_modules $master]} {
      lassign [module_areas $master] sub_cells sub_macros
      set cells [expr {$cells + $sub_cells}]
      set macros [expr {$macros + $sub_macros}]
      continue
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      continue
    }
    if {[$lib_master isBlock]} {
      set macros [expr {$macros + [master_area $lib_master]}]
    } else {
      set cells [expr {$cells + [master_area $lib_master]}]
    }
  }

  dict set netlist_memo $name [list $cells $macros]
  return [list $cells $macros]
}

# Tile width w and height h, spine height S and die W x H:
#   w h = tile cells / 0.68
#   S W = (top cells + macros) / 0.62
#   W   = 4 w + 5 c                  (four tiles, five channels of c)
#   W   = 2 H = 2 (2 h + S + 2 c)    (2:1 die; the spine abuts both rows)
# so S = 2 w - 2 h + c/2, solved for w by bisection.
proc plan_outline {tile_cells spine_cells} {
  global tile_utilization top_utilization channel least_spine
  set tile_core [expr {$tile_cells / $tile_utilization}]
  set spine_area [expr {$spine_cells / $top_utilization}]
  set c $channel

  set low 20.0
  set high 400.0
  for {set i 0} {$i < 60} {incr i} {
    set w [expr {($low + $high) / 2}]
    set h [expr {$tile_core / $w}]
    set spine [expr {2 * $w - 2 * $h + $c / 2}]
    if {$spine * (4 * $w + 5 * $c) > $spine_area} {
      set high $w
    } else {
      set low $w
    }
  }
  if {$spine < $least_spine} {
    puts [format "outline: the top at %.0f%% needs a spine of %.1f um, below the least of %.1f um" \
            [expr {100 * $top_utilization}] $spine $least_spine]
    return [plan_outline_from_spine $tile_cells $least_spine]
  }
  return [dict create width $w height $h spine $spine \
            die_width [expr {4 * $w + 5 * $c}] die_height [expr {2 * $h + $spine + 2 * $c}]]
}

# With the spine's height given, the tile's sides differ by (2 S - c) / 4
proc plan_outline_from_spine {tile_cells spine} {
  global tile_utilization channel
  set tile_core [expr {$tile_cells / $tile_utilization}]
  set difference [expr {(2 * $spine - $channel) / 4}]
  set w [expr {($difference + sqrt($difference * $difference + 4 * $tile_core)) / 2}]
  set h [expr {$tile_core / $w}]
  return [dict create width $w height $h spine $spine \
            die_width [expr {4 * $w + 5 * $channel}] die_height [expr {2 * $h + $spine + 2 * $channel}]]
}
