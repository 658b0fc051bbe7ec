# ===========================================================================
# route.tcl : top global route, repair and detailed route
# ===========================================================================
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------

# Slow and fast share the session.
read_top_corners

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $dont_use_cells

# Signals and clocks route on M2 to M7, with M1 left to the cells' pins;
# M8 and M9 carry only the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# ASAP7's technology LEF has no antenna rules, so no antenna repair runs

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "timing: %s, %s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# A route with overflow stops the stage here, before any detailed routing
# The SDC is read again on each new set of wires, since the register that
# it takes for the mean clock arrival moves with them.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corners "global route"

# Repair on the global routes, then a whole new global route. Routing only
# the touched nets again sent the long lanes along the spine round the
# crowded rows and cost 50 ps of setup.
repair_timing -setup -hold -hold_margin 15
buffer_input_ports route
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corners "global route repaired"
report_slack $build/groute_paths.rpt

# Detailed routing only on a layout that nearly meets the clock: a setup
# miss of over 5% of the period is mended first.
set setup_slack [worst_slack -max]
if {$setup_slack < -36} {
  error "route: setup slack $setup_slack ps at global route, detailed routing not started"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Hold that the global routes foretold wrongly is mended on extracted
# wires, and the touched nets are routed again. Its slew repair is left
# out: it chased the slews of a crosstalk estimate that no Liberty or SDC
# limit sets on 3,000 pins and cost 30 ps of setup.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(SDC)

# Slew at register clock pins and at every input, on extracted wires, with
# the scan enable's case analysis taken off, since the sign-off judges its
# nets too. In R17 the sign-off read a clock gate's net of 108 um at
# 61.0 ps (TT) against 60 ps, a scan enable leaf of 247 um behind a BUFx4 at
# 351 ps (SS) and a data pin at 320.1 ps against 320 ps; this session read
# 63.9, 356.6 and 329.4 ps at SS. Nets with register clock pins over 55 ps
# at SS get a BUFx4 in the middle of those pins, and nets with any input
# over 270 ps a BUFx12f halfway from their driver to them. Placed halfway,
# a clock net's buffer was legalised next to its clock gate and left one
# register at 83 ps. Resizing and buffering every net over its limit
# touched 2,259 nets and cost 180 ps of setup.
proc slow_pins {pins limit} {
  set found [dict create]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $found
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_clock_pins $pin
  }
}
unset_case_analysis [get_ports scan_en]
set fixes [list [slow_pins $register_clock_pins 55.0] BUFx4_ASAP7_75t_R 0.0 \
                [slow_pins [get_pins -hierarchical * -filter "direction == input"] 270.0] BUFx12f_ASAP7_75t_R 0.5]
set index 0
global_route -start_incremental
foreach {nets cell share} $fixes {
  dict for {net pins} $nets {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [centre_of [[sta::sta_to_db_pin $pin] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      set driver_x [expr {$sum_x / [llength $pins]}]
      set driver_y [expr {$sum_y / [llength $pins]}]
    } else {
      lassign [centre_of [$driver getBBox]] driver_x driver_y
    }
    set middle_x [expr {$sum_x / [llength $pins]}]
    set middle_y [expr {$sum_y / [llength $pins]}]
    set location [list [expr {$middle_x + $share * ($driver_x - $middle_x)}] \
                       [expr {$middle_y + $share * ($driver_y - $middle_y)}]]
    # A net with a spare flop on it, a clock leaf or a scan net, is buffered
    # like any other: only the buffer is new, and the spares keep their
    # cells and places. Under dont_touch they stopped the buffer on three
    # clock leaves and three scan nets (RSZ-3006, RSZ-3017, run R19).
    set spares_freed {}
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      set inst [$iterm getInst]
      if {[is_spare $inst] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend spares_freed $inst
      }
    }
    # A load or net under dont_touch (the trunk, the tile chains) is left
    set failed [catch {insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                         -buffer_name slew_fix_$index -net_name slew_fix_$index} buffer]
    foreach inst $spares_freed {
      $inst setDoNotTouch 1
    }
    if {$failed} {
      puts "route: $net left as it is, [llength $pins] slow pins ($buffer)"
      continue
    }
    set_dont_touch $buffer
    puts "route: $net, [llength $pins] pins behind a $cell"
    incr index
  }
}
detailed_placement
global_route -end_incremental
read_sdc $::env(SDC)
if {$index > 0} {
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
  extract_parasitics -for_timing
  read_sdc $::env(SDC)
}
repair_routed_timing -skip_design -rounds 2 -hold_margin 15 \
  -route_args [list -output_drc $build/route_drc.rpt]
global_connect

# Extraction drops the router's patches, so the database is written first
write_db $build/5_route.odb
write_spare_list [ord::get_db_block] $build/spares_5_route.tsv

extract_parasitics -for_timing
report_corners "routed"
set markers [open $build/route_drc.rpt]
puts "route: [regexp -all {violation type:} [read $markers]] router violations in route_drc.rpt"
close $markers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_height [expr {[[odb::dbDoubleProperty_find $block spine_top] getValue] - \
                        [[odb::dbDoubleProperty_find $block spine_bottom] getValue]}]
report_cell_mix $block [expr {[[$block getDieArea] dx] / double($dbu) * $spine_height}]
