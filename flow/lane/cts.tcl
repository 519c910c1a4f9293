# Clock tree of lane
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

# Read the placement at SS and FF
define_corners ss ff
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
}
read_db $::env(IN_DB)
read_sdc constraints/lane/flow.sdc
source $platform/setRC.tcl

# Estimate the trunks on the upper layers
source flow/lane/routing.tcl
set_routing_layers -signal M2-M7 -clock $clock_layers
set_wire_rc -clock -layers {M6 M7}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

set block [ord::get_db_block]
set family_ports {clk_div4_free clk_lane_div4 clk_lane_div2}

# List the sinks of each family port
# The names are taken before the tree exists, so that each sink keeps its
# branch when the builder splits the nets.
set family_sinks {}
foreach port $family_ports {
  set names {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set family_sinks $port $names
  puts "cts: $port drives [llength $names] clock pins"
}

# Give each memory clock pin a buffer of its own
buffer_macro_clocks
global_connect
legalize

# Build the tree
# SLVT buffers take the far end of the band about 35 ps sooner than LVT
# ones, which keeps the insertion within the lane's 180 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 20

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc constraints/lane/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure a family branch at SS without derates, from its pin
proc branch_range {port} {
  global family_sinks
  port_insertion $port [lmap name [dict get $family_sinks $port] {get_pins $name}]
}

proc branch_middle {port} {
  lassign [branch_range $port] low high
  expr {($low + $high) / 2.0}
}

proc report_family {label} {
  global family_ports
  foreach port $family_ports {
    lassign [branch_range $port] low high
    puts [format "cts: %s: %s from %.1f to %.1f ps, middle %.1f ps" $label $port $low $high [expr {($low + $high) / 2.0}]]
  }
}

# Insert a buffer between a port and its loads
proc insert_root_buffer {port master_name index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbuf_${port}_delay_$index"]
  set buffer_net [odb::dbNet_create $block "clknet_${port}_delay_$index"]
  $buffer_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set pin_box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [$pin_box yMin]))}]
  $buffer setLocation [expr {[$core xMax] - 8 * [[$buffer getMaster] getWidth]}] [expr {$y - $y % $row_height}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Start each clock port's tree beside its pin
# The lane's timing model lumps the wire from a clock pin to the first cell
# of its tree into the pin, and the top's clock balance reads the edge at the
# pin from the model. With the root buffer of clk_div4_free 34 um inside, the
# flat layout's edge at that buffer came 4.3 ps slower than the model's
# (run duc4-6). The tree builder's root buffers stay where the tree was
# balanced from, and a buffer beside each pin drives one.
foreach port [concat $family_ports clk_fh] {
  set bterm [$block findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "cts: $port reaches [llength $iterms] cells, the root of its tree expected"
  }
  place_beside_pin [insert_root_buffer $port BUFx12f_ASAP7_75t_SL pin] $bterm
}
estimate_parasitics -placement

# Balance the family branches to one insertion
# Each branch gets buffers after its port, one at a time and in the size
# that lands its middle nearest the target, until one more buffer would
# move it farther off. The top delivers the lane at the family's 300 ps less
# the lane's insertion, and the specification gives the top 120 ps of that,
# so the lane takes what its own 180 ps allow. The routed tree ran 3 to
# 13 ps faster than this estimate (runs lane-4 to lane-6), and the ECO sets
# it at 171 ps, so the target is the latest branch's middle or 177 ps,
# whichever is later.
balance_enter
report_family "tree as built"
set target 177.0
foreach port $family_ports {
  set target [expr {max($target, [branch_middle $port])}]
}
puts [format "cts: family target %.1f ps" $target]
set balance_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
foreach port $family_ports {
  set index 0
  while {$index < 12} {
    set now [expr {abs([branch_middle $port] - $target)}]
    set buffer [insert_root_buffer $port [lindex $balance_cells 0] $index]
    set best ""
    set best_error $now
    foreach cell $balance_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([branch_middle $port] - $target)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} {
      # Take the buffer out again
      set net [[$buffer findITerm Y] getNet]
      set input_net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "cts: %s gets %s, middle %.1f ps" $port $best [branch_middle $port]]
    incr index
  }
}
report_family "balanced"
balance_leave constraints/lane/flow.sdc
legalize
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin 10

# Repair the slew of the hold buffers
repair_design -slew_margin 10 -cap_margin 10
legalize
check_placement -verbose

# Connect the supplies of the branch delay buffers and the repair cells
global_connect

# Save the tree
write_db $out_dir/lane.odb

# Report by clock and corner
estimate_parasitics -placement
balance_enter
report_family "after repair"
balance_leave constraints/lane/flow.sdc
estimate_parasitics -placement
write_slack_table $out_dir/slack.txt
report_clock_skew -scenes ss
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
