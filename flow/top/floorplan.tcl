# ===========================================================================
# floorplan.tcl : die, tiles, SRAM spine, unit fences and pins
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_technology
read_lef $views/dmr_tile.lef
read_top_corner slow
read_verilog $::env(NETLIST)
link_design souris_dmr
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set tile [$db findMaster dmr_tile]
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

set top_cells 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile} {
    continue
  }
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set top_cells [expr {$top_cells + [master_area $master]}]
  }
}
odb::dbDoubleProperty_create $block netlist_cell_area $top_cells
odb::dbDoubleProperty_create $block sram_area $sram_area

# The spine is sized first, at the starting utilization, from the
# synthesized cells and the SRAMs. Four tiles and channels of at least
# 3.5 um make the width, rounded up to 2.16 um, where sites (0.054), M5
# tracks (0.048) and, for the half height, rows (0.27) all meet. The 2:1
# die then leaves the edge channels.
set spine_goal  [expr {($top_cells + $sram_area) / $top_utilization}]
set die_width   [expr {ceil((4 * $tile_width + 5 * 3.5) / 2.16) * 2.16}]
set die_height  [expr {$die_width / 2}]
set channel_x   [expr {($die_width - 4 * $tile_width) / 5}]

# The SRAM row sits on the 2.16 um grid, so that its M4 pins meet the
# tracks, with an equal strip of rows below and above it. At the spine goal
# the strips would have 8 rows each, and three placements of that spine
# failed global routing: over the 42 um macros only M6 runs east to west,
# and 2,089 nets had to cross bank 3's slice against 1,928 tracks (run
# R10). The strips keep the 15 rows of run R09, which routed, and the edge
# channels give up the room, so that the die keeps its outline.
set ram_master  [$db findMaster fakeram_256x64]
set ram_height  [expr {[$ram_master getHeight] / double($dbu)}]
set goal_rows   [expr {floor(($spine_goal / $die_width - $ram_height) / 2 / 0.27)}]
set strip       [expr {max($goal_rows, 15) * 0.27}]
set ram_bottom  [expr {floor(($die_height / 2 - $ram_height / 2) / 2.16) * 2.16}]
set spine_bottom [expr {$ram_bottom - $strip}]
set spine_top    [expr {ceil(($ram_bottom + $ram_height + $strip) / 0.27 - 1e-6) * 0.27}]
set spine_height [expr {$spine_top - $spine_bottom}]
set channel_y    [expr {$spine_bottom - $tile_height}]
set channel_top  [expr {$die_height - $spine_top - $tile_height}]
if {$channel_y < 1.0 || $channel_top < 1.0 || $channel_x < 3.5} {
  error [format "floorplan: channels %.2f, %.2f and %.2f um leave no room" $channel_x $channel_y $channel_top]
}

set spine_area [expr {$die_width * $spine_height}]
puts [format "outline: die %.3f x %.3f um (%.1f um2), tile %.3f x %.3f um, channels %.2f um across, %.2f and %.2f um at the edges" \
        $die_width $die_height [expr {$die_width * $die_height}] $tile_width $tile_height \
        $channel_x $channel_y $channel_top]
puts [format "spine: %.2f to %.2f um (%.2f um), top cells %.1f um2 and SRAMs %.1f um2 over %.1f um2, %.1f%%" \
        $spine_bottom $spine_top $spine_height $top_cells $sram_area $spine_area \
        [expr {100 * ($top_cells + $sram_area) / $spine_area}]]
puts [format "spine: SRAM row %.2f to %.2f um, strips of %.2f and %.2f um" \
        $ram_bottom [expr {$ram_bottom + $ram_height}] $strip [expr {$spine_top - $ram_bottom - $ram_height}]]
odb::dbDoubleProperty_create $block spine_bottom $spine_bottom
odb::dbDoubleProperty_create $block spine_top $spine_top

# The core is the whole die, so that the upper grid layers cross the tiles,
# but only the spine keeps its rows: all top cells are placed there.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [microns $spine_bottom] || [$box yMax] > [microns $spine_top]} {
    odb::dbRow_destroy $row
  }
}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# Column j holds u_tile_j above the spine and u_tile_(j+4) below it. The
# lower row is mirrored about the x axis so that its pins face the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$channel_x + $column * ($tile_width + $channel_x)}] 0.048]
  set column_left($column)  $x
  set column_right($column) [expr {$x + $tile_width}]
  place_macro -macro_name u_tile_$column -location [list $x $spine_top] -orientation R0 -exact
  place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $channel_y] -orientation MX -exact
}

# ---------------------------------------------------------------------------
# SRAM spine
# ---------------------------------------------------------------------------

# Every SRAM has its pins on its west edge. Bank n is its fakeram_256x64
# turned MY, a slice for its registers, and its fakeram7_256x32 at R0, so
# that both pin edges face the slice. The slice also holds the rotation of
# the tile column above it and the buffers of the lanes that pass, so it
# is 12 um, not the 8 um of the bank registers alone; the ends give up the
# room.
set slice_width 12.0
set ram_low  [$db findMaster fakeram_256x64]
set ram_high [$db findMaster fakeram7_256x32]
set regfile  [$db findMaster fakeregfile_128x64]
set low_width  [expr {[$ram_low getWidth] / double($dbu)}]
set high_width [expr {[$ram_high getWidth] / double($dbu)}]
set regfile_width  [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
# Each bank's 256x32 macro keeps about 0.5 um to the next bank's 256x64,
# since their edge shapes on M1 to M4 broke spacing at 0.01 um.
set bank_pitch [expr {ceil(($low_width + $slice_width + $high_width + 0.5) / 0.432) * 0.432}]

# The ends share the spine left by the bank row one to two: the west end
# holds only the stream input and column 0's rotation, while the east end
# holds the confidence store, register file and output queue. With the row
# centred the west end stayed under 10% full and the output queue spilled
# into the slices under column 3, pushing that column's rotation west. The
# ends are left unfenced: the stream's input registers settle west of the
# row by their pins, and the east units east of it. A fence on the stream
# input also pulled its row and column counters, which address every bank,
# to the west end, and cost 170 ps at placement.
set west_end [snap [expr {($die_width - 8 * $bank_pitch) / 3}] 0.432]
set bank_row_end [expr {$west_end + 8 * $bank_pitch}]
puts [format "spine: west end %.2f um, banks %.2f to %.2f um, east end %.2f um" \
        $west_end $west_end $bank_row_end [expr {$die_width - $bank_row_end}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $ram_low && $master ne $ram_high} {
    continue
  }
  if {![regexp {^u_bank_([0-7])[./\\]} [$inst getName] whole bank]} {
    error "floorplan: SRAM [$inst getName] belongs to no bank"
  }
  set x [expr {$west_end + $bank * $bank_pitch}]
  if {$master eq $ram_low} {
    place_macro -macro_name [$inst getName] -location [list $x $ram_bottom] -orientation MY
    set slice_left($bank) [expr {$x + $low_width}]
  } else {
    set x [snap [expr {$x + $low_width + $slice_width}] 0.054]
    place_macro -macro_name [$inst getName] -location [list $x $ram_bottom] -orientation R0
    set slice_right($bank) $x
  }
}

# The two-port macro stands at the east edge, its pins facing west to the
# logic of the east end.
set regfile_x [snap [expr {$die_width - $regfile_width - 1.0}] 0.054]
set regfile_y [snap [expr {$spine_bottom + ($spine_height - $regfile_height) / 2}] 2.16]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $regfile} {
    place_macro -macro_name [$inst getName] -location [list $regfile_x $regfile_y] -orientation R0
  }
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------

# A fence is closed to every cell outside it, buffers and clock tree
# included, so fences hold only what must stand in one place: each bank's
# registers in its slice, and each tile's transport registers in the strip
# of rows beside that tile's pins. The rotation of the feeders is left to
# timing-driven placement between the banks and those registers.
proc make_fence {name boxes insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {microns $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "spine: fence %s holds %d cells" $name [llength $insts]]
}

# Bank slices. A flat netlist names only the registers after their unit,
# so an unnamed gate joins a bank when all its named neighbours are that
# bank's. Registers of other units never join: the feeder's and stream
# input's row registers, locked in a far slice, had cost 150 ps.
proc unit_name {inst} {
  return [regexp {^u_[a-z_0-9]+[./\\]} [$inst getName]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^u_bank_([0-7])[./\\]} [$inst getName] whole bank]} {
    set member($inst) $bank
  }
}
for {set round 0} {$round < 3} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[info exists member($inst)] || [[$inst getMaster] isBlock] || [unit_name $inst]} {
      continue
    }
    set banks {}
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists member($neighbour)]} {
          if {$member($neighbour) ni $banks} {
            lappend banks $member($neighbour)
          }
        } elseif {[unit_name $neighbour]} {
          set foreign 1
        }
      }
    }
    if {[llength $banks] == 1 && !$foreign} {
      lappend joined $inst [lindex $banks 0]
    }
  }
  foreach {inst bank} $joined {
    set member($inst) $bank
  }
}

# The bank's registers take the middle 3 um of the slice, about 40% full;
# both sides stay open to the rotation and to buffers.
set halo 0.54
set halo_rows 0.54
set bank_fence_width 3.024
set ram_top [expr {$ram_bottom + $ram_height}]
for {set bank 0} {$bank < 8} {incr bank} {
  set insts {}
  foreach inst [array names member] {
    if {$member($inst) == $bank} {
      lappend insts $inst
    }
  }
  set middle [expr {($slice_left($bank) + $slice_right($bank)) / 2}]
  set left [snap [expr {$middle - $bank_fence_width / 2}] 0.054]
  make_fence bank_$bank [list [list $left $ram_bottom [expr {$left + $bank_fence_width}] $ram_top]] $insts
}

# Transport registers: a register whose output reaches the pins of exactly
# one tile, directly or through one inverter or buffer.
proc tile_loads {net depth} {
  set tiles {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "dmr_tile"} {
      lappend tiles [$inst getName] [$iterm getBBox]
    } elseif {$depth > 0 && [[$inst getMaster] getName] ne "dmr_tile"} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        lappend tiles {*}[tile_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $tiles
}

foreach inst [$block getInsts] {
  if {![string match "DFF*" [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [tile_loads [$output getNet] 1]
  set tiles [lsort -unique [lmap {name box} $loads {set name}]]
  if {[llength $tiles] != 1} {
    continue
  }
  lappend transport($tiles) $inst
  foreach {name box} $loads {
    lappend transport_x($tiles) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

# Each fence spans its tile's transport pins and the nine rows next to that
# tile, two of them under the tile's halo, about 40% full; the rows nearer
# the SRAMs stay open to buffers along the spine.
set transport_depth 2.43
for {set tile_index 0} {$tile_index < 8} {incr tile_index} {
  set name u_tile_$tile_index
  if {![info exists transport($name)]} {
    continue
  }
  set xs [lsort -real $transport_x($name)]
  set left  [expr {max([lindex $xs 0] - 2.0, 0)}]
  set right [expr {min([lindex $xs end] + 2.0, $die_width)}]
  if {$tile_index < 4} {
    set box [list $left [expr {$spine_top - $transport_depth}] $right $spine_top]
  } else {
    set box [list $left $spine_bottom $right [expr {$spine_bottom + $transport_depth}]]
  }
  make_fence transport_$tile_index [list $box] $transport($name)
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# A halo of ten sites keeps the SRAM pin edges clear for their M4 escapes,
# and two rows above and below each macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo_rows

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source $flow_dir/top/pdn.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Stream input on the west edge and output on the east edge, both within the
# spine. AXI4-Lite, scan, clock and reset come from the south and reach the
# spine over the lower tiles on M7: the clock, reset and scan enable at the
# centre, AXI4-Lite under the east half of column 3, near the register file,
# and under the west half of each column j the scan ports of its two tiles
# (chains 4+8k to 11+8k of tile k) and the top's chain j, whose flops are
# cut in strips from west to east.
set centre [expr {$die_width / 2}]
set stream_region [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$stream_region
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$stream_region
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.5}] [expr {$centre + 1.5}]]
set_io_pin_constraint -pin_names [get_ports s_axil_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$column_left(3) + $tile_width / 2}] $column_right(3)]

for {set column 0} {$column < 4} {incr column} {
  set names [list "scan_in\[$column\]" "scan_out\[$column\]"]
  foreach tile_index [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < 8} {incr chain} {
      set bit [expr {4 + 8 * $tile_index + $chain}]
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region [format "bottom:%.3f-%.3f" $column_left($column) [expr {$column_left($column) + $tile_width / 2}]]
}

place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 2 -min_distance_in_tracks \
  -exclude top:*

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
