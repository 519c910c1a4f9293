# Timing report of duc4 at a saved step
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)

# Read the layout at SS
# LANE_VIEWS names the folder of the lane's timing models, empty to time the
# top without them.
foreach file $liberty_files {
  read_liberty $file
}
if {$::env(LANE_VIEWS) ne ""} {
  read_liberty $::env(LANE_VIEWS)/lane_${mode}_ss.lib
} else {
  puts "report: no lane timing model, paths into and out of the lanes are not timed"
}
read_db $::env(IN_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/duc4/$mode.sdc
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Worst slack by capture clock
set file [open $out_dir/slack_$mode.txt w]
puts $file "clock setup_ps hold_ps"
foreach clock [all_clocks] {
  set line [get_name $clock]
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      append line " -"
    } else {
      append line [format " %.1f" $worst]
    }
  }
  puts $file $line
  puts "report: $mode $line"
}
close $file

# Worst paths and totals
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1
report_worst_slack -max
report_worst_slack -min
report_tns
check_setup -verbose
report_design_area
