# Flat timing across the levels
source checks/flat_common.tcl
set tag flat_timing

set mode [check_setting CHECK_MODE func]
set corner [string toupper [check_setting CHECK_CORNER ss]]
set paths [check_setting CHECK_REPORT_PATHS 10]

# Endpoints left open on purpose, each given with its reason in the make include
set allowed [check_setting CHECK_UNCONSTRAINED_ALLOWED]

load_flat_timing $tag
set failures 0

# Unconstrained endpoints
set text [report_text check_setup -unconstrained_endpoints -verbose]
set open {}
set counted ""
foreach line [split $text \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> counted]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend open $name
  } elseif {[string trim $line] ne ""} {
    puts $text
    check_fail $tag "cannot read the line '$line' of check_setup"
  }
}
if {$counted ne "" && $counted != [llength $open]} {
  check_fail $tag "check_setup counts $counted unconstrained endpoints and lists [llength $open]"
}
set unexpected {}
foreach name $open {
  if {$name ni $allowed} {
    lappend unexpected $name
  }
}
puts "$tag: [llength $open] unconstrained endpoints, [expr {[llength $open] - [llength $unexpected]}] of them allowed ($allowed)"
foreach name [lrange $unexpected 0 9] {
  puts "    unconstrained: $name"
}
if {[llength $unexpected] > 0} {
  puts "$tag: FAIL [llength $unexpected] unconstrained endpoints"
  incr failures
}

# Worst and total negative slack, setup and hold
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    check_fail $tag "no $check slack found"
  }
  lappend figures $check $worst $total
  set verdict [expr {$worst < 0.0 ? "FAIL" : "pass"}]
  puts [format "%s: %s %s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $tag $mode $corner $check $worst $total $verdict]
  if {$worst < 0.0} {
    incr failures
  }
}

# Worst paths and endpoints
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts "$tag: worst $check path"
  report_checks -path_delay $delay -to [get_property $worst endpoint] -format full_clock_expanded \
    -fields {slew cap} -digits 1
}
foreach {check delay} {setup max hold min} {
  puts "$tag: worst $paths $check endpoints of each group"
  report_checks -path_delay $delay -format end -group_path_count $paths -sort_by_slack
}

lassign $figures - setup_worst setup_total - hold_worst hold_total
puts [format "%s: result %s %s %.1f %.1f %.1f %.1f %d" $tag $mode [string tolower $corner] \
  $setup_worst $setup_total $hold_worst $hold_total [llength $unexpected]]
if {$failures > 0} {
  puts "$tag: FAIL $mode $corner"
  exit 1
}
puts "$tag: PASS $mode $corner"
