# Placement of duc4
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

# Read the floorplan
foreach file $liberty_files {
  read_liberty $file
}
if {$::env(LANE_LIBERTY) ne ""} {
  read_liberty $::env(LANE_LIBERTY)
}
read_db $::env(IN_DB)
read_sdc constraints/duc4/flow.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Set the placement density
# The rows lie only in the U around the lanes, and four fifths of the top's
# registers belong to the sample path in the east column. At ten points above
# the cells' share of the rows the placer spread the halfband over the whole
# U, and a path ran 1.4 ns through buffers from the west column to the east.
# At 0.70 the sample path stays in the east column and the south-east corner.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density 0.70
puts [format "place: cells fill %.1f%% of the rows, density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

# Place once to order the scan chains
global_placement -density $density

# Stitch the scan chains through the lanes
source flow/duc4/scan.tcl
duc4_scan_stitch $out_dir/scan_chains.txt

# Connect the supplies of the chain end cells
global_connect

# Buffer the ports
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -density $density -incremental

# Repair slew, capacitance and fan-out
# The scan enable reaches every scan flop and the four lanes, and is buffered
# into a tree here.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Save the placement
write_db $out_dir/duc4.odb
write_def $out_dir/duc4.def

# Report timing at SS with the flow constraints
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
