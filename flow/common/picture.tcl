# ===========================================================================
# picture.tcl : layout picture of a level from its DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Spare clusters as boxes in image pixels, drawn over the picture
# afterwards, since this session has no highlight
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {1.0 / ($::env(RESOLUTION) * $dbu)}]
set height [expr {round([$die dy] * $scale)}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [$inst getBBox]
  }
}
set marks [open [file rootname $::env(IMAGE)].mvg w]
dict for {cluster boxes} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts $marks [format "rectangle %d,%d %d,%d" \
                 [expr {round(($x0 - [$die xMin]) * $scale) - 3}] [expr {$height - round(($y1 - [$die yMin]) * $scale) - 3}] \
                 [expr {round(($x1 - [$die xMin]) * $scale) + 3}] [expr {$height - round(($y0 - [$die yMin]) * $scale) + 3}]]
}
close $marks
puts "picture: [dict size $clusters] spare clusters marked"

# Cells, macros and pins over the die alone, with the grid and the band's
# blockage left out
save_image -resolution $::env(RESOLUTION) \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
              [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE)
