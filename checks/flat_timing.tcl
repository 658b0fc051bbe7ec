# ===========================================================================
# flat_timing.tcl : top and tiles timed flat, one corner
# ===========================================================================

# Inputs come from the environment: CORNER, MODE, SDC, TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF, TILE_SPEF and OUT.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/libraries.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)
file mkdir $out

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "flat: $name $::env($name) is missing"
  }
}

read_timing_libraries $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design souris_dmr

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == dmr_tile" *]
if {[llength $tiles] != 8} {
  error "flat: [llength $tiles] tile instances, not 8"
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
# Slack
# ---------------------------------------------------------------------------

# Paths between registers and macro pins, and paths from and to ports, are
# judged. Port budgets count from the mean clock arrival, which in a flat
# session takes in every tile register; the tiles are balanced to the top's
# registers, so that mean stays within a few ps of the top's own, which the
# clock lines below show.
set starts [all_registers -clock_pins]
set ends   [all_registers -data_pins]
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -from $starts -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    error "flat: no $check path between registers found"
  }
  set path [lindex $paths 0]
  puts [format "flat: %s %s %s slack %.1f between registers at %s" $mode $corner $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]

  set paths [find_timing_paths -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    error "flat: no $check path found"
  }
  set path [lindex $paths 0]
  puts [format "flat: %s %s %s slack %.1f with ports at %s" $mode $corner $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from $starts -to $ends -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -from $starts -to $ends -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $out/hold.rpt

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------

# Register clock pins over the whole hierarchy, tile registers and SRAM
# clock pins included
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew_setup.rpt
report_clock_skew -hold -digits 1 > $out/skew_hold.rpt
foreach report {latency skew_setup skew_hold} {
  set file [open $out/$report.rpt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      puts "flat: $mode $corner $report | $line"
    }
  }
  close $file
}

# Mean late arrival of each group of clock pins of clk: the top's own
# registers, the SRAMs and each tile's registers
set groups [dict create top {} sram {}]
foreach tile $tiles {
  dict set groups [get_full_name $tile] {}
}
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  set group top
  if {[regexp {^(u_tile_\d+)/} $name whole tile_name]} {
    set group $tile_name
  } elseif {[get_property [get_property $pin instance] is_memory]} {
    set group sram
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    dict lappend groups $group $arrival
  }
}
foreach group [dict keys $groups] {
  set arrivals [dict get $groups $group]
  if {[llength $arrivals] == 0} {
    error "flat: no clock arrivals for $group"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "clock: %s %s %s pins %d min %.1f mean %.1f max %.1f" $mode $corner $group \
          [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
