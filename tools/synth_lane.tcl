# Synthesis of lane
lassign $argv out_dir threads
file mkdir $out_dir
set_thread_count $threads
source flow/libraries.tcl

# Read the libraries
foreach file $liberty_files {
  read_liberty $file
}

# Bar cells that the layout flow cannot take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
# The lane's SDC sources the crossing-endpoint search from the constraints
# folder, which read_sdc reaches only through -read_dir.
read_rtl -top lane {*}[lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints constraints/lane/flow.sdc

# Map
synthesize -provable -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/lane.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
