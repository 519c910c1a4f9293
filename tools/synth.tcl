# Synthesis of duc
lassign $argv out_dir threads
file mkdir $out_dir
set_thread_count $threads
source flow/libraries.tcl

# Read the libraries
foreach file $liberty_files {
  read_liberty $file
}

# Bar cells that the layout flow cannot take
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the
# floorplan. The fractional sizes are barred because they crowd the M1 pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Keep every register of the RTL
# Registers that are constant or equal from reset on stay, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top duc {*}[lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Hold the clock gates
# The always-on gates have enables that are 1 from reset on, so without
# dont_touch their gates and enable registers would be swept.
set_dont_touch [get_cells -hierarchical *balance_enable_*]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Map
# -provable leaves out the rewrites that the equivalence check cannot follow.
# Without it the second halfband's rounded sums stayed undecided after an
# hour; with it the netlist is proved in about a minute, for 1% more cells.
synthesize -provable -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/duc.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
