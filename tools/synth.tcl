# ===========================================================================
# synth.tcl : synthesis of one level at the SS corner
# ===========================================================================

# The make include passes its settings as pairs of words
set option [dict create {*}$argv]
set level  [dict get $option level]
set out    [dict get $option out]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# RVT first, then LVT, and SLVT only when the make include asks for it.
# The standard cells come first, since the first library sets the units.
set unpacked [dict get $option unpacked]
set kit      [dict get $option kit]
foreach flavour [dict get $option flavours] {
  read_liberty $unpacked/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib
  read_liberty $unpacked/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib
  read_liberty $unpacked/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib
  read_liberty $unpacked/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro [dict get $option macros] {
  read_liberty $kit/$macro.lib
}

# Every flop must have a scan twin (DFFHQN to SDFH), and the one clock gate
# is ICGx1_ASAP7_75t_R, whose SE pin the scan step ties to scan_en. Scan
# flops, latches and the weak xp cells stay out.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_*L
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

set platform [dict get $option platform]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set_thread_count [dict get $option threads]

# Registers keep the names and polarity of the RTL, so that equivalence and
# the RTL comparison at sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs [dict get $option resets]

# Registers whose enable comes straight from a port keep their multiplexer:
# a gate's clock arrives a tree level early, which the port's outside delay
# cannot afford.
if {[dict exists $option ungated]} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -except [dict get $option ungated]
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

# A leaky twin counts as this much larger, so faster flavours go only where
# the clock needs them
set_layout_estimate -figures [list leak_price [dict get $option leak_price]]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources [split [string trim [read [open [dict get $option files]]]] "\n"]
set blackboxes {}
foreach module [dict get $option blackboxes] {
  lappend blackboxes -blackbox $module
}
read_rtl -top [dict get $option top] {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff [dict get $option sdc]

synthesize -stages $out/stages

# Reference and hints for the equivalence check
write_hints $out/hints
write_reference -findings $out/reference.findings $out/reference.v

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results          > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt

# Cells by threshold flavour; macros and black boxes are counted apart
array set count {RVT 0 LVT 0 SLVT 0}
array set area  {RVT 0 LVT 0 SLVT 0}
set macros    0
set registers 0
set gates     0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    incr macros
    continue
  }
  set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [get_property $cell area]}]
  if {[string match DFF* $name]} { incr registers }
  if {[string match ICG* $name]} { incr gates }
}
set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set total_area [expr {$area(RVT) + $area(LVT) + $area(SLVT)}]

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" level $level]
puts $summary [format "%-22s %s" flavours [dict get $option flavours]]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" flops $registers]
puts $summary [format "%-22s %d" clock_gates $gates]
puts $summary [format "%-22s %d" macros_and_blocks $macros]
puts $summary [format "%-22s %.1f" area_um2 $total_area]
foreach flavour {RVT LVT SLVT} {
  puts $summary [format "%-22s %d" cells_$flavour $count($flavour)]
  puts $summary [format "%-22s %.1f" share_${flavour}_pct [expr {100.0 * $count($flavour) / max($cells, 1)}]]
}

# The estimate counts the buffers that layout will add to wide nets, which the
# ideal-clock timing leaves out, so the estimate decides whether SLVT is needed.
set estimate [read [open $out/estimate.txt]]
regexp {is needed at [-0-9.]+, slack ([-0-9.]+)} $estimate -> estimate_slack
puts $summary [format "%-22s %.1f" estimate_slack_ps $estimate_slack]
puts $summary [format "%-22s %.1f" ideal_clock_slack_ps [worst_slack -max]]
close $summary
