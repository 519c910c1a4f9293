# Finish stage
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

# Pick the level
# DESIGN and SDC_DIR name the level that the stage runs on, duc by default.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "duc"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# Read the routing at SS and FF
define_corners ss ff
set fast_files {}
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
  lappend fast_files [string map {_SS_ _FF_} $file]
}
read_db $::env(IN_DB)
source $platform/setRC.tcl

# Fill the rows
# Only plain fillers go in, because decap cells placed after routing can
# break spacing to the wires over them. Each threshold flavour needs its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the final database and netlists
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# Extract a SPEF per corner
# ASAP7 has one set of RC rules, so the SS (max RC) and FF (min RC) files
# hold the same extraction. EXTRACT_OPTIONS carries the extractor's own
# options from the make rule.
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $out_dir/${design}_ss.spef
file copy -force $out_dir/${design}_ss.spef $out_dir/${design}_ff.spef
read_spef -corner ss $out_dir/${design}_ss.spef
read_spef -corner ff $out_dir/${design}_ff.spef

# Read both modes
# The mission mode takes the two corners; shift mode gets scenes of its own
# from the same libraries and parasitics.
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_dir/func.sdc
set_mode shift
read_sdc $sdc_dir/shift.sdc
define_scene shift_ss -mode shift -liberty $liberty_files
define_scene shift_ff -mode shift -liberty $fast_files
read_spef -corner shift_ss $out_dir/${design}_ss.spef
read_spef -corner shift_ff $out_dir/${design}_ff.spef

# Report slack by mode, corner and clock
set file [open $out_dir/slack.txt w]
puts $file "mode corner clock setup_ps hold_ps"
foreach {mode scenes} {func {ss ff} shift {shift_ss shift_ff}} {
  set_mode $mode
  foreach scene $scenes corner {ss ff} {
    foreach clock [all_clocks] {
      set line "$mode $corner [get_name $clock]"
      foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -to $clock -scenes $scene -group_path_count 1] {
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
      puts "finish: $line"
    }
  }
}
close $file

# Report the mission mode in detail
set_mode func
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -fields {slew cap fanout}
  report_checks -path_delay min -scenes $scene -group_path_count 1
}

# Report clock arrival
# The tree is measured at SS on the extracted routing without derates, and
# the derated figures follow.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -scenes ss
report_clock_skew -scenes ss
read_sdc $sdc_dir/func.sdc
report_clock_latency -scenes ss
report_clock_skew -scenes ss
report_clock_latency -scenes ff
report_clock_skew -scenes ff

# Report area and cells
report_design_area
report_cell_usage
