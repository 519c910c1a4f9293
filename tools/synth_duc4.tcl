# Synthesis of duc4
lassign $argv out_dir threads lane_liberty
file mkdir $out_dir
set_thread_count $threads
source flow/libraries.tcl

# Read the libraries
# The lane's timing model comes after the kit's, whose first file sets the
# time unit. Without it the lane's pins take the box's default budgets.
foreach file $liberty_files {
  read_liberty $file
}
if {$lane_liberty ne ""} {
  read_liberty $lane_liberty
  puts "synth_duc4: lane timing from $lane_liberty"
} else {
  puts "synth_duc4: no lane timing model, the lane pins keep the default budgets"
}

# Bar cells that the layout flow cannot take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the lane as a black box
# The four lanes stay instances under their flat names
# (u_duc.gen_lane[N].u_lane), which the floorplan places as hardened blocks.
read_rtl -top duc4 -blackbox lane {*}[lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] constraints/duc4/flow.sdc

# Hold the clock gates
set_dont_touch [get_cells -hierarchical *balance_enable_*]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Map
synthesize -provable -stages $out_dir/stages

# Check the lanes
set lanes [get_cells -hierarchical -filter "ref_name == lane"]
if {[llength $lanes] != 4} {
  error "synth_duc4: [llength $lanes] lane instances in the netlist, 4 expected"
}

# Write the netlist and reports
write_netlist $out_dir/duc4.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
