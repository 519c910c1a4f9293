# Clock tree of duc4
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)
set lane_views $::env(LANE_VIEWS)

# Read the placement at SS and FF
define_corners ss ff
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
}
read_liberty -corner ss $lane_views/lane_func_ss.lib
read_liberty -corner ff $lane_views/lane_func_ff.lib
read_db $::env(IN_DB)
read_sdc constraints/duc4/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the lane's insertion from its timing model
source flow/duc4/lane_clock.tcl
source flow/duc4/regions.tcl
lane_clock_tables $lane_views/lane_func_ss.lib
set lane_clock_pins $::lane_clock_pins

# Find the clock gates below clk_core
# The lane gates are among the second level.
set root_net [[$block findBTerm clk_core] getNet]
lassign [clock_gate_levels clk_core] level_one level_two

# Use one strong SLVT gate throughout
# The lanes' branches pass two gates on their way from the pin, and the top
# must deliver them within 120 ps. Every gate takes the same cell, so the
# three families still start alike.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [concat $level_one $level_two] {
  $inst swapMaster $gate_master
}

# Place the gates at the root
# clk_core enters on the east edge at the middle of the lane stack, in the
# gap between the ramp tables. The gates stand in the row of the pin and the
# rows beside it at the west side of the east column, level 1 first, so that
# the lanes' branches start next to their pins.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lanes_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set lanes_east [expr {max($lanes_east, [[$inst getBBox] xMax])}]
  }
}
set root_x [expr {$lanes_east + round(6.0 * $dbu)}]
set per_row 3
set pin_row [expr {$pin_y / $row_height}]
set rows [list $pin_row]
for {set step 1} {$step <= 4} {incr step} {
  lappend rows [expr {$pin_row + $step}] [expr {$pin_row - $step}]
}
set slot 0
foreach group [list $level_one $level_two] {
  for {set first 0} {$first < [llength $group]} {incr first $per_row} {
    set x $root_x
    foreach inst [lrange $group $first [expr {$first + $per_row - 1}]] {
      $inst setLocation $x [expr {[lindex $rows $slot] * $row_height}]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr slot
  }
}
legalize
# Hold the gates at the root
# Left movable, the tree builder takes gates towards their sinks, and the
# lanes' feeds would then start there.
foreach inst [concat $level_one $level_two] {
  $inst setPlacementStatus FIRM
}

# Take the lanes' clock pins off their nets
# The tree builder would hang them on a macro tree of their own. Once the
# tree stands, each is fed from the output of the gate that drove it by a
# branch of its own. The tree builder leaves the old net name at the leaves,
# so the net is found by its driver.
set lane_feeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  foreach pin $lane_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "cts: [$inst getName]/$pin has no driver"
    }
    set driver [$net getFirstOutput]
    lappend lane_feeds [list $inst $pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $lane_feeds] lane clock pins held back from the tree"

# Take the lane gates off the level-1 nets
# With its lane pins held back a lane gate drives nothing, and the tree
# builder would hang it on a leaf of the top's clk_div2 or clk_div4 tree.
# Each is joined straight to its level-1 gate's output once the tree stands.
set lane_gates {}
foreach inst $level_two {
  if {[[$inst findITerm GCLK] getNet] ne "NULL" && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 1} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set driver [[$clock_iterm getNet] getFirstOutput]
  lappend lane_gates [list $inst [[$driver getInst] getName]]
  $clock_iterm disconnect
}
puts "cts: [llength $lane_gates] lane gates held back from the tree"

# Give each memory clock pin a buffer of its own
buffer_macro_clocks lane
global_connect
legalize
# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc constraints/duc4/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Join the level-1 gates to the pin
# The tree builder hangs the gates on the leaves of a tree that it grows for
# the divider and reset registers on clk_core, more than 200 ps from the pin.
# They go back onto the pin's own net, and those registers are balanced by a
# delay chain of their own further down.
foreach inst $level_one {
  set clock_iterm [$inst findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect $root_net
}

# Measure the family at the top's registers and memories
# The window is taken at SS without derates, as the clock report takes it.
set family_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq "lane"
      || [string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] in {clk_core clk_div2 clk_div4}} {
    lappend family_pins $pin
  }
}
balance_enter
lassign [arrival_range $family_pins] low high mean
puts [format "cts: top tree as built from %.1f to %.1f ps, mean %.1f ps over %d pins" $low $high $mean [llength $family_pins]]

# Join the lane gates to their roots
foreach entry $lane_gates {
  lassign $entry inst driver_name
  set source [[[$block findInst $driver_name] findITerm GCLK] getNet]
  [$inst findITerm CLK] connect $source
}

# Lengthen a delay chain ahead of some loads
# Buffers go in one at a time at the source end, all in one size, and the
# length and size that bring the measured arrival nearest the wanted one
# stay. Each new buffer stands one step further from the loads, so that the
# chain holds wire as well as cells.
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
proc grow_chain {load_pins name x y step measure want} {
  global delay_cells dbu
  estimate_parasitics -placement
  set best_error [expr {abs([eval $measure] - $want)}]
  set best_length 0
  set best_cell ""
  set chain {}
  set loads $load_pins
  for {set length 1} {$length <= 10} {incr length} {
    set added [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y + $length * $step) / $dbu}]] \
      -buffer_name "${name}_delay" -net_name "${name}_delay"]
    lappend chain [get_full_name $added]
    set loads [get_pins "[get_full_name $added]/A"]
    set length_error ""
    set length_cell ""
    foreach cell $delay_cells {
      foreach member $chain {
        replace_cell $member $cell
      }
      estimate_parasitics -placement
      set error [expr {abs([eval $measure] - $want)}]
      if {$length_error eq "" || $error < $length_error} {
        set length_error $error
        set length_cell $cell
      }
    }
    if {$length_error < $best_error} {
      set best_error $length_error
      set best_length $length
      set best_cell $length_cell
    } elseif {$length > $best_length + 1} {
      break
    }
  }
  while {[llength $chain] > $best_length} {
    set last [get_cells -quiet [lindex $chain end]]
    if {$last eq ""} {
      error "cts: lost the delay buffer [lindex $chain end]"
    }
    remove_buffers $last
    set chain [lrange $chain 0 end-1]
  }
  foreach member $chain {
    replace_cell $member $best_cell
  }
  estimate_parasitics -placement
  return [list [llength $chain] $best_cell]
}

# Feed the lanes' clock pins first
# Each pin is driven by a branch of its own, which starts in a buffer beside
# its gate at the root. One BUFx16f carries the branch of lane 0 or 3 its
# 110 um to the pin in about 40 ps, where a buffer beside the pin and a
# repeater took 70. Longer branches get a repeater every 150 um.
set branch_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set feed_index 0
set feeds {}
foreach feed $lane_feeds {
  lassign $feed inst pin driver_name driver_pin
  set gate [$block findInst $driver_name]
  set source [[$gate findITerm $driver_pin] getNet]
  if {$source eq "NULL"} {
    error "cts: $driver_name/$driver_pin of [$inst getName]/$pin drives no net after the tree"
  }
  set iterm [$inst findITerm $pin]
  set name "clkbuf_lane_$feed_index"
  incr feed_index

  # Start the branch beside the gate
  set buffer [odb::dbInst_create $block $branch_cell $name]
  set branch_net [odb::dbNet_create $block "clknet_lane_[expr {$feed_index - 1}]"]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch_net
  $iterm connect $branch_net
  lassign [$gate getLocation] source_x source_y
  $buffer setLocation [expr {$source_x - 2 * [$branch_cell getWidth]}] $source_y
  $buffer setPlacementStatus PLACED

  # Repeat long branches
  set box [$iterm getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set distance [expr {double(abs($pin_x - $source_x) + abs($pin_y - $source_y)) / $dbu}]
  set repeaters [expr {int($distance / 150.0)}]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set x [expr {($source_x + ($pin_x - $source_x) * $share) / $dbu}]
    set y [expr {($source_y + ($pin_y - $source_y) * $share) / $dbu}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins "[escaped [$inst getName]]/$pin"] \
      -location [list $x $y] -buffer_name "${name}_repeater" -net_name "${name}_repeater"
  }
  lappend feeds [list "[$inst getName]/$pin" $pin "$name/A" $source_x $source_y $repeaters]
}
global_connect
legalize
estimate_parasitics -placement

# Set the family's target
# The lanes' sinks arrive at their pin's arrival plus the lane's insertion.
# The family's target is 300 ps, or the latest lane branch if that is later.
set lane_target 300.0
foreach feed $feeds {
  lassign $feed pin_name pin
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set lane_target [expr {max($lane_target, $arrival + [lane_middle $pin_name $pin])}]
}
puts [format "cts: family target %.1f ps" $lane_target]
# Balance the top's own sinks to the lanes'
# Each gate's top tree, and the tree of the registers on the pin's own net,
# gets a delay chain ahead of its root, so that the mean of the sinks below
# it meets the lanes' sinks.
set roots [list [list clk_core $root_net]]
foreach inst [concat $level_one $level_two] {
  lappend roots [list [$inst getName] [[$inst findITerm GCLK] getNet]]
}
foreach root $roots {
  lassign $root root_name net
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]] || [string match clkbuf_lane_* [$load getName]]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    continue
  }
  set sinks [downstream_sinks $loads]
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [get_pins "[escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[$block findBTerm clk_core] getBBox]
    set x [expr {[$box xMin] - round(4.0 * $dbu)}]
    set y [expr {[$box yMin] - [$box yMin] % $row_height}]
  }
  lassign [grow_chain $load_pins "clkbuf_top_[string map {. _ / _ \\ {} [ _ ] _} $root_name]" $x $y \
    [expr {2 * $row_height}] [list sinks_mean $sinks] $lane_target] length cell
  puts [format "cts: top sinks behind %s: %d, %d delay buffers %s, mean %.1f ps" $root_name [llength $sinks] \
    $length $cell [sinks_mean $sinks]]
}
global_connect
legalize
# Match the lanes' branches
# Every branch is delayed at the root to meet the target. The top's chains
# go in first, because they take the load of the top's trees off the gates
# whose outputs also feed lane pins, which then arrive up to 30 ps sooner.
set feed_report {}
foreach feed $feeds {
  lassign $feed pin_name pin first_stage source_x source_y repeaters
  set name [lindex [split $first_stage /] 0]
  lassign [grow_chain [get_pins $first_stage] "${name}_branch" $source_x $source_y [expr {-2 * $row_height}] \
    [list lane_sinks $pin_name $pin] $lane_target] length cell
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  lappend feed_report [list $pin_name $arrival [lane_sinks $pin_name $pin] $repeaters $length $cell]
  puts [format "cts: %s at %.1f ps, lane sinks at %.1f ps, %d repeaters, %d delay buffers %s" $pin_name $arrival \
    [lane_sinks $pin_name $pin] $repeaters $length $cell]
}
global_connect
legalize
# Restore the constraints
balance_leave constraints/duc4/flow.sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup, then hold
# Setup keeps 40 ps in hand. The paths from the combiner and the frame timer
# into the lanes fan out to all four lanes along the crowded strip beside
# their east edges, and routing there took up to 55 ps from them.
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
legalize
check_placement -verbose

# Save the tree
write_db $out_dir/duc4.odb

# Report the arrivals
estimate_parasitics -placement
balance_enter
lassign [arrival_range $family_pins] low high mean
set file [open $out_dir/arrivals.txt w]
puts $file [format "top family %.1f %.1f mean %.1f" $low $high $mean]
puts [format "cts: after repair, top family from %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
foreach entry $feed_report {
  lassign $entry pin_name
  set pin [lindex [split $pin_name /] end]
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  puts $file [format "%s %.1f lane_sinks %.1f" $pin_name $arrival [lane_sinks $pin_name $pin]]
  puts [format "cts: after repair, %s at %.1f ps, lane sinks at %.1f ps" $pin_name $arrival \
    [lane_sinks $pin_name $pin]]
}
close $file
balance_leave constraints/duc4/flow.sdc

# Report by clock and corner
write_slack_table $out_dir/slack.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
