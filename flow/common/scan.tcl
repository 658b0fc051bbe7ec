# ===========================================================================
# scan.tcl : scan flop swap, chain stitching and enable tree
# ===========================================================================

# ASAP7 scan flops have only QN, like the DFFHQN flops they replace. The Q
# flops get an inverter behind QN so that their loads see the same value.
set scan_map {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFHQx4_ASAP7_75t_(R|L|SL)$}        {SDFHx4_ASAP7_75t_\1}
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFLx\1_ASAP7_75t_\2}
  {^DFFLQx4_ASAP7_75t_(R|L|SL)$}        {SDFLx4_ASAP7_75t_\1}
}

proc vt_suffix {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name whole vt
  return $vt
}

# A tie cell whose last load was taken away goes too
proc remove_unused_tie {inst} {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    return
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

proc scan_swap {scan_enable} {
  global scan_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set inverted 0
  set kept {}

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set name [$old_master getName]
    if {![string match "DFF*" $name]} {
      continue
    }
    set new_name ""
    foreach {pattern replacement} $scan_map {
      if {[regsub $pattern $name $replacement new_name]} {
        break
      }
      set new_name ""
    }
    if {$new_name eq ""} {
      lappend kept [$inst getName]
      continue
    }

    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    # The twin takes the flop's place in its fence
    set group [$inst getGroup]
    $inst rename ${inst_name}_swapped
    set scan_inst [odb::dbInst_create $block [$db findMaster $new_name] $inst_name]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }

    foreach {pin net} $connections {
      if {$pin eq "Q"} {
        set inverter [odb::dbInst_create $block \
          [$db findMaster INVx2_ASAP7_75t_[vt_suffix $new_name]] ${inst_name}_q]
        if {$group ne "NULL"} {
          $group addInst $inverter
        }
        set qn_net [odb::dbNet_create $block ${inst_name}_qn]
        [$scan_inst findITerm QN] connect $qn_net
        [$inverter findITerm A] connect $qn_net
        [$inverter findITerm Y] connect $net
        incr inverted
      } else {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Clock gates that synthesis inferred have their test enable tied off
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $enable_net} {
      continue
    }
    set driver ""
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      $test_enable disconnect
    }
    $test_enable connect $enable_net
    if {$driver ne ""} {
      remove_unused_tie $driver
    }
    incr gates
  }

  puts "scan: $swapped flops swapped, $inverted of them with an inverter behind QN"
  puts "scan: $gates clock gates had their test enable joined to $scan_enable"
  if {[llength $kept] > 0} {
    puts "scan: [llength $kept] flops without a scan twin, such as [lindex $kept 0]"
  }
  return $swapped
}

# ---------------------------------------------------------------------------
# Clock of a sink
# ---------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are cut from the placed scan flops in strips from west to east,
# chain 0 westmost. Each chain runs north through the west half of its strip
# and back south through the east half, so both of its ends lie near the
# south edge, where the scan pins are. Within a chain the flops of the
# first clock come first; a change of clock gets a lockup latch on the
# clock of the flop before it.
proc scan_stitch {chain_count scan_in scan_out report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lassign [inst_centre $inst] x y
      lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set report [open $report_file w]
  puts $report "# chain position instance clock stored_value"

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
    set ordered [concat $north $south]

    # Flops of the most common clock first
    set clocks [dict create]
    foreach flop $ordered {
      dict incr clocks [lindex $flop 3]
    }
    set order {}
    foreach {clock count} [lsort -stride 2 -integer -decreasing -index 1 $clocks] {
      foreach flop $ordered {
        if {[lindex $flop 3] eq $clock} {
          lappend order $flop
        }
      }
    }

    set in_net [[$block findBTerm "${scan_in}\[$chain\]"] getNet]
    set previous_net $in_net
    set previous_clock ""
    set previous_inst ""
    set inversions 0
    set position 0
    foreach flop $order {
      lassign $flop inst x y clock
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] \
                     scan_lockup_${chain}_$position]
        set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        puts $report "$chain $position [$latch getName] $previous_clock lockup"
      }
      [$inst findITerm SI] connect $previous_net
      puts $report "$chain $position [$inst getName] $clock [expr {$inversions % 2 ? "inverted" : "true"}]"
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_clock $clock
      set previous_inst $inst
      incr inversions
      incr position
    }

    # The chain ends in an inverter when it has an odd number of flops, so
    # that every chain passes its input to its output unchanged.
    set out_bterm [$block findBTerm "${scan_out}\[$chain\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      remove_unused_tie $tie
    }
    set end_master [expr {$inversions % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set end_cell [odb::dbInst_create $block [$db findMaster $end_master] scan_out_${chain}]
    [$end_cell findITerm A] connect $previous_net
    [$end_cell findITerm Y] connect $out_net
    $end_cell setLocation {*}[$previous_inst getLocation]
    $end_cell setPlacementStatus PLACED
    puts $report "$chain $position [$end_cell getName] - [expr {$inversions % 2 ? "inverter" : "buffer"}]"
    puts "scan: chain $chain has $position flops"
  }
  close $report
}

# ---------------------------------------------------------------------------
# Enable tree
# ---------------------------------------------------------------------------

# Splits the sinks at the median of their longer side until each group fits
# one buffer, places a buffer at each group's centre and repeats on the
# buffers until the port drives no more than one group. Levels above the
# leaves may take a smaller fanout and a stronger buffer, so that their
# long nets keep the slew.
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
                 [split_sinks [lrange $sorted $middle end] $fanout]]
}

proc buffer_tree {port_name buffer_master fanout {upper_fanout 0} {upper_master ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $port_name] getNet]

  set sinks {}
  foreach iterm [$root_net getITerms] {
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set level 0
  set buffers 0
  set level_fanout $fanout
  while {[llength $sinks] > $level_fanout} {
    set next {}
    set group_index 0
    foreach group [split_sinks $sinks $level_fanout] {
      set name ${port_name}_tree_${level}_$group_index
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root_net
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $centre_x $centre_y]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
    if {$upper_fanout > 0} {
      set level_fanout $upper_fanout
    }
    if {$upper_master ne ""} {
      set buffer_master $upper_master
    }
  }
  puts "scan: $port_name drives $buffers buffers in $level levels"
}
