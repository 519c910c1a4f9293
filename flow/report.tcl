# Timing report of duc at a saved step
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

# Read the layout
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst slack by capture clock
set file [open $out_dir/slack_[file rootname [file tail $::env(SDC_FILE)]].txt w]
puts $file "clock setup_ps hold_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set line $name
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
  puts "report: $line"
}
close $file

# Worst paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}

# Constraint checks
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 20
report_cell_usage
report_design_area
