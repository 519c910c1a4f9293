# Port slacks of the timing models against the block
set tag views_compare
lassign $argv folder optimistic pessimistic corners
if {$folder eq "" || ![string is double -strict $optimistic] || ![string is double -strict $pessimistic]} {
  puts "usage: tclsh checks/views_compare.tcl FOLDER OPTIMISTIC_PS PESSIMISTIC_PS \[CORNERS\]"
  exit 2
}
if {$corners eq ""} {
  set corners {ss ff}
}

proc read_slacks {file} {
  if {![file readable $file]} {
    puts "$::tag: FAIL cannot read $file"
    exit 1
  }
  set channel [open $file r]
  set slacks {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 4} {
      puts "$::tag: FAIL unparsed line '$line' in $file"
      exit 1
    }
    lassign $line group count setup hold
    dict set slacks $group [list $count $setup $hold]
  }
  close $channel
  if {[dict size $slacks] == 0} {
    puts "$::tag: FAIL $file is empty"
    exit 1
  }
  return $slacks
}

# Compare one figure
# The model may read worse than the block by the clock path credit that only
# the flat timing can give, but hardly better, since that would hide a miss at
# the top. A figure that only one side times fails too.
proc judge {block model} {
  if {$block eq "-" && $model eq "-"} {
    return [list - untimed 0]
  }
  if {$block eq "-" || $model eq "-"} {
    return [list - "FAIL one side only" 1]
  }
  set difference [expr {$model - $block}]
  if {$difference > $::optimistic || -$difference > $::pessimistic} {
    return [list [format %+.1f $difference] FAIL 1]
  }
  return [list [format %+.1f $difference] pass 0]
}

set failures 0
set worst 0.0
puts [format "%-6s %-6s %-14s %5s  %8s %8s %7s  %8s %8s %7s  %s" \
  mode corner group ports "setup bl" "model" diff "hold bl" "model" diff verdict]
foreach mode {func shift} {
  foreach corner $corners {
    set block [read_slacks $folder/block_${mode}_$corner.txt]
    set model [read_slacks $folder/model_${mode}_$corner.txt]
    if {[lsort [dict keys $block]] ne [lsort [dict keys $model]]} {
      puts "$tag: FAIL $mode $corner port groups differ between the block and the model"
      exit 1
    }
    dict for {group entry} $block {
      lassign $entry count block_setup block_hold
      lassign [dict get $model $group] model_count model_setup model_hold
      if {$count != $model_count} {
        puts "$tag: FAIL $mode $corner $group has $count ports in the block and $model_count in the model"
        incr failures
      }
      lassign [judge $block_setup $model_setup] setup_difference setup_verdict setup_failed
      lassign [judge $block_hold $model_hold] hold_difference hold_verdict hold_failed
      set verdict [expr {$setup_failed || $hold_failed ? "FAIL" : "pass"}]
      if {$setup_verdict eq "untimed" && $hold_verdict eq "untimed"} {
        set verdict untimed
      }
      incr failures [expr {$setup_failed + $hold_failed}]
      foreach difference [list $setup_difference $hold_difference] {
        if {[string is double -strict $difference] && abs($difference) > abs($worst)} {
          set worst $difference
        }
      }
      puts [format "%-6s %-6s %-14s %5d  %8s %8s %7s  %8s %8s %7s  %s" $mode $corner $group $count \
        $block_setup $model_setup $setup_difference $block_hold $model_hold $hold_difference $verdict]
    }
  }
}

puts [format "%s: largest difference %+.1f ps, tolerance %.1f ps better and %.1f ps worse than the block" \
  $tag $worst $optimistic $pessimistic]
if {$failures > 0} {
  puts "$tag: FAIL $failures figures differ by more than the tolerance or are timed on one side only"
  exit 1
}
puts "$tag: PASS"
