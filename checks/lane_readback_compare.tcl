# Lane pin slacks through the model against the flat layout
set tag lane_readback
lassign $argv folder optimistic pessimistic cases
if {$folder eq "" || ![string is double -strict $optimistic] || ![string is double -strict $pessimistic] || $cases eq ""} {
  puts "usage: tclsh checks/lane_readback_compare.tcl FOLDER OPTIMISTIC_PS PESSIMISTIC_PS CASES"
  exit 2
}

# Stop on what cannot be read
# Exit 2 means the comparison could not be made, and exit 1 that a figure lies
# outside the tolerance.
proc cannot {message} {
  puts "$::tag: FAIL $message"
  exit 2
}

proc read_pins {file} {
  if {![file readable $file]} {
    cannot "cannot read $file"
  }
  set channel [open $file r]
  set pins {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5} {
      cannot "unparsed line '$line' in $file"
    }
    lassign $line lane pin direction setup hold
    dict set pins "$lane $pin" [list $direction $setup $hold]
  }
  close $channel
  if {[dict size $pins] == 0} {
    cannot "$file is empty"
  }
  return $pins
}

# Group a pin by its bus, across the lanes
proc group_of {pin} {
  regsub {\[\d+\]$} $pin {} base
  return $base
}

# Compare every pin, keep the extremes of each group
# A difference counts as the model's slack less the flat one, so a positive
# figure is a model that reads better than the layout.
set failures 0
set largest 0.0
puts [format "%-6s %-6s %-22s %4s %5s  %8s %8s  %8s %8s  %s" \
  mode corner group dir pins "setup +" "setup -" "hold +" "hold -" verdict]
foreach case $cases {
  lassign [split $case _] mode corner
  set flat [read_pins $folder/flat_$case.txt]
  set model [read_pins $folder/model_$case.txt]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    cannot "$case the lanes' pins differ between the flat layout and the model"
  }
  set groups {}
  dict for {key entry} $flat {
    lassign $key lane pin
    lassign $entry direction flat_setup flat_hold
    lassign [dict get $model $key] model_direction model_setup model_hold
    set group [group_of $pin]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create dir $direction pins 0 setup+ 0.0 setup- 0.0 hold+ 0.0 hold- 0.0 miss 0 one 0 worst {}]
    }
    dict with groups $group {
      incr pins
      foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
        if {$flat_slack eq "-" && $model_slack eq "-"} {
          continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
          incr one
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {$difference > [set $check+]} {
          set $check+ $difference
          if {$difference > $optimistic} {
            set worst "$lane/$pin $check"
          }
        }
        if {$difference < [set $check-]} {
          set $check- $difference
        }
        if {$difference > $optimistic || -$difference > $pessimistic} {
          incr miss
        }
        if {abs($difference) > abs($largest)} {
          set largest $difference
        }
      }
    }
  }
  foreach group [lsort [dict keys $groups]] {
    dict with groups $group {
      set verdict pass
      if {$miss > 0 || $one > 0} {
        set verdict "FAIL $miss outside, $one one side only"
        incr failures [expr {$miss + $one}]
        if {$worst ne ""} {
          append verdict ", worst $worst"
        }
      }
      puts [format "%-6s %-6s %-22s %4s %5d  %+8.1f %+8.1f  %+8.1f %+8.1f  %s" \
        $mode $corner $group $dir $pins ${setup+} ${setup-} ${hold+} ${hold-} $verdict]
    }
  }
}

puts [format "%s: largest difference %+.1f ps, tolerance %.1f ps better and %.1f ps worse than the flat layout" \
  $tag $largest $optimistic $pessimistic]
if {$failures > 0} {
  puts "$tag: FAIL $failures pin figures differ by more than the tolerance or are timed on one side only"
  exit 1
}
puts "$tag: PASS"
