# Floorplan, pin, scan and routing-layer targets
source checks/layout_common.tcl
set tag floorplan_check

# Pick the level
# CHECK_LEVEL is duc, lane or duc4. The lane has four chains and pins on its
# west and east edges only, and duc4 holds four lanes as blocks.
set level [check_setting CHECK_LEVEL duc]
array set level_script {duc flow/floorplan.tcl lane flow/lane/floorplan.tcl duc4 flow/duc4/floorplan.tcl}
array set level_chains {duc 16 lane 4 duc4 16}
array set level_utilization {duc {0.64 0.68} lane {0.70 0.74} duc4 {0.64 0.68}}
if {![info exists level_script($level)]} {
  puts "$tag: FAIL unknown level $level"
  exit 1
}

# Read duc4's Liberty ahead of its layout
# The clock of each top register is taken from the layout constraints as the
# timer traces them, so the timer needs every cell's Liberty, the lane's
# model included.
if {$level eq "duc4"} {
  set lane_liberty [check_setting CHECK_LANE_LIBERTY]
  foreach file [concat $liberty_files [list $lane_liberty]] {
    if {$file eq "" || ![file readable $file]} {
      check_fail $tag "cannot read the Liberty file '$file'"
    }
    read_liberty $file
  }
}

set block [load_layout $tag [check_setting CHECK_DB]]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set floorplan_script [check_setting CHECK_FLOORPLAN_SCRIPT $level_script($level)]
set chain_count $level_chains($level)
set failures 0

proc fail_item {message} {
  global tag failures
  puts "$tag: FAIL $message"
  incr failures
}

# Read one numeric setting of the flow script
proc flow_setting {script name} {
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*set $name\\s+(\[0-9.\]+)" $text -> value]} {
    error "no 'set $name' in $script"
  }
  return $value
}

if {![file readable $floorplan_script]} {
  check_fail $tag "cannot read the flow script $floorplan_script"
}
set halo [flow_setting $floorplan_script halo]
set channel [check_setting CHECK_CHANNEL_UM]
if {$channel eq ""} {
  set channel [flow_setting $floorplan_script channel]
}
set utilization_setting [flow_setting $floorplan_script utilization]
lassign $level_utilization($level) setting_low setting_high

# Find duc4's lanes by their number
proc numbered_lanes {} {
  set numbered {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "lane" && [regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
      dict set numbered $number $inst
    }
  }
  return $numbered
}

# Break one item of each kind in memory for the negative test
# CHECK_BREAK lists any of pin, pin_layer, clock_pin, orient, keepout, route,
# lane_orient, lane_abut, gap_blockage, west_register and port_buffer.
# CHECK_BREAK_PIN names the west pin that is moved east or onto M5, or whose
# buffer is moved 60 um into the core. Nothing is written back.
set breaks [check_setting CHECK_BREAK]
set broken_pin [check_setting CHECK_BREAK_PIN fh_valid]
if {"port_buffer" in $breaks} {
  set iterms [[[$block findBTerm $broken_pin] getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 60 * $dbu}] $y
  puts "$tag: broken: the buffer of $broken_pin moved 60 um east"
}
if {"pin" in $breaks} {
  set die [$block getDieArea]
  foreach bpin [[$block findBTerm $broken_pin] getBPins] {
    foreach box [$bpin getBoxes] {
      $bpin setPlacementStatus PLACED
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - 84}] [expr {[$die yMax] / 2}] [$die xMax] \
        [expr {[$die yMax] / 2 + 24}]
    }
  }
  puts "$tag: broken: $broken_pin moved to the east edge"
}
if {"pin_layer" in $breaks} {
  foreach bpin [[$block findBTerm $broken_pin] getBPins] {
    foreach box [$bpin getBoxes] {
      $bpin setPlacementStatus PLACED
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin [$tech findLayer M5] {*}$corners
    }
  }
  puts "$tag: broken: $broken_pin moved to M5"
}
if {"lane_orient" in $breaks || "lane_abut" in $breaks} {
  set lane_copies [numbered_lanes]
  set inst [dict get $lane_copies 1]
  $inst setPlacementStatus PLACED
  if {"lane_orient" in $breaks} {
    $inst setOrient MX
    puts "$tag: broken: [$inst getName] turned to MX"
  }
  if {"lane_abut" in $breaks} {
    set north_box [[dict get $lane_copies 0] getBBox]
    $inst setLocation [$north_box xMin] [expr {[$north_box yMin] - [[$inst getMaster] getHeight]}]
    puts "$tag: broken: [$inst getName] moved to abut lane 0"
  }
}
if {"gap_blockage" in $breaks} {
  set lane_copies [numbered_lanes]
  set gap_bottom [[[dict get $lane_copies 2] getBBox] yMax]
  set gap_top [[[dict get $lane_copies 1] getBBox] yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $gap_top && [$box yMax] > $gap_bottom} {
      odb::dbBlockage_destroy $blockage
      puts "$tag: broken: the placement blockage between lanes 1 and 2 removed"
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] < $gap_top && [$box yMax] > $gap_bottom} {
      puts "$tag: broken: the [[$box getTechLayer] getName] obstruction between lanes 1 and 2 removed"
      odb::dbObstruction_destroy $obstruction
    }
  }
}
if {"clock_pin" in $breaks} {
  set die [$block getDieArea]
  if {$level eq "duc"} {
    foreach bpin [[$block findBTerm clk_core] getBPins] {
      foreach box [$bpin getBoxes] {
        $bpin setPlacementStatus PLACED
        set layer [$box getTechLayer]
        set shift [expr {[$die xMax] / 4 - ([$box xMin] + [$box xMax]) / 2}]
        set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
      }
    }
    puts "$tag: broken: clk_core moved to a quarter of the die width"
  } else {
    # Move the clock 2 um north along its edge
    set clock_name [expr {$level eq "lane" ? "clk_lane_div2" : "clk_core"}]
    set shift [expr {2 * $dbu}]
    foreach bpin [[$block findBTerm $clock_name] getBPins] {
      foreach box [$bpin getBoxes] {
        $bpin setPlacementStatus PLACED
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
      }
    }
    puts "$tag: broken: $clock_name moved 2 um north"
  }
}
if {"orient" in $breaks || "keepout" in $breaks} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "lane"} {
      $inst setPlacementStatus PLACED
      if {"orient" in $breaks} {
        $inst setOrient R180
        puts "$tag: broken: [$inst getName] turned to R180"
      }
      if {"keepout" in $breaks} {
        odb::dbRow_create $block broken_row [[lindex [$block getRows] 0] getSite] \
          [[$inst getBBox] xMin] [[$inst getBBox] yMax] R0 HORIZONTAL 4 54
        puts "$tag: broken: a row added against [$inst getName]"
      }
      break
    }
  }
}

# Utilization setting and measure
puts [format "%s: utilization setting %.0f%%, target %.0f%% to %.0f%%" $tag [expr {100.0 * $utilization_setting}] \
  [expr {100.0 * $setting_low}] [expr {100.0 * $setting_high}]]
if {$utilization_setting < $setting_low || $utilization_setting > $setting_high} {
  fail_item "utilization setting $utilization_setting outside $setting_low to $setting_high"
}
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_physical_only $master]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "%s: cells and macros fill %.1f%% of the core" $tag [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]

# Macro keep-outs, orientation and pin faces
# The lanes of duc4 are judged on their own further down.
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    lappend lanes $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail_item "no macros in the layout"
}
set halo_dbu [expr {round($halo * $dbu)}]
set channel_dbu [expr {round($channel * $dbu)}]
set keepout_faults 0
set orient_faults 0
set face_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

  # No row may come within the halo
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 + $halo_dbu && [$row_box xMax] > $x0 - $halo_dbu &&
        [$row_box yMin] < $y1 + $halo_dbu && [$row_box yMax] > $y0 - $halo_dbu} {
      if {[incr keepout_faults] <= 5} {
        fail_item "row [$row getName] inside the $halo um keep-out of $name"
      }
    }
  }

  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    incr orient_faults
    fail_item "$name is placed $orient, R0 or MY expected"
  }

  # The pins face the edge nearest their centre, and a channel must lie in front
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set distances [list west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] \
    south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]]
  set face [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $face {
    west {set front [list [expr {$x0 - $channel_dbu}] $y0 $x0 $y1]}
    east {set front [list $x1 $y0 [expr {$x1 + $channel_dbu}] $y1]}
    south {set front [list $x0 [expr {$y0 - $channel_dbu}] $x1 $y0]}
    north {set front [list $x0 $y1 $x1 [expr {$y1 + $channel_dbu}]]}
  }
  lassign $front f0 g0 f1 g1
  set blocked ""
  if {$f0 < [$core xMin] || $f1 > [$core xMax] || $g0 < [$core yMin] || $g1 > [$core yMax]} {
    set blocked "the core edge"
  }
  foreach other [concat $macros $lanes] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $f1 && [$other_box xMax] > $f0 && [$other_box yMin] < $g1 && [$other_box yMax] > $g0} {
      set blocked [$other getName]
    }
  }
  if {$blocked ne ""} {
    incr face_faults
    fail_item "$name ($orient) faces $face into $blocked, less than $channel um away"
  }
}
puts "$tag: [llength $macros] macros: $keepout_faults rows in keep-outs, $orient_faults orientations off, $face_faults pin faces blocked"

# Pin sides
# The lane's west edge holds only the clk_fh side, the fronthaul pins with
# their clock, reset and scan chain 3. Every other lane pin faces the top's
# east column, where the core-family registers and the clock root stand.
proc lane_side {name} {
  foreach pattern {fh_* rst_fh_sn clk_fh {scan_in\[3\]} {scan_out\[3\]}} {
    if {[string match $pattern $name]} {
      return west
    }
  }
  foreach pattern {frame_timer* index_go lane_ready ramp_* cfg_* hand_* window_* combiner_index* lane_gate_enable
                   rst_div4_sn rst_div2_sn scan_mode scan_en {scan_in\[[0-2]\]} {scan_out\[[0-2]\]}
                   clk_div4_free clk_lane_div4 clk_lane_div2} {
    if {[string match $pattern $name]} {
      return east
    }
  }
  return ""
}

proc expected_side {name} {
  if {$::level eq "lane"} {
    return [lane_side $name]
  }
  if {[string match fh_* $name] || $name in {clk_fh rst_fh_n}} {
    return west
  }
  if {[string match jesd_* $name] || $name in {clk_jesd rst_jesd_n}} {
    return east
  }
  if {$::level eq "duc4" && $name in {clk_core rst_core_n}} {
    return east
  }
  if {[string match ring_* $name] || [string match scan_* $name] ||
      $name in {clk_core clk_ring rst_core_n rst_ring_n}} {
    return south
  }
  return ""
}

set die [$block getDieArea]
set pin_faults 0
set pin_count 0
set layer_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [expected_side $name]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }

      # Hold the lane's pins to the layers on which the top meets them
      if {$level eq "lane" && [[$box getTechLayer] getName] ni {M4 M6}} {
        if {[incr layer_faults] <= 5} {
          fail_item "pin $name on [[$box getTechLayer] getName], M4 or M6 expected"
        }
      }
    }
  }
  incr pin_count
  if {$wanted eq "" || [llength $sides] == 0 || [lsort -unique $sides] ne $wanted} {
    if {[incr pin_faults] <= 10} {
      fail_item "pin $name on [expr {[llength $sides] ? [lsort -unique $sides] : "no edge"}], [expr {$wanted eq "" ? "no side declared" : $wanted}] expected"
    }
  }
}
puts "$tag: $pin_count pins, $pin_faults on the wrong side"
if {$level eq "lane"} {
  puts "$tag: $layer_faults pin shapes off M4 and M6"
}

# Port buffers beside their pins
# A timing model lumps the wire from a pin to its first cell into the pin,
# so each signal port's net must reach one cell, within CHECK_PORT_BUFFER_UM
# (30 um) of the pin's middle. The lane's clock ports are held to the same
# rule once their trees stand, because the top reads their edges through the
# model. The clock ports of duc and duc4 start their own trees.
set buffer_limit [check_setting CHECK_PORT_BUFFER_UM 30.0]
set buffer_faults 0
set buffer_count 0
set buffer_farthest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    puts "$tag: port $name reaches no cell"
    continue
  }
  if {[string match clk_* $name]} {
    if {$level ne "lane"} {
      continue
    }
    if {[llength $iterms] > 1} {
      puts "$tag: $name reaches [llength $iterms] cells, no tree yet, not judged"
      continue
    }
  }
  if {[llength $iterms] != 1} {
    if {[incr buffer_faults] <= 10} {
      fail_item "port $name reaches [llength $iterms] cells, one buffer expected"
    }
    continue
  }
  set box [$bterm getBBox]
  set cell [[[lindex $iterms 0] getInst] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) - ([$cell xMin] + [$cell xMax])) \
    + abs(([$box yMin] + [$box yMax]) - ([$cell yMin] + [$cell yMax]))) / 2.0 / $dbu}]
  incr buffer_count
  set buffer_farthest [expr {max($buffer_farthest, $distance)}]
  if {$distance > $buffer_limit} {
    if {[incr buffer_faults] <= 10} {
      fail_item [format "the buffer of port %s stands %.1f um from its pin, limit %.1f um" $name $distance $buffer_limit]
    }
  }
}
puts [format "%s: %d port buffers, the farthest %.1f um from its pin, %d faults" $tag $buffer_count \
  $buffer_farthest $buffer_faults]

# Clock root at the middle of the south edge
# duc4's clk_core enters at the east edge halfway down the lane stack, and
# the lane's three core-family clocks at the middle of its east edge.
set lane_copies [numbered_lanes]
if {$level eq "duc"} {
  set clock_limit 0.5
  set clock_boxes {}
  foreach bpin [[$block findBTerm clk_core] getBPins] {
    lappend clock_boxes {*}[$bpin getBoxes]
  }
  if {[llength $clock_boxes] != 1} {
    fail_item "clk_core has [llength $clock_boxes] pin shapes, one expected"
  } else {
    set box [lindex $clock_boxes 0]
    set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
    puts [format "%s: clk_core at x %.3f um, %.3f um from the middle of the south edge, limit %.1f um" $tag \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $offset $clock_limit]
    if {abs($offset) > $clock_limit || [$box yMin] > [$die yMin]} {
      fail_item [format "clk_core is %.3f um from the middle of the south edge" $offset]
    }
  }
} else {
  set clock_limit 1.0
  if {$level eq "lane"} {
    set clock_names {clk_div4_free clk_lane_div4 clk_lane_div2}
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set middle_name "the middle of the east edge"
  } elseif {[dict exists $lane_copies 1] && [dict exists $lane_copies 2]} {
    set clock_names {clk_core}
    set middle [expr {([[[dict get $lane_copies 1] getBBox] yMin] + [[[dict get $lane_copies 2] getBBox] yMax]) / 2.0}]
    set middle_name "the middle of the lane stack"
  } else {
    set clock_names {}
    fail_item "no lanes 1 and 2 to find the middle of the lane stack"
  }
  foreach name $clock_names {
    if {[$block findBTerm $name] eq "NULL"} {
      fail_item "no port $name"
      continue
    }
    set clock_boxes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      lappend clock_boxes {*}[$bpin getBoxes]
    }
    if {[llength $clock_boxes] != 1} {
      fail_item "$name has [llength $clock_boxes] pin shapes, one expected"
      continue
    }
    set box [lindex $clock_boxes 0]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2.0 - $middle) / $dbu}]
    puts [format "%s: %s on %s at y %.3f um, %.3f um from %s at %.3f um, limit %.1f um" $tag $name \
      [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $offset $middle_name \
      [expr {$middle / $dbu}] $clock_limit]
    if {abs($offset) > $clock_limit || [$box xMax] < [$die xMax]} {
      fail_item [format "%s is %.3f um from %s" $name $offset $middle_name]
    }
  }
}

# Lanes of duc4
# Four copies stand R0 at one x on the site grid, from lane 0 at the north.
# A 54 um lane puts its M6 pins off the top's M6 tracks when the copies
# abut, so they stand at the least pitch at or above the lane's height that
# is a whole number of both pin layers' track steps. The gaps between them
# are too thin for rows or wires and must be closed by a placement blockage
# and by obstructions on M1 to M7 across the lane's width.
if {$level eq "duc4"} {
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set lane_faults 0
  set pin_layers {M4 M6}
  set track_grid {}
  set common_step 1
  foreach layer_name $pin_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set patterns [expr {$grid eq "NULL" ? 0 : ($horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX])}]
    if {$patterns != 1} {
      check_fail $tag "$layer_name has $patterns track patterns across its direction, one expected"
    }
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    dict set track_grid $layer_name [list $horizontal $origin $count $step]

    # Take the least common multiple of the steps
    set a $common_step
    set b $step
    while {$b != 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set common_step [expr {$common_step * $step / $a}]
  }
  if {[lsort -integer [dict keys $lane_copies]] ne {0 1 2 3}} {
    fail_item "lanes [lsort -integer [dict keys $lane_copies]] found, 0 to 3 expected"
    incr lane_faults
  }
  if {[dict size $lane_copies] > 0} {
    set lane_height [[[lindex [dict values $lane_copies] 0] getMaster] getHeight]
    set pitch [expr {int(ceil(double($lane_height) / $common_step)) * $common_step}]
    puts [format "%s: lane %.3f um tall, tracks of %s repeat every %.3f um, pitch %.3f um required" $tag \
      [expr {double($lane_height) / $dbu}] [join $pin_layers " and "] [expr {double($common_step) / $dbu}] \
      [expr {double($pitch) / $dbu}]]
  }

  set above ""
  set lane_x ""
  set stack {}
  set track_pins 0
  set track_faults 0
  foreach number [lsort -integer [dict keys $lane_copies]] {
    set inst [dict get $lane_copies $number]
    set box [$inst getBBox]
    puts [format "%s: lane %d %s at %.3f %.3f um, %s" $tag $number [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getPlacementStatus]]
    if {[$inst getOrient] ne "R0"} {
      fail_item "lane $number is placed [$inst getOrient], R0 expected"
      incr lane_faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      fail_item "lane $number is off the site grid"
      incr lane_faults
    }
    if {$lane_x eq ""} {
      set lane_x [$box xMin]
    } elseif {[$box xMin] != $lane_x} {
      fail_item [format "lane %d stands at x %.3f um, lane 0 at %.3f um" $number \
        [expr {[$box xMin] / double($dbu)}] [expr {$lane_x / double($dbu)}]]
      incr lane_faults
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail_item "lane $number reaches out of the core"
      incr lane_faults
    }

    # Pitch to the lane above, and what closes the gap between them
    if {$above ne ""} {
      set above_box [$above getBBox]
      set step [expr {[$above_box yMin] - [$box yMin]}]
      puts [format "%s: lanes %d and %d at a pitch of %.3f um" $tag [expr {$number - 1}] $number \
        [expr {double($step) / $dbu}]]
      if {abs($step - $pitch) > 1} {
        fail_item [format "lanes %d and %d stand at a pitch of %.3f um, %.3f um required" [expr {$number - 1}] \
          $number [expr {double($step) / $dbu}] [expr {double($pitch) / $dbu}]]
        incr lane_faults
      }
      if {[$box yMax] > [$above_box yMin]} {
        fail_item "lane $number overlaps lane [expr {$number - 1}]"
        incr lane_faults
      } elseif {[$box yMax] < [$above_box yMin]} {
        set gap [list [$box xMin] [$box yMax] [$box xMax] [$above_box yMin]]
        set covers {}
        foreach blockage [$block getBlockages] {
          if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
            lappend covers [$blockage getBBox] placement
          }
        }
        foreach obstruction [$block getObstructions] {
          set obstruction_box [$obstruction getBBox]
          lappend covers $obstruction_box [[$obstruction_box getTechLayer] getName]
        }
        set covered {}
        foreach {cover kind} $covers {
          if {[$cover xMin] <= [lindex $gap 0] && [$cover yMin] <= [lindex $gap 1] &&
              [$cover xMax] >= [lindex $gap 2] && [$cover yMax] >= [lindex $gap 3]} {
            lappend covered $kind
          }
        }
        foreach kind {placement M1 M2 M3 M4 M5 M6 M7} {
          if {$kind ni $covered} {
            fail_item [format "the %.3f um gap between lanes %d and %d has no %s across the lane" \
              [expr {double([lindex $gap 3] - [lindex $gap 1]) / $dbu}] [expr {$number - 1}] $number \
              [expr {$kind eq "placement" ? "placement blockage" : "$kind obstruction"}]]
            incr lane_faults
          }
        }
      }
    }
    lappend stack [$box xMin] [$box yMin] [$box xMax] [$box yMax]

    # Every M4 and M6 pin of the master on the top's tracks
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || ![dict exists $track_grid [$layer getName]]} {
            continue
          }
          lassign [dict get $track_grid [$layer getName]] horizontal origin count step
          set rect [$shape getBox]
          $transform apply $rect
          set center [expr {$horizontal ? ([$rect yMin] + [$rect yMax]) / 2.0 : ([$rect xMin] + [$rect xMax]) / 2.0}]
          incr track_pins
          if {$center != round($center) || (int($center) - $origin) % $step != 0 || $center < $origin ||
              $center > $origin + ($count - 1) * $step} {
            if {[incr track_faults] <= 5} {
              fail_item [format "lane %d pin %s on %s at %.4f um is off the top's tracks" $number [$mterm getName] \
                [$layer getName] [expr {$center / $dbu}]]
            }
          }
        }
      }
    }
    set above $inst
  }
  puts "$tag: $track_pins lane pin shapes on [join $pin_layers " and "], $track_faults off the top's tracks"
  incr lane_faults $track_faults

  # No row in the lane stack or within the halo around it
  if {[llength $stack] > 0} {
    set stack_x0 [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $stack {set x0}]]
    set stack_y0 [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $stack {set y0}]]
    set stack_x1 [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $stack {set x1}]]
    set stack_y1 [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $stack {set y1}]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $stack_x1 + $halo_dbu && [$row_box xMax] > $stack_x0 - $halo_dbu &&
          [$row_box yMin] < $stack_y1 + $halo_dbu && [$row_box yMax] > $stack_y0 - $halo_dbu} {
        if {[incr lane_faults] <= 5} {
          fail_item "row [$row getName] inside the lane stack or its $halo um keep-out"
        }
      }
    }
  }
  puts "$tag: [dict size $lane_copies] lanes, $lane_faults faults"
}

# Columns of duc4's core-family registers
# Every edge-triggered register of the top whose clock, as the layout
# constraints define it, is clk_core, clk_div2 or clk_div4 must stand in the
# east column, east of the lanes. The clocks are traced by the timer from the
# constraints rather than by walking the clock nets.
if {$level eq "duc4" && [llength $stack] > 0} {
  set sdc [check_setting CHECK_SDC constraints/duc4/flow.sdc]
  if {![file readable $sdc]} {
    check_fail $tag "cannot read the SDC '$sdc'"
  }
  read_sdc $sdc
  puts "$tag: constraints $sdc"
  set core_family {clk_core clk_div2 clk_div4}
  set register_clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -cells -edge_triggered -clock $clock] {
      dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
  }
  foreach name $core_family {
    if {[llength [get_clocks -quiet $name]] != 1} {
      fail_item "the constraints define no clock $name"
    }
  }

  set family_registers {}
  set unclocked 0
  foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check_fail $tag "register $name is not in the layout"
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $register_clocks $name]} {
      incr unclocked
      if {$unclocked <= 5} {
        fail_item "register $name has no clock in the constraints"
      }
      continue
    }
    foreach clock [dict get $register_clocks $name] {
      if {$clock in $core_family} {
        lappend family_registers $inst
        break
      }
    }
  }

  if {"west_register" in $breaks && [llength $family_registers] > 0} {
    set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $family_registers] 0]
    $inst setLocation [$core xMin] [expr {($stack_y0 + $stack_y1) / 2}]
    puts "$tag: broken: [$inst getName] moved into the west column"
  }

  set columns {east 0 west 0 south 0 lanes 0 unplaced 0}
  set column_faults 0
  foreach inst $family_registers {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      set column unplaced
    } elseif {[$box xMin] >= $stack_x1} {
      set column east
    } elseif {[$box xMax] <= $stack_x0} {
      set column west
    } elseif {[$box yMax] <= $stack_y0} {
      set column south
    } else {
      set column lanes
    }
    dict incr columns $column
    if {$column ne "east" && [incr column_faults] <= 5} {
      fail_item [format "core-family register %s at %.3f %.3f um %s" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [dict get {west "stands in the west column" south "stands in the south strip" lanes "stands in the lane stack"
          unplaced "is not placed"} $column]]
    }
  }
  puts [format "%s: %d core-family registers: %d in the east column, %d in the west column, %d in the south strip, %d in the lane stack, %d unplaced" \
    $tag [llength $family_registers] [dict get $columns east] [dict get $columns west] [dict get $columns south] \
    [dict get $columns lanes] [dict get $columns unplaced]]
  if {[llength $family_registers] == 0} {
    fail_item "no core-family registers found in the top"
  }
}

# Scan chains from scan_in[i] to scan_out[i]
# Each step goes from a net to the next scan input or to the port, through up
# to CHECK_BUFFER_LEVELS (12) levels of the buffers and inverters that repair
# and the chain ends put in. Functional loads on the flop outputs are passed over. A lane of duc4
# is one step, from its scan_in[k] to its scan_out[k].
proc next_on_chain {net port_net} {
  set frontier [list $net]
  for {set level 0} {$level < $::buffer_levels} {incr level} {
    set flops {}
    set blocks {}
    set next {}
    foreach current $frontier {
      if {$current eq $port_net} {
        return [list port $current]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {$cell eq "lane" && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> segment]} {
          lappend blocks [list $inst $segment]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0]
      foreach output {QN Q} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          return [list flop [$out getNet]]
        }
      }
      return {}
    }
    if {[llength $flops] > 1 || [llength $flops] + [llength $blocks] > 1} {
      return [list fork ""]
    }
    if {[llength $blocks] == 1} {
      lassign [lindex $blocks 0] inst segment
      set out [$inst findITerm "scan_out\[$segment\]"]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return [list block [$out getNet] [list [$inst getName] $segment]]
      }
      return {}
    }
    set frontier $next
  }
  return {}
}

set buffer_levels [check_setting CHECK_BUFFER_LEVELS 12]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail_item "chain $chain has no scan_in or scan_out port"
    incr chain_faults
    continue
  }
  set net [$input getNet]
  set length 0
  set reached 0
  set visited {}
  set passed {}
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    lassign [next_on_chain $net [$output getNet]] kind net segment
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind eq "block"} {
      lassign $segment name lane_chain
      regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane_number
      lappend passed "$lane_number.$lane_chain"
      continue
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
  }
  incr chained $length
  set through [expr {[llength $passed] ? ", through lane chains $passed" : ""}]
  if {!$reached} {
    incr chain_faults
    fail_item "chain $chain breaks after $length flops$through"
  } else {
    puts "$tag: chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]$through"
  }

  # Chain 3l+k of duc4 runs through lane l's chain k, chain 13 through every
  # lane's clk_fh chain from lane 0, and the rest through no lane.
  if {$level eq "duc4"} {
    if {$chain < 12} {
      set planned [list "[expr {$chain / 3}].[expr {$chain % 3}]"]
    } elseif {$chain == 13} {
      set planned {0.3 1.3 2.3 3.3}
    } else {
      set planned {}
    }
    if {$passed ne $planned} {
      incr chain_faults
      fail_item "chain $chain runs through lane chains {$passed}, {$planned} planned"
    }
  }
}
puts "$tag: $chained of $scan_flops scan flops on the $chain_count chains"
if {$chained != $scan_flops} {
  fail_item "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Routing layers
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
set max_name "unset"
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == $max_level && [$layer getType] eq "ROUTING"} {
    set max_name [$layer getName]
  }
}
puts "$tag: max routing layer setting $max_name, $top_layer expected"
if {$max_level != $top_level} {
  fail_item "max routing layer is $max_name"
}

if {"route" in $breaks} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [$tech findLayer M8] ROUTED
      $encoder addPoint 10000 10000
      $encoder addPoint 10000 20000
      $encoder end
      puts "$tag: broken: [$net getName] given a wire on M8"
      break
    }
  }
}

set routed 0
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set high ""
  while {[$paths getNextPath $path]} {
    set layer [$path cget -layer]
    if {[$layer getRoutingLevel] > $top_level} {
      set high [$layer getName]
    }
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set high [$layer getName]
      }
    }
  }
  if {$high ne ""} {
    if {[incr high_wires] <= 5} {
      fail_item "net [$net getName] is routed on $high"
    }
  }
}
puts "$tag: $routed routed signal nets, $high_wires with wires above $top_layer"

if {$failures > 0} {
  puts "$tag: FAIL $failures items"
  exit 1
}
puts "$tag: PASS"
