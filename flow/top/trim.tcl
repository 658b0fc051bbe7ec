# ===========================================================================
# trim.tcl : top clock balance trimmed on extracted wires
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The tree stage balances the tiles and the port registers on estimated
# wires. Routed, the tiles' means moved by up to 20 ps against that
# estimate and the stream input's registers under tap 1 came 43 ps after
# the registers' mean, over the sign-off's 5% of the period (run R20). This
# stage measures both on extracted wires, resizes each tile's last feed
# cell and speeds up the buffers ahead of late port registers, and routes
# the changed nets again.

read_top_corners
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# Register clock pins, macros left out as sign-off leaves them
proc register_latencies {clock corner} {
  global block_masters
  set latencies {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {[get_property [$pin instance] ref_name] ni $block_masters} {
      dict set latencies $pin $time
    }
  }
  return $latencies
}

proc mean_latency {clock corner} {
  set latencies [register_latencies $clock $corner]
  expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}
}

# Registers with a path from an input or to an output; scan_en is held
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Middle of the early and late arrivals, without the derates
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
    error "trim: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

foreach corner {slow fast} {
  set source [open $views/dmr_tile_$corner.latency]
  if {![regexp {mean_ps ([0-9.]+)} [read $source] whole tile_latency($corner)]} {
    error "trim: no mean latency in $views/dmr_tile_$corner.latency"
  }
  close $source
}

proc tile_offset {tile corner} {
  global tile_latency
  expr {[pin_arrival $tile/clk $corner] + $tile_latency($corner) - [mean_latency clk $corner]}
}

proc port_spread {port_cells corner} {
  set latencies [register_latencies clk $corner]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set offsets {}
  dict for {pin time} $latencies {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      dict set offsets $pin [expr {$time - $mean}]
    }
  }
  return $offsets
}

proc report_balance {stage port_cells tiles} {
  foreach corner {slow fast} {
    set offsets [dict values [port_spread $port_cells $corner]]
    puts [format "trim: %s, %s port registers %+.1f to %+.1f ps from the mean" $stage $corner \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    foreach tile $tiles {
      puts [format "trim: %s, %s %s %+.1f ps from the mean" $stage $corner $tile [tile_offset $tile $corner]]
    }
  }
}

extract_parasitics -for_timing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmr_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort $tiles]
set port_cells [port_registers]
report_balance "routed" $port_cells $tiles

# ---------------------------------------------------------------------------
# Tile feeds
# ---------------------------------------------------------------------------

# The last cell ahead of each tile's pin is sized for the smallest of its
# worse offset over SS and FF; the flat check allows 25 ps.
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
                BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
proc tile_worst {tile} {
  expr {max(abs([tile_offset $tile slow]), abs([tile_offset $tile fast]))}
}
set resized {}
foreach tile $tiles {
  set iterm [[$block findInst $tile] findITerm clk]
  set cell [[[[$iterm getNet] getFirstOutput] getInst] getName]
  if {[tile_worst $tile] <= 18.0} {
    continue
  }
  unset_dont_touch [get_cells $cell]
  set first_cell [get_property [get_cells $cell] ref_name]
  set best_cell $first_cell
  set best_worst [tile_worst $tile]
  foreach master $trim_cells {
    replace_cell [get_cells $cell] $master
    set trial [tile_worst $tile]
    if {$trial < $best_worst} {
      set best_cell $master
      set best_worst $trial
    }
  }
  replace_cell [get_cells $cell] $best_cell
  set_dont_touch [get_cells $cell]
  if {$best_cell ne $first_cell} {
    lappend resized [$block findInst $cell]
    puts [format "trim: %s, %s from %s to %s" $tile $cell $first_cell $best_cell]
  }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The buffers ahead of a port register over 28 ps late at SS take the SLVT
# flavour of their size, the leaf and the two levels above it, which keeps
# every wire. Such a register's input paths carried hold buffers for its
# late clock, and the repair after routing trades them for setup. Moving such registers up one stage, as the tree stage does,
# took 94 of them onto their parents' nets and left one 74 ps late.
proc flavour {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt" faster
  return $faster
}
set touched {}
set swapped {}
foreach level {leaf parent grandparent} {
  set buffers {}
  dict for {pin offset} [port_spread $port_cells slow] {
    if {$offset <= 28.0} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set up [lsearch -exact {leaf parent grandparent} $level]
    for {set step 0} {$step < $up && $inst ne ""} {incr step} {
      set input [$inst findITerm A]
      set inst ""
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
      }
    }
    if {$inst eq ""} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set buffers [$inst getName] 1
    }
  }
  foreach name [dict keys $buffers] {
    set master [get_property [get_cells $name] ref_name]
    set faster [flavour $master SL]
    if {$faster eq $master} {
      continue
    }
    replace_cell [get_cells $name] $faster
    lappend swapped $name
  }
  puts "trim: [dict size $buffers] $level buffers of late port registers, [llength $swapped] swapped to SLVT so far"
}

# A leaf buffer whose port registers are still over 28 ps late is sized
# among the SLVT buffers for the earliest of them, and legalised below.
set leaf_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set late_leaves {}
dict for {pin offset} [port_spread $port_cells slow] {
  if {$offset <= 28.0} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend late_leaves [[$driver getInst] getName] $pin
  }
}
proc latest_of {pins} {
  set offsets [port_spread $::port_cells slow]
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [dict get $offsets $pin])}]
  }
  return $latest
}
dict for {leaf pins} $late_leaves {
  set first_cell [get_property [get_cells $leaf] ref_name]
  set best_cell $first_cell
  set best [latest_of $pins]
  foreach master $leaf_cells {
    replace_cell [get_cells $leaf] $master
    set trial [latest_of $pins]
    if {$trial < $best} {
      set best_cell $master
      set best $trial
    }
  }
  replace_cell [get_cells $leaf] $best_cell
  if {$best_cell ne $first_cell} {
    lappend resized [$block findInst $leaf]
    puts [format "trim: %s from %s to %s, its port registers %+.1f ps at most" $leaf $first_cell $best_cell $best]
  }
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# Only the resized cells may move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "trim: [llength $resized] feed cells resized, [dict size $touched] nets routed again"

detailed_route -output_drc $build/trim_drc.rpt -verbose 1
# Setup and hold on the new clock arrivals, as in the route stage
extract_parasitics -for_timing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -skip_design -rounds 2 -hold_margin 15 \
  -route_args [list -output_drc $build/trim_drc.rpt]
global_connect

# Extraction drops the router's patches, so the database is written first
write_db $build/5_trim.odb
set markers [open $build/trim_drc.rpt]
puts "route: [regexp -all {violation type:} [read $markers]] router violations in trim_drc.rpt"
close $markers

extract_parasitics -for_timing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_balance "trimmed" $port_cells $tiles
foreach corner {slow fast} {
  puts [format "timing: trimmed, %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $corner \
          [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
          [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
