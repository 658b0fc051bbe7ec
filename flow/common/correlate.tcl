# ===========================================================================
# correlate.tcl : endpoint slacks of a routed database, one session
# ===========================================================================

# Inputs come from the environment: DB, SPEF, SCENE_CORNERS (the corners
# loaded together), CORNERS (those reported), FUNC_SDC, SHIFT_SDC,
# BLOCK_LIBERTY and OUT (each with CORNER in place of the corner's name;
# BLOCK_LIBERTY may be empty), SLACK_MAX in ps and LABEL.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/eco.tcl

set_thread_count $::env(PNR_THREADS)
set label $::env(LABEL)

# The corners load as the ECO loads them, all in one session, or one alone
# as the ECO's checks and the sign-off do.
set corners [split [string trim $::env(SCENE_CORNERS)]]
set libraries [dict create]
foreach loaded $corners {
  set files [kit_library_files $loaded]
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach pattern [split [string trim $::env(BLOCK_LIBERTY)]] {
    lappend files [string map [list CORNER $loaded] $pattern]
  }
  dict set libraries $loaded $files
}

read_db $::env(DB)
define_eco_scenes $corners $libraries $::env(SPEF) \
  [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
report_scene_slack $label

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Worst path to each endpoint under the limit, with the launch clock's
# arrival at the startpoint, the data arrival and the required time, so
# that two sessions can be told apart by clock, data path and capture.
proc plain {name} {
  return [string map {\\ {}} $name]
}

foreach corner [split [string trim $::env(CORNERS)]] {
  set target [open [string map [list CORNER $corner] $::env(OUT)] w]
  puts $target "label\tmode\tcorner\tside\tendpoint\tstartpoint\tslack_ps\tlaunch_ps\tarrival_ps\trequired_ps"
  foreach mode $eco_modes {
    set scene [get_scenes ${mode}_$corner]
    foreach side {max min} {
      set count 0
      foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $::env(SLACK_MAX) \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set first [lindex $points 0]
        set last [lindex $points end]
        puts $target [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $label $mode $corner $side \
                        [plain [get_full_name [get_property $path endpoint]]] \
                        [plain [get_full_name [get_property $path startpoint]]] \
                        [get_property $path slack] [get_property $first arrival] \
                        [get_property $last arrival] [get_property $last required]]
        incr count
      }
      puts "correlate: $label $mode $corner $side, $count endpoints under $::env(SLACK_MAX) ps"
    }
  }
  close $target
}
