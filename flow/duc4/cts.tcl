# Clock tree of duc4
source flow/libraries.tcl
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
# The model gives each clock pin's tree as a max_clock_tree_path arc. Its
# first entry, at the sharpest edge, is taken.
proc lane_insertion {file pin} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "cts: $file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {max_clock_tree_path;.*?cell_rise\([^)]*\)\s*\{.*?values\("([0-9.]+)[,"]} $body -> value]} {
    return ""
  }
  return $value
}

# The lane balances every core-family sink to one insertion. A model that
# times the gated clk_div4 branch through clk_div4_free alone gives
# clk_lane_div4 no tree, and that branch then takes clk_div4_free's.
set lane_clock_pins {clk_div4_free clk_lane_div4 clk_lane_div2}
foreach pin $lane_clock_pins {
  set insertion($pin) [lane_insertion $lane_views/lane_func_ss.lib $pin]
}
if {$insertion(clk_div4_free) eq ""} {
  error "cts: the lane's model gives clk_div4_free no max_clock_tree_path"
}
foreach pin $lane_clock_pins {
  if {$insertion($pin) eq ""} {
    set insertion($pin) $insertion(clk_div4_free)
    puts "cts: the lane's model gives $pin no tree, it takes clk_div4_free's"
  }
  puts [format "cts: the lane's tree from %s takes %.1f ps at SS" $pin $insertion($pin)]
}

# Find the clock gates by level
# Level 1 takes clk_core from its port, level 2 takes a level-1 output. The
# lane gates are among the second.
set root_net [[$block findBTerm clk_core] getNet]
set level_one {}
set level_two {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $root_net} {
    lappend level_one $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver in $level_one} {
    lappend level_two $inst
  }
}
puts "cts: [llength $level_one] level-1 gates, [llength $level_two] level-2 gates"

# Place the gates at the root
# clk_core enters below the east end of the lanes. Level 1 stands in the third
# row above the pin and level 2 in the rows above it.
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
detailed_placement

# Hold the gates at the root
# Left movable, the tree builder took the clk_div4 gate 200 um west and the
# clk_div4_free gate to the middle of the west column, towards their sinks,
# and the lanes' clk_div4_free feeds then started there.
foreach inst [concat $level_one $level_two] {
  $inst setPlacementStatus FIRM
}

# Take the lanes' clock pins off their nets
# The tree builder would hang them on a macro tree of their own. They are fed
# after the tree is built, each at the family's arrival less the lane's own
# insertion, from the output of the gate that drove them. The tree builder
# leaves the old net name at the leaves, so the net is found by its driver.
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

# Give each memory clock pin a buffer of its own
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_index"]
    set buffer_net [odb::dbNet_create $block "clknet_macro_$macro_index"]
    incr macro_index
    $buffer_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net

    # Place the buffer in front of the pin, on the side facing the logic
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$inst getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - [$macro_buffer getWidth] - 2 * $row_height}]
    } else {
      set x [expr {[$macro_box xMax] + 2 * $row_height}]
    }
    $buffer setLocation $x [expr {$pin_y - $pin_y % $row_height}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# Build the tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc constraints/duc4/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the family at the top's registers and memories
# The window is taken at SS without derates, as the clock report takes it.
set family_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] in {clk_core clk_div2 clk_div4}} {
    lappend family_pins $pin
  }
}
proc family_window {} {
  global family_pins
  set low ""
  set high ""
  set sum 0.0
  foreach pin $family_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
    set sum [expr {$sum + $arrival}]
  }
  list $low $high [expr {$sum / [llength $family_pins]}]
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]
unset_timing_derate
lassign [family_window] low high target
puts [format "cts: top family from %.1f to %.1f ps, mean %.1f ps over %d pins" $low $high $target [llength $family_pins]]

# Feed the lanes' clock pins
# Each pin gets a buffer in front of it and a repeater every 60 um back to its
# gate at the root, and a chain of delay buffers at the root. The chain's
# length and cell size are chosen by timing, so that the pin's arrival plus
# the lane's insertion comes nearest the mean of the top's family.
set feed_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set pin_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_index 0
set feed_report {}
foreach feed $lane_feeds {
  lassign $feed inst pin driver_name driver_pin
  set source [[$block findInst $driver_name] findITerm $driver_pin]
  set source [$source getNet]
  if {$source eq "NULL"} {
    error "cts: $driver_name/$driver_pin of [$inst getName]/$pin drives no net after the tree"
  }
  set iterm [$inst findITerm $pin]
  set name "clkbuf_lane_$feed_index"
  incr feed_index

  # Drive the pin from beside it
  set buffer [odb::dbInst_create $block $pin_cell $name]
  set pin_net [odb::dbNet_create $block "clknet_lane_[expr {$feed_index - 1}]"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set box [$iterm getBBox]
  $buffer setLocation [expr {[$box xMax] + 2 * $row_height}] [expr {[$box yMin] - [$box yMin] % $row_height}]
  $buffer setPlacementStatus PLACED

  # Repeat the feed every 60 um on its way from the root
  set driver_location [[[$source getFirstOutput] getInst] getLocation]
  lassign $driver_location source_x source_y
  lassign [$buffer getLocation] pin_x pin_y
  set distance [expr {double(abs($pin_x - $source_x) + abs($pin_y - $source_y)) / $dbu}]
  set repeaters [expr {int($distance / 60.0)}]
  set first_stage "$name/A"
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set x [expr {double($pin_x) / $dbu}]
    set y [expr {($source_y + ($pin_y - $source_y) * $share) / $dbu}]
    set added [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins "$name/A"] \
      -location [list $x $y] -buffer_name "${name}_repeater" -net_name "${name}_repeater"]
    if {$index == 1} {
      set first_stage "[get_full_name $added]/A"
    }
  }

  # Lengthen the chain at the root until the pin is late enough
  set pin_name "[$inst getName]/$pin"
  set want [expr {$target - $insertion($pin)}]
  estimate_parasitics -placement
  set best_error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $want)}]
  set best_chain {}
  set best_cell ""
  set chain {}
  for {set length 1} {$length <= 8} {incr length} {
    lassign $driver_location x y
    set added [insert_buffer -buffer_cell [lindex $feed_cells 0] -load_pins [get_pins $first_stage] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "${name}_delay" -net_name "${name}_delay"]
    lappend chain [get_full_name $added]
    set length_error ""
    set length_cell ""
    foreach cell $feed_cells {
      foreach member $chain {
        replace_cell $member $cell
      }
      estimate_parasitics -placement
      set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $want)}]
      if {$length_error eq "" || $error < $length_error} {
        set length_error $error
        set length_cell $cell
      }
    }
    if {$length_error < $best_error} {
      set best_error $length_error
      set best_chain $chain
      set best_cell $length_cell
    } else {
      break
    }
  }
  while {[llength $chain] > [llength $best_chain]} {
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
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  lappend feed_report [list $pin_name $arrival [expr {$arrival + $insertion($pin)}] [llength $chain] $best_cell]
  puts [format "cts: %s at %.1f ps, lane sinks at %.1f ps, %d repeaters, %d delay buffers %s" $pin_name $arrival \
    [expr {$arrival + $insertion($pin)}] $repeaters [llength $chain] $best_cell]
}
global_connect
detailed_placement

# Restore the constraints
unset_case_analysis [get_ports {scan_mode scan_en}]
read_sdc constraints/duc4/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Save the tree
write_db $out_dir/duc4.odb

# Report the arrivals
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_mode scan_en}]
unset_timing_derate
lassign [family_window] low high mean
set file [open $out_dir/arrivals.txt w]
puts $file [format "top family %.1f %.1f mean %.1f" $low $high $mean]
puts [format "cts: after repair, top family from %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
foreach entry $feed_report {
  lassign $entry pin_name
  set pin [lindex [split $pin_name /] end]
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  puts $file [format "%s %.1f lane_sinks %.1f" $pin_name $arrival [expr {$arrival + $insertion($pin)}]]
  puts [format "cts: after repair, %s at %.1f ps, lane sinks at %.1f ps" $pin_name $arrival \
    [expr {$arrival + $insertion($pin)}]]
}
close $file
unset_case_analysis [get_ports {scan_mode scan_en}]
read_sdc constraints/duc4/flow.sdc
set_propagated_clock [all_clocks]

# Report by clock and corner
set file [open $out_dir/slack.txt w]
puts $file "corner clock setup_ps hold_ps"
foreach corner {ss ff} {
  foreach clock [all_clocks] {
    set line "$corner [get_name $clock]"
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -to $clock -scenes $corner -group_path_count 1] {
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
    puts "cts: $line"
  }
}
close $file
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
