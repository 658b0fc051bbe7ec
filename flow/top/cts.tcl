# ===========================================================================
# cts.tcl : top clock trunk, taps, trees and repair
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------

# Setup and hold are repaired together, so the slow and fast libraries share
# the session.
read_top_corners

read_db $build/3_place.odb
read_sdc $::env(SDC)
set_layer_parasitics
set_dont_use $dont_use_cells

# The platform's clock wire value is that of M2; the trunk and the upper
# levels of the trees run on M5 to M7, at about a third of it.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare flops are freed until they hang on the tree
spare_dont_touch $block 0

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers that they talk to. Their clock pins are taken
# off clk here and hung on the register tree once it stands.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "dmr_tile"} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "clocks: [llength $sram_pins] SRAM clock pins taken off clk"

# The tiles' clock pins come off too, and each gets a chain of its own from
# the branch above its column's tap once the register tree stands. Balanced
# by the tree builder with the rest, the tile columns' registers came up to
# 76 ps apart.
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "dmr_tile"} {
    lappend tile_pins $iterm
  }
}
foreach iterm $tile_pins {
  $iterm disconnect
}
puts "clocks: [llength $tile_pins] tile clock pins taken off clk"

# The spare flops come off as well and join the leaf nearest each once the
# tree stands. Built with them as sinks, the tree came out 40 ps deeper and
# its registers 68 ps apart, against 41 ps without them (run R19).
set spare_pins {}
foreach iterm [$clock_net getITerms] {
  if {[is_spare [$iterm getInst]]} {
    lappend spare_pins $iterm
  }
}
foreach iterm $spare_pins {
  $iterm disconnect
}
puts "clocks: [llength $spare_pins] spare flop clock pins taken off clk"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# One tap serves each tile column: both tiles' clock pins and every top
# sink whose x is nearer that column than any other. The trunk is a
# balanced two-level tree along the middle of the spine: a root at the die
# centre, one branch between each pair of taps, then the taps under the
# tiles' clock pins. Every buffer is placed where the geometry asks and
# legalised later into the nearest bank slice or open rows.
set spine_bottom [[odb::dbDoubleProperty_find $block spine_bottom] getValue]
set spine_top    [[odb::dbDoubleProperty_find $block spine_top] getValue]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set die_centre   [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]

set tap_x {}
foreach iterm $tile_pins {
  set x [format %.3f [lindex [centre_of [$iterm getBBox]] 0]]
  lappend column_tiles($x) [$iterm getInst]
  if {$x ni $tap_x} {
    lappend tap_x $x
  }
}
set tap_x [lsort -real $tap_x]
if {[llength $tap_x] != 4} {
  error "cts: expected four tile columns, found [llength $tap_x]"
}

set trunk_cell BUFx12f_ASAP7_75t_R
proc trunk_buffer {name x y input_net} {
  global block trunk_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
  place_inst -name $name -location [list $x $y]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set root_net [trunk_buffer clk_root $die_centre $spine_middle $clock_net]
set west_net [trunk_buffer clk_branch_west \
                [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] $spine_middle $root_net]
set east_net [trunk_buffer clk_branch_east \
                [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}] $spine_middle $root_net]
set tap_nets {}
foreach x $tap_x branch [list $west_net $west_net $east_net $east_net] column {0 1 2 3} {
  lappend tap_nets [trunk_buffer clk_tap_$column $x $spine_middle $branch]
}

# Sinks to the nearest tap by x
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_root* [$inst getName]]} {
    continue
  }
  set x [lindex [centre_of [$inst getBBox]] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
  incr moved
}
foreach net $tap_nets column {0 1 2 3} {
  puts [format "clocks: tap %d at x %.1f um drives %d sinks" $column [lindex $tap_x $column] [$net getITermCount]]
}

detailed_placement
foreach name {clk_root clk_branch_west clk_branch_east clk_tap_0 clk_tap_1 clk_tap_2 clk_tap_3} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [centre_of [$inst getBBox]] x y
  puts [format "clocks: %s at (%.1f, %.1f) um" $name $x $y]
}
set_dont_touch [get_nets {clk clk_root_out clk_branch_west_out clk_branch_east_out}]

# ---------------------------------------------------------------------------
# Trees below the taps and for s_axil_aclk
# ---------------------------------------------------------------------------

# The trunk is kept by dont_touch, and the tree builder grows one tree
# below the four taps, balanced as a whole with the clock gates' branches.
# It reads each tile's insertion delay from max_clock_tree_path in the
# tile's timing view, so the tile clock pins are reached that much early.
# The tree is built for skew alone: built for timing it left registers 55 ps
# before the mean. Clusters of 20 um at most keep a leaf buffer near its
# registers; one register 38 um from its leaf came 47 ps late once routed.
set_dont_touch [get_cells {clk_root clk_branch_west clk_branch_east clk_tap_*}]
clock_tree_synthesis -tree_buf {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 20 -no_inverters -no_timing -sink_clustering_max_diameter 20

# ---------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, a twin of the leaf buffer that
# drives the registers nearest its clock pin, fed from the same net, so it
# is clocked with the registers around it. Hung on the leaf itself, the
# SRAM pins' 25 fF each slowed that leaf's edges to 118 ps at typical.
proc leaf_nets {net} {
  set leaves {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {![$master isBlock]} {
      set has_sink 1
    }
  }
  if {$has_sink} {
    lappend leaves $net
  }
  return $leaves
}

set leaves {}
foreach net $tap_nets {
  lappend leaves {*}[leaf_nets $net]
}
set sram_insts [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]]
set index 0
foreach sram $sram_insts {
  set pins {}
  foreach iterm $sram_pins {
    if {[$iterm getInst] eq $sram} {
      lappend pins $iterm
    }
  }
  lassign [centre_of [[lindex $pins 0] getBBox]] pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach net $leaves {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [centre_of [[$load getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set name clk_sram_$index
  incr index
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  place_inst -name $name -location [list $pin_x $pin_y]
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set twin_net [odb::dbNet_create $block ${name}_out]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach iterm $pins {
    $iterm connect $twin_net
  }
  puts [format "clocks: %s on %s beside %s, nearest register %.1f um away" \
          [$sram getName] $name [$leaf_buffer getName] $best_distance]
}

# ---------------------------------------------------------------------------
# Spare flops onto the register tree
# ---------------------------------------------------------------------------

# Each cluster's two flops get a twin of the leaf buffer that drives the
# registers nearest them, fed from the same net and placed at the cluster,
# so that a spare taken into use later is clocked with the flops around it
# and needs no branch of its own. Leaves of clock gates are left out: they
# come up to 100 ps ahead of the flops' leaves. Hung on the nearest leaf
# itself, up to 29.5 um of wire brought one spare flop 160 ps late and
# left hold misses between spare flops that no repair may mend (run R19).
if {[llength $spare_pins] > 0} {
  set cluster_pins [dict create]
  foreach iterm $spare_pins {
    regexp {^(spare_\d+)_} [[$iterm getInst] getName] -> cluster
    dict lappend cluster_pins $cluster $iterm
  }
  set spare_leaf_distances {}
  dict for {cluster pins} $cluster_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
      lassign [centre_of [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set best ""
    set best_distance 1e9
    foreach net $leaves {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || ![string match "SDF*" [[[$load getInst] getMaster] getName]]} {
          continue
        }
        lassign [centre_of [$load getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set name clk_$cluster
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    place_inst -name $name -location [list $pin_x $pin_y]
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set twin_net [odb::dbNet_create $block ${name}_out]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm $pins {
      $iterm connect $twin_net
    }
    lappend spare_leaf_distances $best_distance
  }
  puts [format "clocks: %d spare flops on %d twins of the leaf buffers nearest them, at most %.1f um from a flop of the leaf" \
          [llength $spare_pins] [dict size $cluster_pins] [tcl::mathfunc::max {*}$spare_leaf_distances]]
}
spare_dont_touch $block 1

# The twins and spares load a few nets more, so the trees are evened out again
repair_clock_tree -max_skew 15 -no_timing -rounds 4

# ---------------------------------------------------------------------------
# Port registers and s_axil_aclk against the mean arrival
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of each register, macros left out as sign-off leaves them
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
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

# Spread of each clock's registers about their mean arrival, for all of
# them and for those on port paths, which the port budgets count from
proc report_clock_spread {} {
  set port_cells [port_registers]
  foreach clock {clk s_axil_aclk} {
    foreach corner {slow fast} {
      set latencies [register_latencies $clock $corner]
      set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
      set low 0.0
      set high 0.0
      set worst 0.0
      set worst_name ""
      set count 0
      dict for {pin time} $latencies {
        set offset [expr {$time - $mean}]
        set low  [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        set name [get_full_name [$pin instance]]
        if {[dict exists $port_cells $name]} {
          incr count
          if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
          }
        }
      }
      puts [format "clocks: %s %s mean %.1f ps, registers %+.1f to %+.1f ps, %d on port paths at most %+.1f ps (%s)" \
              $clock $corner $mean $low $high $count $worst $worst_name]
    }
  }
}

# The port budgets count from the mean arrival, and sign-off holds the
# registers on port paths to 5% of the period from it. Those that the tree
# left over 15 ps early at the slow corner, the output stage's among them
# at -39 ps, get one buffer ahead of their clock pins for each leaf net.
set port_cells [port_registers]
set latencies [register_latencies clk slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set early {}
dict for {pin time} $latencies {
  if {$time - $mean < -15 && [dict exists $port_cells [get_full_name [$pin instance]]]} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $early {
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
                    -buffer_name port_skew_$index -net_name port_skew_$index]
  incr index
}
puts "clocks: $index buffers delay [llength [concat {*}[dict values $early]]] early port registers"
estimate_parasitics -placement

# Port registers over 12 ps late move up to the net that feeds their leaf
# buffer, one stage earlier, where their data has 40 ps to spare; the
# stream input's registers, no longer behind gates, came 48 ps late on the
# west end's deep leaves, and moving the output stage's too cost 50 ps on
# m_axis_tready. Registers behind a clock gate stay, since its input is the
# ungated clock.
set latencies [register_latencies clk slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set moved 0
dict for {pin time} $latencies {
  set name [get_full_name [$pin instance]]
  if {$time - $mean <= 12 || ![dict exists $port_cells $name]} {
    continue
  }
  set data [get_pins -quiet [get_full_name [$pin instance]]/D]
  if {[llength $data] != 1 || [get_property $data slack_max] < 40} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  incr moved
}
puts "clocks: $moved late port registers moved up one stage"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tile clock pins
# ---------------------------------------------------------------------------

# Each tile's registers follow its clock pin by the mean latency of the
# tile's timing view.
foreach corner {slow fast} {
  set source [open $views/dmr_tile_$corner.latency]
  if {![regexp {mean_ps ([0-9.]+)} [read $source] whole tile_latency($corner)]} {
    error "cts: no mean latency in $views/dmr_tile_$corner.latency"
  }
  close $source
}

# The pin's arrival is taken without the constraints' derates, like the
# registers' mean, as the middle of its early and late arrivals (the
# derates are 0.95 and 1.05). Its late arrival alone put the tiles 13 to
# 19 ps ahead of their place in the flat run (run R17).
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
    error "cts: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc tile_offset {tile corner} {
  global tile_latency
  expr {[pin_arrival $tile/clk $corner] + $tile_latency($corner) - [mean_latency clk $corner]}
}

# The tree below the taps came out from 390 to 480 ps deep at SS as the
# placement changed, and the trunk's buffers land where the SRAM row leaves
# room, up to 12 um from their places. Tiles hung on the taps then sat from
# 6 ps early to 44 ps late once routed, a pin on the branch above the tap
# came 46 ps early, and a tile's own buffer adds at least 28 ps (run R17).
# So each tap's tree takes one more stage, a BUFx8 beside the tap, and
# every tile is fed from its column's branch by a buffer beside the tap
# and, where it is still over 20 ps early, a chain of BUFx4 ahead of its
# pin. The last cell of each tile's chain is then sized to bring the tile
# nearest the top's mean at SS. A BUFx4 stage spread the top's registers
# from -44 to +44 ps, and a BUFx12f stage left the tiles up to 13 ps late.
set stage_cell BUFx8_ASAP7_75t_R
set tile_aim 0.0
foreach net $tap_nets column {0 1 2 3} {
  set tap [[$net getFirstOutput] getInst]
  lassign [centre_of [$tap getBBox]] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $stage_cell] clk_stage_$column]
  place_inst -name clk_stage_$column -location [list $x $y]
  set stage_net [odb::dbNet_create $block clk_stage_${column}_out]
  $stage_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $stage_net
  set_dont_touch [get_cells clk_stage_$column]
}

set last_cell [dict create]
foreach iterm $tile_pins {
  set tile [[$iterm getInst] getName]
  set column [lsearch -exact $tap_x [format %.3f [lindex [centre_of [$iterm getBBox]] 0]]]
  set tap [[[lindex $tap_nets $column] getFirstOutput] getInst]
  set branch [[$tap findITerm A] getNet]
  lassign [centre_of [$tap getBBox]] x y
  set name tile_clk_$tile
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  place_inst -name $name -location [list $x $y]
  $branch setDoNotTouch 0
  [$buffer findITerm A] connect $branch
  $branch setDoNotTouch 1
  set tile_net [odb::dbNet_create $block ${name}_out]
  $tile_net setSigType CLOCK
  [$buffer findITerm Y] connect $tile_net
  $iterm connect $tile_net
  set_dont_touch [get_cells $name]
  dict set last_cell $tile $name
}
estimate_parasitics -placement

set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
                BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
foreach iterm $tile_pins {
  set tile [[$iterm getInst] getName]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  if {$pin_y > $spine_middle} {
    set chain_y [expr {$spine_top - 3.0}]
  } else {
    set chain_y [expr {$spine_bottom + 3.0}]
  }
  set stage 0
  while {[tile_offset $tile slow] < $tile_aim - 20.0} {
    if {$stage >= 6} {
      error "cts: $tile is still early after 6 stages"
    }
    set name tile_clk_${tile}_$stage
    set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $tile/clk] \
                      -location [list $pin_x $chain_y] -buffer_name $name -net_name $name]
    dict set last_cell $tile [get_full_name [get_cells -of_objects [get_pins -of_objects \
                               [get_nets -of_objects [get_pins $tile/clk]] -filter "direction == output"]]]
    estimate_parasitics -placement
    incr stage
  }
}

# Two rounds, since each tile's last cell moves the others a little
foreach round {1 2} {
  dict for {tile cell} $last_cell {
    unset_dont_touch [get_cells $cell]
    set best_cell [get_property [get_cells $cell] ref_name]
    set best_offset [tile_offset $tile slow]
    foreach master $trim_cells {
      replace_cell [get_cells $cell] $master
      estimate_parasitics -placement
      set trial [tile_offset $tile slow]
      if {abs($trial - $tile_aim) < abs($best_offset - $tile_aim)} {
        set best_cell $master
        set best_offset $trial
      }
    }
    replace_cell [get_cells $cell] $best_cell
    set_dont_touch [get_cells $cell]
    estimate_parasitics -placement
  }
}
dict for {tile cell} $last_cell {
  puts [format "clocks: %s from the branch, last %s, registers %+.1f ps (slow) and %+.1f ps (fast) from the top's mean" \
          $tile [get_property [get_cells $cell] ref_name] [tile_offset $tile slow] [tile_offset $tile fast]]
}

# The AXI4-Lite tree is a few levels deep, against the trunk and taps of
# clk. A chain of buffers at its root, in the east end of the spine above
# its pin, brings its registers to the mean arrival of clk at the slow
# corner; buffers track the trunk closely enough across corners.
set core_mean [mean_latency clk slow]
set axil_pin_x [lindex [centre_of [[$block findBTerm s_axil_aclk] getBBox]] 0]
set delay_cell BUFx4_ASAP7_75t_R
set stage 0
while {1} {
  set gap [expr {$core_mean - [mean_latency s_axil_aclk slow]}]
  if {$stage > 0 && $gap < $stage_delay / 2} {
    break
  }
  if {$stage >= 40} {
    error "cts: s_axil_aclk is still $gap ps ahead of clk after 40 stages"
  }
  set before [mean_latency s_axil_aclk slow]
  set buffer [insert_buffer -buffer_cell $delay_cell -net s_axil_aclk \
                -location [list $axil_pin_x [expr {$spine_bottom + 3.0}]] \
                -buffer_name axil_delay_$stage -net_name axil_delay_$stage]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set stage_delay [expr {[mean_latency s_axil_aclk slow] - $before}]
  incr stage
}
foreach corner {slow fast} {
  puts [format "clocks: %s mean arrival clk %.1f ps, s_axil_aclk %.1f ps, %d delay stages" \
          $corner [mean_latency clk $corner] [mean_latency s_axil_aclk $corner] $stage]
}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree is marked built.
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_spread

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# scan_en is held by case analysis in this mode, and its port net ran
# 330 um from the south pin to both halves of its buffer tree, unrepaired.
# A buffer where the pin's wire enters the spine takes the whole load.
set scan_pin_x [lindex [centre_of [[$block findBTerm scan_en] getBBox]] 0]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net scan_en \
  -location [list $scan_pin_x [expr {$spine_bottom + 3.0}]] \
  -buffer_name scan_en_entry -net_name scan_en_entry
# Slews are kept 20% under their limits here, because some scan wires come
# out longer once routed, and one SI pin then reached 340 ps against 320.
repair_design -case_ports -slew_margin 20

# Every input port that switches meets one buffer first. The placed netlist
# had s_axis_tvalid and m_axis_tready straight on gates, and 25 scan inputs
# on tile pins.
buffer_input_ports cts
# Flat timing read the scan inputs' hold into the tiles 6 to 10 ps worse
# than the tile's timing view, so the top keeps 15 ps in hand.
repair_timing -setup -hold -hold_margin 15
detailed_placement
check_placement
global_connect

write_db $build/4_cts.odb
write_spare_list $block $build/spares_4_cts.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "timing: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $corner \
          [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
          [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_clock_spread

# The tiles' registers follow their clock pins by the view's insertion
# delay, which the latency report adds in
foreach corner {slow fast} {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmr_tile"} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/clk]}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
  }
  foreach iterm $tile_pins {
    set tile [[$iterm getInst] getName]
    puts [format "clocks: %s %s registers %+.1f ps from the top's mean" $tile $corner \
            [expr {[pin_arrival $tile/clk $corner] + $tile_latency($corner) - [mean_latency clk $corner]}]]
  }
  puts [format "clocks: tile clock pins %s %.1f to %.1f ps" $corner \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  report_clock_latency -include_internal_latency -digits 1 -scenes $corner
}
report_cell_mix $block [expr {[[$block getDieArea] dx] / double($dbu) * ($spine_top - $spine_bottom)}]
report_slack $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/cts_hold.rpt
