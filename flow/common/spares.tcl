# ===========================================================================
# spares.tcl : spare cell clusters, placement and stage lists
# ===========================================================================

# One cluster, in its order over two rows. The tie cell stands in the
# middle so that its net stays short. Every cell is RVT and has no xp size,
# so that neither repair nor the Vt recovery has a reason to touch it.
set spare_cells {
  dff0  SDFHx1_ASAP7_75t_R
  mux0  AO22x1_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_R
  and4  AND4x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
  buf   BUFx4f_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  or4   OR4x1_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  mux1  AO22x1_ASAP7_75t_R
  dff1  SDFHx1_ASAP7_75t_R
}

# Design radius of the cluster grid, 3 um inside the 25 um target: the
# samples lie up to 0.6 um from any cell centre and a cluster is 3.2 um long.
set spare_radius 22.0
set spare_sample_x 1.08
set spare_sample_rows 4

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc is_spare {inst} {
  return [string match "spare_*" [$inst getName]]
}

proc spare_insts {block} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# ---------------------------------------------------------------------------
# Room in the rows
# ---------------------------------------------------------------------------

# Intervals of a row left over once the given boxes are cut out, in dbu
proc cut_intervals {x0 x1 cuts} {
  set free [list [list $x0 $x1]]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    set next {}
    foreach span $free {
      lassign $span s0 s1
      if {$c1 <= $s0 || $c0 >= $s1} {
        lappend next $span
        continue
      }
      if {$c0 > $s0} {
        lappend next [list $s0 $c0]
      }
      if {$c1 < $s1} {
        lappend next [list $c1 $s1]
      }
    }
    set free $next
  }
  return $free
}

# Boxes that no spare may overlap: fixed cells, macros with a halo and
# fences, which are closed to cells of other groups. Cells that are only
# placed give way to the spares at legalisation.
proc spare_obstacles {block halo_x halo_y} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && !([[$inst getMaster] isBlock] && [$inst isPlaced])} {
      continue
    }
    set box [$inst getBBox]
    set block_cell [[$inst getMaster] isBlock]
    set pad_x [expr {$block_cell ? $halo_x : 0}]
    set pad_y [expr {$block_cell ? $halo_y : 0}]
    lappend boxes [list [expr {[$box xMin] - $pad_x}] [expr {[$box yMin] - $pad_y}] \
                        [expr {[$box xMax] + $pad_x}] [expr {[$box yMax] + $pad_y}]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [concat $boxes [channel_mouths $block]]
}

# Every net of a channel between two macros leaves it through its ends and
# the rows beyond them, so those stay clear of spares. A cluster at the mouth of
# bank 2's slice overflowed global routing there (run R19).
proc channel_mouths {block} {
  set low  [spare_um 2.0]
  set high [spare_um 20.0]
  set side [spare_um 2.16]
  set reach [spare_um 6.0]
  set macros [lsort -integer -index 0 [macro_boxes $block]]
  set mouths {}
  foreach left $macros {
    lassign $left l0 l1 l2 l3
    foreach right $macros {
      lassign $right r0 r1 r2 r3
      set gap [expr {$r0 - $l2}]
      set bottom [expr {max($l1, $r1)}]
      set top [expr {min($l3, $r3)}]
      if {$gap < $low || $gap > $high || $top <= $bottom} {
        continue
      }
      lappend mouths [list [expr {$l2 - $side}] [expr {$bottom - $reach}] [expr {$r0 + $side}] [expr {$bottom + $reach}]] \
                     [list [expr {$l2 - $side}] [expr {$top - $reach}] [expr {$r0 + $side}] [expr {$top + $reach}]]
    }
  }
  return $mouths
}

proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc row_cuts {row boxes} {
  set box [$row getBBox]
  set cuts {}
  foreach cut $boxes {
    lassign $cut x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
      lappend cuts [list $x0 $x1]
    }
  }
  return $cuts
}

# ---------------------------------------------------------------------------
# Cluster placement
# ---------------------------------------------------------------------------

# Pairs of rows one above the other. Taps cut the rows around macros, so a
# row may have several upper neighbours.
proc spare_row_pairs {block} {
  set by_y [dict create]
  foreach row [$block getRows] {
    dict lappend by_y [[$row getBBox] yMin] $row
  }
  set pairs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $by_y [$box yMax]]} {
      continue
    }
    foreach upper [dict get $by_y [$box yMax]] {
      set upper_box [$upper getBBox]
      if {[$upper_box xMin] < [$box xMax] && [$upper_box xMax] > [$box xMin]} {
        lappend pairs [list $row $upper]
      }
    }
  }
  return $pairs
}

proc intersect_spans {first second} {
  set spans {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend spans [list $lo $hi]
      }
    }
  }
  return $spans
}

# The free place nearest a target for a cluster of the given width on a
# pair of rows, as {pair x distance}, or an empty list
proc spare_site {target_x target_y width reach} {
  global spare_free spare_pairs
  set best {}
  foreach pair $spare_pairs {
    lassign $pair lower upper
    set box [$lower getBBox]
    set pair_y [[$lower getBBox] yMax]
    set dy [expr {abs($pair_y - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set site [[$lower getSite] getWidth]
    set origin [$box xMin]
    foreach span [intersect_spans $spare_free($lower) $spare_free($upper)] {
      lassign $span s0 s1
      # One site of clearance at each end
      set lo [expr {$origin + int(ceil(double($s0 - $origin) / $site)) * $site + $site}]
      set hi [expr {$origin + int(floor(double($s1 - $origin) / $site)) * $site - $site - $width}]
      if {$hi < $lo} {
        continue
      }
      set x [expr {max($lo, min($hi, $target_x - $width / 2))}]
      set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
      if {$x < $lo} {
        set x [expr {$x + $site}]
      }
      if {$x > $hi} {
        set x [expr {$x - $site}]
      }
      set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $pair $x $distance]
      }
    }
  }
  return $best
}

# A cluster stands on two rows, its first half on the lower one
proc spare_halves {} {
  global spare_cells
  set half [expr {[llength $spare_cells] / 4 * 2}]
  return [list [lrange $spare_cells 0 [expr {$half - 1}]] [lrange $spare_cells $half end]]
}

proc spare_cluster_width {} {
  set db [ord::get_db]
  set widest 0
  foreach cells [spare_halves] {
    set width 0
    foreach {kind master} $cells {
      incr width [[$db findMaster $master] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Creates cluster number index at a site, its inputs on its own tie cell,
# and its flops on the clock and scan enable. Returns the cluster's centre.
proc spare_cluster_create {index pair x width clock_net enable_net} {
  global spare_free
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [format "spare_%02d" $index]

  set insts {}
  foreach row $pair cells [spare_halves] {
    set position $x
    foreach {kind master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $position [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend insts $kind $inst
      incr position [$master getWidth]
    }
  }

  set tie_net [odb::dbNet_create $block ${name}_lo]
  [[dict get $insts tie] findITerm L] connect $tie_net
  foreach {kind inst} $insts {
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {[string match dff* $kind] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[string match dff* $kind] && $pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {[string match dff* $kind] && $pin eq "SI"} {
        # left to the chain stitching
      } else {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1

  # Both rows lose the cluster's span
  foreach row $pair {
    set spans {}
    foreach span $spare_free($row) {
      lappend spans {*}[cut_intervals {*}$span [list [list $x [expr {$x + $width}]]]]
    }
    set spare_free($row) $spans
  }
  return [list [expr {$x + $width / 2}] [[[lindex $pair 0] getBBox] yMax]]
}

proc spare_reach {site width x y} {
  lassign $site pair site_x
  set cy [[[lindex $pair 0] getBBox] yMax]
  return [expr {abs($site_x + $width / 2 - $x) + abs($cy - $y)}]
}

# Every placeable sample point, every few rows and about a micron apart
proc spare_samples {block} {
  global spare_sample_x spare_sample_rows
  set step [spare_um $spare_sample_x]
  set macros [macro_boxes $block]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
  set samples {}
  set index 0
  foreach entry $rows {
    set row [lindex $entry 0]
    if {$index % $spare_sample_rows == 0} {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span [cut_intervals [$box xMin] [$box xMax] [row_cuts $row $macros]] {
        lassign $span s0 s1
        for {set x [expr {$s0 + $step / 2}]} {$x < $s1} {incr x $step} {
          lappend samples [list $x $y]
        }
      }
    }
    incr index
  }
  return $samples
}

proc uncovered_samples {samples centres radius} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# Clusters on a grid of the given pitches, each at the free site nearest its
# grid point, then more clusters until every placeable sample lies within
# the design radius of one.
proc insert_spares {pitch_x pitch_y clock_port enable_port} {
  global spare_free spare_pairs spare_radius
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set width [spare_cluster_width]
  set radius [spare_um $spare_radius]

  array unset spare_free
  set obstacles [spare_obstacles $block [spare_um 1.08] [spare_um 0.54]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spare_free($row) [cut_intervals [$box xMin] [$box xMax] [row_cuts $row $obstacles]]
  }
  set spare_pairs [spare_row_pairs $block]

  # Grid over the rows' extent
  set x0 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set columns [expr {max(1, int(ceil(($x1 - $x0) / double([spare_um $pitch_x]))))}]
  set lines   [expr {max(1, int(ceil(($y1 - $y0) / double([spare_um $pitch_y]))))}]
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($lines)}]

  set centres {}
  set index 0
  set reach [expr {round($step_y)}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set tx [expr {round($x0 + ($column + 0.5) * $step_x)}]
      set ty [expr {round($y0 + ($line + 0.5) * $step_y)}]
      set site [spare_site $tx $ty $width $reach]
      if {$site eq "" || [lindex $site 2] > ($step_x + $step_y) / 2} {
        continue
      }
      lassign $site pair x
      set centre [list [expr {$x + $width / 2}] [[[lindex $pair 0] getBBox] yMax]]
      set near 0
      foreach other $centres {
        if {abs([lindex $other 0] - [lindex $centre 0]) + abs([lindex $other 1] - [lindex $centre 1]) < $radius / 2} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      lappend centres [spare_cluster_create $index $pair $x $width $clock_net $enable_net]
      incr index
    }
  }
  set gridded $index

  # Gaps that the grid left, from the west
  set samples [spare_samples $block]
  set left [uncovered_samples $samples $centres $radius]
  while {[llength $left] > 0} {
    if {$index >= 400} {
      error "spares: [llength $left] samples still uncovered after $index clusters"
    }
    lassign [lindex [lsort -integer -index 0 $left] 0] sx sy
    set site [spare_site [expr {$sx + round(0.6 * $radius)}] $sy $width $radius]
    if {$site eq "" || [spare_reach $site $width $sx $sy] > $radius} {
      set site [spare_site $sx $sy $width $radius]
    }
    if {$site eq "" || [spare_reach $site $width $sx $sy] > $radius} {
      error "spares: no free site within reach of ($sx, $sy)"
    }
    lassign $site pair x
    lappend centres [spare_cluster_create $index $pair $x $width $clock_net $enable_net]
    incr index
    set left [uncovered_samples $left [lrange $centres end end] $radius]
  }
  puts [format "spares: %d clusters, %d on the %.1f x %.1f um grid and %d for its gaps, %d samples within %.1f um" \
          $index $gridded [expr {$step_x / [spare_um 1.0]}] [expr {$step_y / [spare_um 1.0]}] \
          [expr {$index - $gridded}] [llength $samples] [expr {$radius / double([spare_um 1.0])}]]
  return $index
}

# ---------------------------------------------------------------------------
# Protection and lists
# ---------------------------------------------------------------------------

# Repair and the recovery leave a dont_touch cell alone. The tree builder
# stops on a dont_touch sink, so the flops are freed around it.
proc spare_dont_touch {block flops} {
  foreach inst [spare_insts $block] {
    set flop [string match "SDF*" [[$inst getMaster] getName]]
    if {!$flop || $flops} {
      $inst setDoNotTouch 1
    } else {
      $inst setDoNotTouch 0
    }
  }
}

# One line a spare: instance, cell, x and y in um, orientation, status
proc write_spare_list {block file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  set area 0.0
  set masters [dict create]
  foreach inst [spare_insts $block] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    # The database's FIRM is DEF's FIXED
    set status [string map {FIRM FIXED} [$inst getPlacementStatus]]
    lappend lines [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$master getName] \
                     [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $status]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict incr masters [$master getName]
  }
  set out [open $file w]
  puts $out "# instance\tcell\tx_um\ty_um\torient\tstatus"
  puts $out [join [lsort $lines] \n]
  close $out
  puts [format "spares: %d cells, %.2f um2, %s" [llength $lines] $area \
          [join [lmap {name count} [lsort -stride 2 $masters] {format "%d %s" $count $name}] ", "]]
}
