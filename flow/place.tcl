# Placement stage
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

# Pick the level
# DESIGN and SDC_DIR name the level that the stage runs on, duc by default.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "duc"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# Read the floorplan
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN_DB)
read_sdc $sdc_dir/flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Set the placement density
# The target sits ten points above the cells' share of the rows, so that
# repair and the clock tree find room near their loads.
set fill [cell_fill]
set density [expr {min(0.90, $fill + 0.10)}]
puts [format "place: cells fill %.1f%% of the rows, density %.2f" [expr {100.0 * $fill}] $density]

# Place once to order the scan chains
global_placement -density $density

# Stitch the scan chains by location
source flow/scan.tcl
scan_stitch $out_dir/scan_chains.txt

# Connect the supplies of the chain end cells
global_connect

# Buffer the ports
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -density $density -incremental
place_port_buffers

# Repair slew, capacitance and fan-out
# The scan enable reaches every scan flop and is buffered into a tree here.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

# Legalize
detailed_placement
set held [hold_port_buffers]
improve_placement
release_port_buffers $held
check_placement -verbose

# Save the placement
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Report timing at SS with the flow constraints
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
