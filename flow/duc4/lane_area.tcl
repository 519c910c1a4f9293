# Area of one lane
source flow/libraries.tcl

# Read the lane netlist
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(LANE_NETLIST)
link_design lane

# Swap the flops as the lane's floorplan does
source flow/scan.tcl
scan_swap

# Sum cells and macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set file [open $::env(OUT_FILE) w]
puts $file [format "cells %d\ncell_area %.3f\nmacro_area %.3f" $cells $cell_area $macro_area]
close $file
puts [format "lane_area: %d cells of %.1f um2 after the scan swap, macros %.1f um2" $cells $cell_area $macro_area]
