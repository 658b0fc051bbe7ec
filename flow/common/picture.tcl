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

# Cells, macros and pins, with the grid and the band's blockage left out
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(IMAGE)
