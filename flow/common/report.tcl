# ===========================================================================
# report.tcl : utilization, Vt shares and slack at a stage
# ===========================================================================

proc report_cell_mix {block core_area} {
  set count [dict create R 0 L 0 SL 0]
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name whole vt]} {
      dict incr count $vt
    }
    if {[string match "SDF*" $name] || [string match "DFF*" $name]} {
      incr flops
    }
    set area [expr {$area + [master_area $master]}]
  }
  set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
  puts [format "cells: %d placed (%d flops), %.1f um2, %.1f%% of the core" \
          $total $flops $area [expr {100 * $area / $core_area}]]
  puts [format "vt: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
          [expr {100.0 * [dict get $count R] / $total}] \
          [expr {100.0 * [dict get $count L] / $total}] \
          [expr {100.0 * [dict get $count SL] / $total}]]
}

proc report_slack {report_file} {
  report_wns -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 1 > $report_file
  report_checks -path_delay max -group_path_count 200 -format end > $report_file.ends
}
