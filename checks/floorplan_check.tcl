# Floorplan, pin, scan and routing-layer targets
source checks/layout_common.tcl
set tag floorplan_check

set block [load_layout $tag [check_setting CHECK_DB]]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set floorplan_script [check_setting CHECK_FLOORPLAN_SCRIPT flow/floorplan.tcl]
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
set channel [flow_setting $floorplan_script channel]
set utilization_setting [flow_setting $floorplan_script utilization]

# Break one item of each kind in memory for the negative test
# CHECK_BREAK lists any of pin, clock_pin, orient, keepout and route. Nothing is
# written back.
set breaks [check_setting CHECK_BREAK]
if {"pin" in $breaks} {
  set die [$block getDieArea]
  foreach bpin [[$block findBTerm fh_valid] getBPins] {
    foreach box [$bpin getBoxes] {
      $bpin setPlacementStatus PLACED
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - 84}] [expr {[$die yMax] / 2}] [$die xMax] \
        [expr {[$die yMax] / 2 + 24}]
    }
  }
  puts "$tag: broken: fh_valid moved to the east edge"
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
    if {[[$inst getMaster] isBlock]} {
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
puts [format "%s: utilization setting %.0f%%, target 64%% to 68%%" $tag [expr {100.0 * $utilization_setting}]]
if {$utilization_setting < 0.64 || $utilization_setting > 0.68} {
  fail_item "utilization setting $utilization_setting outside 0.64 to 0.68"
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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
  foreach other $macros {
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
proc expected_side {name} {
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

# Scan chains from scan_in[i] to scan_out[i]
# Each step goes from a net to the next scan input or to the port, through up
# to twelve levels of the buffers and inverters that repair and the chain ends
# put in. Functional loads on the flop outputs are passed over.
proc next_on_chain {net port_net} {
  set frontier [list $net]
  for {set level 0} {$level < 12} {incr level} {
    set flops {}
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
    if {[llength $flops] > 1} {
      return [list fork ""]
    }
    set frontier $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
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
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    lassign [next_on_chain $net [$output getNet]] kind net
    if {$kind eq "port"} {
      set reached 1
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr length
  }
  incr chained $length
  if {!$reached} {
    incr chain_faults
    fail_item "chain $chain breaks after $length flops"
  } else {
    puts "$tag: chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
puts "$tag: $chained of $scan_flops scan flops on the 16 chains"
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
