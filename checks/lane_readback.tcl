# Lane models read back against the flat layout
source checks/layout_common.tcl
set tag lane_readback

set side [check_setting READBACK_SIDE]
set mode [check_setting READBACK_MODE func]
set corner [check_setting READBACK_CORNER ss]
set out_file [check_setting READBACK_OUT]
set sdc [check_setting READBACK_SDC]
if {$side ni {model flat} || $out_file eq "" || $sdc eq ""} {
  check_fail $tag "READBACK_SIDE must be model or flat, and READBACK_OUT and READBACK_SDC must be set"
}
puts "$tag: $side side, mode $mode, corner $corner"

# Time the top with the lane's model, as sign-off does, or both levels flat
# Both sides take the flat checks' timer settings, so that a difference is
# the model's own.
if {$side eq "flat"} {
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_SDC) $sdc
  source checks/flat_common.tcl
  load_flat_timing $tag
} else {
  set model [check_setting READBACK_BLOCK_LIBERTY]
  if {$model eq "" || ![file readable $model]} {
    check_fail $tag "cannot read the lane's model '$model'"
  }
  read_liberty $model
  foreach file $liberty_files {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $file]
  }
  load_layout $tag [check_setting CHECK_DB]
  set spef [check_setting CHECK_SPEF]
  if {$spef eq "" || ![file readable $spef]} {
    check_fail $tag "cannot read the SPEF '$spef'"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set settings [check_setting CHECK_TIMER_SETTINGS]
  if {$settings eq "" || ![file readable $settings]} {
    check_fail $tag "cannot read the timer settings '$settings'"
  }
  source $settings
  puts "$tag: model $model, constraints $sdc, timer settings $settings"
}

# Record the worst setup and hold slack through every signal pin of each lane
# The lane's clock pins are left out, since the clock report judges them.
set lanes [check_setting READBACK_LANES]
if {[llength $lanes] == 0} {
  check_fail $tag "no lane instances given (READBACK_LANES)"
}
set channel [open $out_file w]
set timed 0
foreach lane $lanes {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $lane]/*]
  if {[llength $pins] == 0} {
    close $channel
    check_fail $tag "no pins on $lane"
  }
  set count 0
  foreach pin $pins {
    set name [string range [get_full_name $pin] [string length $lane]+1 end]
    if {[string match clk_* $name]} {
      continue
    }
    set figures {}
    foreach property {slack_max slack_min} {
      # A pin whose net reaches no cell has no slack, and counts as untimed
      set slack [get_property $pin $property]
      if {$slack eq ""} {
        set slack INF
      }
      if {$slack ne "INF" && ![string is double -strict $slack]} {
        close $channel
        check_fail $tag "unparsed slack '$slack' at [get_full_name $pin]"
      }
      if {$slack eq "INF" || abs($slack) > 1e6} {
        lappend figures -
      } else {
        lappend figures [format %.1f $slack]
        incr timed
      }
    }
    puts $channel "$lane $name [get_property $pin direction] [join $figures { }]"
    incr count
  }
  puts "$tag: $lane, $count signal pins"
}
close $channel
if {$timed == 0} {
  check_fail $tag "no pin of any lane is timed"
}
puts "$tag: $timed figures in $out_file"
