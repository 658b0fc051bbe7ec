# ===========================================================================
# eco_flat_check.tcl : a level's ECO judged flat, top with tiles
# ===========================================================================

# Inputs come from the environment: CORNER, MODE, SDC (the top's),
# TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, LEVEL (tile or top),
# SWAPS and BACKOFF of that level, and LABEL.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/eco.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set label  $::env(LABEL)
set_thread_count $::env(PNR_THREADS)

read_timing_libraries $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design souris_dmr

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == dmr_tile" *]
if {[llength $tiles] != 8} {
  error "flat check: [llength $tiles] tile instances, not 8"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# The constraints come after the wires, since the port budgets take the
# register nearest the mean clock arrival when they are read: read before
# the wires, they took registers up to 20 ps off the routed mean (run R16).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Failing paths
# ---------------------------------------------------------------------------

# Each level's own session misses part of what the other level gives it.
# The tile's read one path inside two tiles 29 ps better than the flat
# session on the same wires (run R15), and the top's, whose port budgets
# count from its own registers, read output paths up to 15 ps better than
# the flat mean does (run R16). Every cell of the level on or beside a flat
# path under the margin that holds one of its swaps is named, swapped or
# not, and the next round leaves them all at their old masters, so that the
# path is as before the ECO. Sending back only the swapped cells let the
# next round swap their neighbours on the same path instead, and three
# rounds did not converge (run R16). A failing path without a swap of the
# level is only counted.
set level $::env(LEVEL)
set margins [dict create max $flat_setup_margin min $flat_hold_margin]
set swaps [read_swaps $::env(SWAPS)]
set named [dict create]
set failing 0
set foreign 0
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -slack_max [dict get $margins $side] \
                  -group_path_count 100000 -endpoint_path_count 4] {
    incr failing
    set found 0
    set cells {}
    foreach name [path_neighbours $path] {
      set inside [regexp {^u_tile_\d+/(.+)$} $name whole local]
      if {$level eq "top"} {
        if {$inside} continue
        set local $name
      } elseif {!$inside} {
        continue
      }
      lappend cells $local
      if {[dict exists $swaps $local]} {
        set found 1
      }
    }
    if {$found} {
      foreach local $cells {
        dict set named $local 1
      }
    } else {
      incr foreign
      puts [format "check: flat %s %.1f ps to %s, no swap of the %s on it" $side [get_property $path slack] \
              [get_full_name [get_property $path endpoint]] $level]
    }
  }
}

set target [open $::env(BACKOFF) w]
foreach name [dict keys $named] {
  puts $target $name
}
close $target

puts [format "check: %s flat %s %s, %d paths under %.1f ps setup or %.1f ps hold (worst %.1f ps and %.1f ps), %d %s cells on them kept, %d without a swap" \
        $label $mode $corner $failing $flat_setup_margin $flat_hold_margin [worst_slack -max] [worst_slack -min] \
        [dict size $named] $level $foreign]
