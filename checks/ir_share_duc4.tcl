# Static drop of each level against its share
package require json
set tag ir_share

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  puts stderr "usage: tclsh checks/ir_share_duc4.tcl LEVEL REPORT.json SHARE_PCT ..."
  exit 2
}

# The chip's budget is 3%, of which each level holds the share given
set budget 3.0
set failures 0
set total 0.0
set share_total 0.0

proc fail_level {level message} {
  global tag failures
  puts "$tag: FAIL $level: $message"
  incr failures
}

puts [format "%-6s %-8s %9s %9s  %s" level rail "drop %" "share %" verdict]
foreach {level report share} $argv {
  set share_total [expr {$share_total + $share}]

  # Read the sign-off report of the level
  if {![file readable $report]} {
    fail_level $level "no sign-off report $report"
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} data]} {
    fail_level $level "cannot read $report: $data"
    continue
  }
  if {![dict exists $data checks ir]} {
    fail_level $level "$report has no check 'ir'"
    continue
  }
  set ir [dict get $data checks ir]
  if {![dict exists $ir figures ir_drop_pct value] ||
      ![string is double -strict [dict get $ir figures ir_drop_pct value]]} {
    fail_level $level "$report gives no figure ir_drop_pct"
    continue
  }
  set worst [dict get $ir figures ir_drop_pct value]

  # Judge every rail item, and the figure as the worst of them
  set rails 0
  set largest ""
  if {[dict exists $ir items]} {
    foreach item [dict get $ir items] {
      set name [expr {[dict exists $item name] ? [dict get $item name] : ""}]
      if {![string match drop/* $name]} {
        continue
      }
      if {![dict exists $item text] || ![regexp {^([0-9.]+) %} [dict get $item text] -> drop]} {
        fail_level $level "cannot read the item $name of $report"
        continue
      }
      incr rails
      if {$largest eq "" || $drop > $largest} {
        set largest $drop
      }
      set verdict [expr {$drop <= $share ? "pass" : "FAIL"}]
      puts [format "%-6s %-8s %9.3f %9.2f  %s" $level [string range $name 5 end] $drop $share $verdict]
      if {$drop > $share} {
        fail_level $level [format "%s drops %.3f%%, share %.2f%%" $name $drop $share]
      }
    }
  }
  if {$rails < 2} {
    fail_level $level "$report lists $rails supply rails, VDD and VSS expected"
    continue
  }
  if {abs($largest - $worst) > 0.01} {
    fail_level $level [format "figure %.3f%% differs from the worst rail %.3f%%" $worst $largest]
  }
  puts [format "%s: %s drops %.3f%% at worst, share %.2f%%, sign-off status %s" $tag $level $worst $share \
    [expr {[dict exists $ir status] ? [dict get $ir status] : "none"}]]
  set total [expr {$total + $worst}]
}

# The shares must add up to no more than the budget
if {$share_total > $budget + 1e-9} {
  fail_level all [format "shares add up to %.2f%%, budget %.1f%%" $share_total $budget]
}
puts [format "%s: levels drop %.3f%% together, budget %.1f%%" $tag $total $budget]
if {$failures > 0} {
  puts "$tag: FAIL $failures items"
  exit 1
}
puts "$tag: PASS"
