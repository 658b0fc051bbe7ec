# ===========================================================================
# def_netlist.tcl : Verilog netlist of a placed DEF
# ===========================================================================

# Kit technology, cells and macros, then any block views of the level
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach view [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $view
}

read_def $::env(DEF)

write_verilog $::env(NETLIST)
