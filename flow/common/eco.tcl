# ===========================================================================
# eco.tcl : threshold voltage recovery on a routed database
# ===========================================================================

set eco_corners {slow typical fast}
set eco_modes   {func shift}

# Flat margins of both levels' checks, in the flow's terms: the flat run of
# the post-ECO top with its eight post-ECO tiles must keep setup +7.0 ps and
# hold +7.5 ps, 2 ps under the closed layouts' +9.0 ps and +9.5 ps, and the
# checks keep 1 ps more.
set flat_setup_margin 8.0
set flat_hold_margin  8.5

# Kit cells of one corner, by file
proc kit_library_files {corner} {
  global platform corner_tag
  set tag $corner_tag($corner)
  set dir $platform/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                  $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                  $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------

# Every corner and mode share one session, each scene with its own
# libraries. The routed wires are read before the constraints, so that the
# port budgets count from the mean arrival on those wires.
proc define_eco_scenes {corners libraries spef sdc_files} {
  global eco_modes
  set read {}
  foreach corner $corners {
    foreach file [dict get $libraries $corner] {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  read_spef -name routed $spef
  foreach mode $eco_modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef routed
    }
  }
  set ::clock_tree_built 1
  foreach mode $eco_modes {
    read_sdc -mode $mode [dict get $sdc_files $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc report_scene_slack {label} {
  foreach scene [get_scenes] {
    lassign [split [get_name $scene] _] mode corner
    puts [format "%s: %s %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $label $mode $corner \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# ---------------------------------------------------------------------------
# Leakage
# ---------------------------------------------------------------------------

# Cell leakage in pW from the unconditional leakage_power groups of each
# cell, summed over its supply pins; the state-dependent groups are left out.
proc typical_leakage {files} {
  set leakage [dict create]
  foreach file $files {
    if {[string match *.gz $file]} {
      set source [open |[list zcat $file]]
    } else {
      set source [open $file]
    }
    set cell ""
    set group 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        dict set leakage $cell 0.0
      } elseif {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
        set group 1
        set conditional 0
        set value 0.0
      } elseif {$group} {
        regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value
        if {[regexp {^\s*when\s*:} $line]} {
          set conditional 1
        }
        if {[regexp {^\s*\}} $line]} {
          set group 0
          if {!$conditional} {
            dict set leakage $cell [expr {[dict get $leakage $cell] + $value}]
          }
        }
      }
    }
    close $source
  }
  return $leakage
}

proc total_leakage {block leakage} {
  set total 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $leakage $name]} {
      set total [expr {$total + [dict get $leakage $name]}]
    }
  }
  return $total
}

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------

# LVT and SLVT logic cells with an RVT twin, most leakage saved first
#
# Every cell that drives a clock keeps its master. Cells go by their timing
# names, since the database's names carry escapes.
proc swap_candidates {block leakage kept} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> stem flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[$inst isDoNotTouch] || [is_spare $inst]} continue
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    if {[dict exists $kept $name]} continue
    set clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    if {$clock} continue
    set target ${stem}_ASAP7_75t_R
    if {[$db findMaster $target] eq "NULL" || ![dict exists $leakage $target]} continue
    lappend candidates [list [expr {[dict get $leakage $master] - [dict get $leakage $target]}] $cell $stem $flavour]
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# Pins whose slack a swap can change: the cell's own, the drivers of its
# inputs, whose delay follows its input capacitance, the pins of its loads,
# whose output slew is the worst over their inputs and so follows its own
# output slew (run R18), and at a flop every register on the same clock
# net, whose clock arrival follows the clock pin.
proc local_pins {cell} {
  set pins [get_pins -of_objects $cell]
  set local $pins
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[sta::is_clock $load]} continue
        lappend local {*}[get_pins -of_objects [get_property $load instance]]
      }
      continue
    }
    if {[get_property $pin direction] ne "input"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend local $driver
    }
    if {[sta::is_clock $pin]} {
      foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend local {*}[get_pins -of_objects [get_property $sink instance]]
      }
    }
  }
  return [lsort -unique $local]
}

# Instances that can change a path's slack: those on it, the other loads of
# its nets, the drivers of the other inputs of its cells, since a cell's
# output slew is the worst over its inputs (run R18), and the other
# registers on the clock nets of its two ends
proc path_neighbours {path} {
  set pins {}
  set drivers {}
  set points [get_property $path points]
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    lappend pins $pin
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    if {[sta::is_clock $pin]} continue
    foreach side [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
      if {$side eq $pin || [sta::is_clock $side]} continue
      set net [get_nets -quiet -of_objects $side]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_property $driver instance]]
      }
    }
  }
  lappend pins [get_property [lindex $points end] pin]
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $end is_port]} continue
    foreach pin [get_pins -of_objects [get_property $end instance]] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set names $drivers
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend names [get_full_name [get_property $pin instance]]
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      lappend names [get_full_name [get_property $other instance]]
    }
  }
  return [lsort -unique $names]
}

proc local_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# A swap stays where the setup slack through the cell keeps the margin and
# hold keeps its margin or gets no worse. An SLVT cell that cannot become
# RVT is tried as LVT.
proc recover_vt {candidates setup_margin hold_margin} {
  # Each swap moves slack by a few ps, so every change is propagated in full
  sta::set_delay_calc_incremental_tolerance 0.0
  set swaps {}
  foreach candidate $candidates {
    lassign $candidate saved cell stem flavour
    set pins [local_pins $cell]
    lassign [local_slack $pins] setup hold
    if {$setup < $setup_margin} continue
    set original ${stem}_ASAP7_75t_$flavour
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    foreach target $targets {
      replace_cell $cell ${stem}_ASAP7_75t_$target
      lassign [local_slack $pins] new_setup new_hold
      if {$new_setup >= $setup_margin && $new_hold >= min($hold, $hold_margin)} {
        lappend swaps [list [get_full_name $cell] $original ${stem}_ASAP7_75t_$target $cell]
        break
      }
      replace_cell $cell $original
    }
  }
  return $swaps
}

# Swapped cells on the paths of every scene under the margins
proc swapped_on_failing_paths {swapped setup_margin hold_margin} {
  set found [dict create]
  foreach scene [get_scenes] {
    foreach side {max min} margin [list $setup_margin $hold_margin] {
      foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 4] {
        foreach name [path_neighbours $path] {
          if {[dict exists $swapped $name]} {
            dict set found $name 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The swaps are judged one cell at a time, but each also changes its
# neighbours' loads and, at flops, the clock tree's. Whole paths are timed
# again, and every swapped cell on one under the margins goes back.
proc back_off_swaps {swaps setup_margin hold_margin} {
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [lindex $swap 0] $swap
  }
  while {1} {
    set names [swapped_on_failing_paths $swapped $setup_margin $hold_margin]
    if {![llength $names]} break
    foreach name $names {
      lassign [dict get $swapped $name] name original target cell
      replace_cell $cell $original
      dict unset swapped $name
    }
    puts "eco: [llength $names] swaps taken back on paths under the margins"
  }
  set kept {}
  foreach swap $swaps {
    if {[dict exists $swapped [lindex $swap 0]]} {
      lappend kept $swap
    }
  }
  return $kept
}

# A later pass takes up the slack that the back-off of the pass before it
# gave back. A cell swapped in two passes is listed once, from its master
# in the closed database to its last.
proc recover_in_passes {block leakage kept setup_margin hold_margin passes} {
  set first [dict create]
  set last [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set candidates [swap_candidates $block $leakage $kept]
    set swaps [recover_vt $candidates $setup_margin $hold_margin]
    set swaps [back_off_swaps $swaps $setup_margin $hold_margin]
    puts "eco: pass $pass, [llength $candidates] candidates, [llength $swaps] swaps kept"
    foreach swap $swaps {
      lassign $swap name from to cell
      if {![dict exists $first $name]} {
        dict set first $name $from
      }
      dict set last $name [list $to $cell]
    }
    if {![llength $swaps]} break
  }
  set merged {}
  dict for {name from} $first {
    lassign [dict get $last $name] to cell
    lappend merged [list $name $from $to $cell]
  }
  return $merged
}

# ---------------------------------------------------------------------------
# Swap lists
# ---------------------------------------------------------------------------

# Kept cells, one name a line
proc read_kept_cells {path} {
  set kept [dict create]
  if {[file exists $path]} {
    set source [open $path]
    foreach name [split [read $source] \n] {
      if {[string trim $name] ne ""} {
        dict set kept [string trim $name] 1
      }
    }
    close $source
  }
  return $kept
}

proc write_swaps {path swaps leakage} {
  set target [open $path w]
  puts $target "instance\tfrom\tto\tsaved_pw"
  foreach swap $swaps {
    lassign $swap name from to
    puts $target [format "%s\t%s\t%s\t%.1f" $name $from $to \
                    [expr {[dict get $leakage $from] - [dict get $leakage $to]}]]
  }
  close $target
}

proc read_swaps {path} {
  set swaps [dict create]
  set source [open $path]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name from to
    dict set swaps $name [list $from $to]
  }
  close $source
  return $swaps
}

proc report_swaps {swaps} {
  set kinds [dict create SL,R 0 SL,L 0 L,R 0]
  foreach swap $swaps {
    lassign $swap name from to
    regexp {_75t_(SL|L|R)$} $from -> old
    regexp {_75t_(SL|L|R)$} $to -> new
    dict incr kinds $old,$new
  }
  puts [format "swaps: %d cells, %d SLVT to RVT, %d SLVT to LVT, %d LVT to RVT" [llength $swaps] \
          [dict get $kinds SL,R] [dict get $kinds SL,L] [dict get $kinds L,R]]
}
