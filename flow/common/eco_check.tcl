# ===========================================================================
# eco_check.tcl : one corner of an ECO database, both modes
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/eco.tcl

set corner $::env(CORNER)
set label  $::env(LABEL)
set_thread_count $::env(PNR_THREADS)

# Margins of the level's guard file
source $::env(GUARD)

# One corner alone, as the sign-off times it, so that no scene takes
# another corner's clock latency or reference register
set files [kit_library_files $corner]
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  lappend files $platform/lib/NLDM/$macro.lib
}
foreach pattern [split [string trim $::env(BLOCK_LIBERTY)]] {
  lappend files [string map [list CORNER $corner] $pattern]
}

read_db $::env(DB)
define_eco_scenes [list $corner] [dict create $corner $files] $::env(SPEF) \
  [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
report_scene_slack $label

# ---------------------------------------------------------------------------
# Failing paths
# ---------------------------------------------------------------------------

# Every path under the margins is searched for swapped cells on it or
# beside it, which the next round keeps at their old masters. The closed
# database's paths under the margins are written with their slacks, and
# after the ECO a path without a swapped cell passes only where its
# endpoint is no worse than before. Any other failing path fails the
# check, since no back-off can mend it.
set margins [dict create max $check_setup_margin min $check_hold_margin]
set swaps [dict create]
if {$::env(SWAPS) ne ""} {
  set swaps [read_swaps $::env(SWAPS)]
}
set base [dict create]
if {$::env(BASE_SLACKS) ne ""} {
  set source [open $::env(BASE_SLACKS)]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] key slack
    dict set base $key $slack
  }
  close $source
}
# Port budgets count from the clock arrival at the register nearest the
# mean, the SDC's reference pin, which a swapped flop can move or replace
# by another. A port path with no swapped cell on it may move by as much as
# that arrival, which no back-off can name: a new reference pin moved two
# input paths by 0.26 ps of hold (run R20). Its early and late arrivals are
# kept beside the slacks, by scene and clock.
proc reference_arrivals {scene clock} {
  set mode [lindex [split [get_name $scene] _] 0]
  set_mode $mode
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    error "check: $clock has no reference pin"
  }
  set pin [get_full_name [lindex $reference [expr {$index + 1}]]]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text whole early late]} {
    error "check: no arrival of $clock at the reference pin $pin"
  }
  return [list $early $late]
}
proc is_port_path {path} {
  expr {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]}
}

set slacks [dict create]
set references [dict create]
foreach scene [get_scenes] {
  foreach clock {clk s_axil_aclk} {
    if {[llength [get_clocks -quiet $clock]] > 0} {
      lassign [reference_arrivals $scene $clock] early late
      dict set references "reference [get_name $scene] $clock early" $early
      dict set references "reference [get_name $scene] $clock late" $late
    }
  }
}
set named [dict create]
set failing 0
set unchanged 0
set unmended 0
foreach scene [get_scenes] {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max [dict get $margins $side] \
                    -group_path_count 100000 -endpoint_path_count 4] {
      incr failing
      set slack [get_property $path slack]
      set key "[get_name $scene] $side [get_full_name [get_property $path endpoint]]"
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
      set found 0
      foreach name [path_neighbours $path] {
        if {[dict exists $swaps $name]} {
          dict set named $name 1
          set found 1
        }
      }
      if {$found} continue
      # 0.05 ps: the rounding of a slack written and read again
      set allowance 0.05
      if {[is_port_path $path]} {
        set shift 0.0
        dict for {reference arrival} $references {
          if {[lindex $reference 1] eq [get_name $scene] && [dict exists $base $reference]} {
            set shift [expr {max($shift, abs($arrival - [dict get $base $reference]))}]
          }
        }
        set allowance [expr {$allowance + $shift}]
      }
      # A path that stood over the margin before counts as at the margin
      set before [dict get $margins $side]
      if {[dict exists $base $key]} {
        set before [dict get $base $key]
      }
      if {([dict exists $base $key] || [is_port_path $path]) && $slack >= $before - $allowance} {
        incr unchanged
      } else {
        incr unmended
        puts [format "check: %s from %s at %.3f ps, before %s" $key \
                [get_full_name [get_property $path startpoint]] $slack \
                [expr {[dict exists $base $key] ? [dict get $base $key] : "none"}]]
      }
    }
  }
}
set target [open $::env(SLACKS) w]
dict for {key slack} $slacks {
  puts $target [format "%s\t%.3f" $key $slack]
}
dict for {key arrival} $references {
  puts $target [format "%s\t%.3f" $key $arrival]
}
close $target

# Slew, capacitance and fanout limits, which a weaker cell can break. Pins
# that missed a limit before the ECO too are told apart, and where a new
# miss is driven by a swapped cell, that cell goes back.
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set missed [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\))} $limits]]
set target [open $::env(LIMITS) w]
puts $target [join $missed \n]
close $target

set earlier {}
if {$::env(BASE_LIMITS) ne ""} {
  set source [open $::env(BASE_LIMITS)]
  set earlier [split [string trim [read $source]] \n]
  close $source
}
set new_misses 0
foreach name $missed {
  if {$name in $earlier} continue
  incr new_misses
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} {
    incr unmended
    continue
  }
  set found 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set name [get_full_name [get_property $driver instance]]
    if {[dict exists $swaps $name]} {
      dict set named $name 1
      set found 1
    }
  }
  if {!$found} {
    incr unmended
  }
}

set target [open $::env(BACKOFF) w]
foreach name [dict keys $named] {
  puts $target $name
}
close $target

puts [format "check: %s %s, %d paths under %.1f ps setup or %.1f ps hold, %d limit misses (%d new), %d swapped cells on them, %d without one as before, %d without one and worse" \
        $label $corner $failing $check_setup_margin $check_hold_margin [llength $missed] $new_misses \
        [dict size $named] $unchanged $unmended]

# The database before the ECO is only measured. After it, a path under the
# margins that got worse, or a new limit miss, without a swapped cell fails
# the stage, while misses that the closed database had already are left to
# the sign-off.
if {$unmended > 0 && [dict size $swaps] > 0} {
  puts $limits
  error "check: $corner has failures that no back-off of swaps can mend"
}
