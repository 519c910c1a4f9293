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

# Break one item of each kind in memory for the negative test
# CHECK_BREAK lists any of pin, clock_pin, orient, keepout, route, lane_orient
# and lane_shift. CHECK_BREAK_PIN names the west pin that is moved east.
# Nothing is written back.
set breaks [check_setting CHECK_BREAK]
set broken_pin [check_setting CHECK_BREAK_PIN fh_valid]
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
if {"lane_orient" in $breaks || "lane_shift" in $breaks} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane" && [regexp {gen_lane\\?\[1\\?\]} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      if {"lane_orient" in $breaks} {
        $inst setOrient MX
        puts "$tag: broken: [$inst getName] turned to MX"
      }
      if {"lane_shift" in $breaks} {
        set location [$inst getLocation]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
        puts "$tag: broken: [$inst getName] moved one row south"
      }
    }
  }
}
if {"clock_pin" in $breaks} {
  set die [$block getDieArea]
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
# A lane pin lies on the edge that faces its far end, west for the deframer,
# frame timer, ramp tables, ring and scan, east for the combiner, the clock
# gates and the reset sequencer.
proc lane_side {name} {
  foreach pattern {fh_* rst_fh_sn clk_fh frame_timer* index_go ramp_* cfg_* lane_ready scan_*} {
    if {[string match $pattern $name]} {
      return west
    }
  }
  foreach pattern {hand_* window_* combiner_index* lane_gate_enable clk_div4_free clk_lane_div4 clk_lane_div2
                   rst_div4_sn rst_div2_sn} {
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
  if {[string match ring_* $name] || [string match scan_* $name] ||
      $name in {clk_core clk_ring rst_core_n rst_ring_n}} {
    return south
  }
  return ""
}

set die [$block getDieArea]
set pin_faults 0
set pin_count 0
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

# Clock root at the middle of the south edge
# In duc4 it stands below the lanes' east end instead, where the combiner
# column begins. The lane has no clock root of its own.
set lane_east ""
foreach inst $lanes {
  if {$lane_east eq "" || [[$inst getBBox] xMax] > $lane_east} {
    set lane_east [[$inst getBBox] xMax]
  }
}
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
} elseif {$level eq "duc4"} {
  set clock_limit 0.5
  set clock_boxes {}
  foreach bpin [[$block findBTerm clk_core] getBPins] {
    lappend clock_boxes {*}[$bpin getBoxes]
  }
  if {[llength $clock_boxes] != 1 || $lane_east eq ""} {
    fail_item "clk_core has [llength $clock_boxes] pin shapes and the layout [llength $lanes] lanes"
  } else {
    set box [lindex $clock_boxes 0]
    set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - $lane_east) / $dbu}]
    puts [format "%s: clk_core at x %.3f um, %.3f um from the lanes' east end, limit %.1f um" $tag \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $offset $clock_limit]
    if {abs($offset) > $clock_limit || [$box yMin] > [$die yMin]} {
      fail_item [format "clk_core is %.3f um from the lanes' east end" $offset]
    }
  }
}

# Lanes of duc4
# Four copies stand R0 from lane 0 at the north, abut north to south at one x,
# and start on the site grid and on an even row of the core, so that every
# copy meets its neighbours VSS to VSS.
if {$level eq "duc4"} {
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set lane_faults 0
  set by_number {}
  foreach inst $lanes {
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
      fail_item "lane [$inst getName] has no lane number in its name"
      incr lane_faults
      continue
    }
    dict set by_number $number $inst
  }
  if {[lsort -integer [dict keys $by_number]] ne {0 1 2 3}} {
    fail_item "lanes [lsort -integer [dict keys $by_number]] found, 0 to 3 expected"
    incr lane_faults
  }
  set above ""
  foreach number [lsort -integer [dict keys $by_number]] {
    set inst [dict get $by_number $number]
    set box [$inst getBBox]
    set x_steps [expr {double([$box xMin] - [$core xMin]) / $site_width}]
    set y_rows [expr {double([$box yMin] - [$core yMin]) / $row_height}]
    set height_rows [expr {double([$box dy]) / $row_height}]
    puts [format "%s: lane %d %s at %.3f %.3f um, %.0f rows high, row offset %.2f, %s" $tag $number \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $height_rows \
      $y_rows [$inst getPlacementStatus]]
    if {[$inst getOrient] ne "R0"} {
      fail_item "lane $number is placed [$inst getOrient], R0 expected"
      incr lane_faults
    }
    if {$x_steps != round($x_steps) || $y_rows != round($y_rows) || $height_rows != round($height_rows)} {
      fail_item "lane $number is off the site and row grid"
      incr lane_faults
    } elseif {int(round($y_rows)) % 2 != 0 || int(round($height_rows)) % 2 != 0} {
      fail_item [format "lane %d starts on row %.0f and spans %.0f rows, both must be even" $number $y_rows $height_rows]
      incr lane_faults
    }
    if {$above ne ""} {
      set above_box [$above getBBox]
      if {[$above_box yMin] != [$box yMax] || [$above_box xMin] != [$box xMin]} {
        fail_item "lane $number does not abut lane [expr {$number - 1}] to its north at the same x"
        incr lane_faults
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$row_box xMax] > [$box xMin] - $halo_dbu &&
          [$row_box yMin] < [$box yMax] + $halo_dbu && [$row_box yMax] > [$box yMin] - $halo_dbu} {
        fail_item "row [$row getName] inside lane $number or its $halo um keep-out"
        incr lane_faults
        break
      }
    }
    set above $inst
  }
  puts "$tag: [llength $lanes] lanes, $lane_faults faults"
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
