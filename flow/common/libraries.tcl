# ===========================================================================
# libraries.tcl : ASAP7 technology, cells and macros by corner
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Corner names used by the kit's Liberty files
array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}

proc read_technology {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# One corner a session, so that no view mixes two corners
proc read_timing_libraries {corner} {
  global platform corner_tag
  set tag $corner_tag($corner)
  set dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The SRAM views are typical only
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $dir/$macro.lib
  }
}

# Slow and fast together, for repair of setup and hold in one session
proc read_timing_corners {} {
  global platform corner_tag
  define_corners slow fast
  set dir $platform/lib/NLDM
  foreach corner {slow fast} {
    set tag $corner_tag($corner)
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
      read_liberty -corner $corner $dir/$macro.lib
    }
  }
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Kit cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
