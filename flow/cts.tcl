# Clock tree of duc
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

# Read the placement at SS and FF
# The macros have a typical view only, so both corners read the same file.
define_corners ss ff
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
}
read_db $::env(IN_DB)
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

set block [ord::get_db_block]

# Find the clock gates below clk_core
lassign [clock_gate_levels clk_core] level_one level_two

# Place the gates at the root
# Level 1 stands in the third row above clk_core's pin and level 2 in the
# rows above it, centred on the pin. Legalization then clears the sites.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [[$block getCoreArea] yMin]
set per_row 3
set row 2
foreach group [list $level_one $level_two] {
  for {set first 0} {$first < [llength $group]} {incr first $per_row} {
    set cells [lrange $group $first [expr {$first + $per_row - 1}]]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$pin_x - $width / 2}]
    foreach inst $cells {
      $inst setLocation $x [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr row
  }
}
legalize

# Give each memory clock pin a buffer of its own
buffer_macro_clocks
global_connect
legalize

# Build the tree
# The skew bound keeps the builder from spending skew on timing, so every
# branch of the clk_core family lands in one arrival window.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# Read the constraints again with the tree built
# Port budgets then count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup, then hold
# Hold is padded 10 ps past zero at both corners, because the fast-to-slow
# ready returns and the fakeram inputs bind at FF.
repair_timing -setup
repair_timing -hold -hold_margin 10

# Repair the slew of the hold buffers
# A hold buffer can drive a long net, and two of them ended 4% over the
# slew limit at SS once the routes were extracted, so the repair keeps 10%.
repair_design -slew_margin 10 -cap_margin 10
legalize
check_placement -verbose

# Save the tree
write_db $out_dir/duc.odb

# Report by clock and corner
estimate_parasitics -placement
write_slack_table $out_dir/slack.txt
foreach corner {ss ff} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_design_area
