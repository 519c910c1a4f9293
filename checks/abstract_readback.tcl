# Abstract read back against the layout
source checks/layout_common.tcl
set tag abstract_readback

set lef_file [check_setting READBACK_LEF]
set supply_layers [check_setting READBACK_SUPPLY_LAYERS "M8 M9"]
set block [load_layout $tag [check_setting CHECK_DB]]
set db [ord::get_db]
set design [$block getName]
set failures 0

proc fail {message} {
  puts "$::tag: FAIL $message"
  incr ::failures
}

proc box_text {box} {
  set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [format "%s (%.3f %.3f) (%.3f %.3f)" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

# Read the abstract into the layout's database
# The abstract's macro takes the block's name, so it is found among the
# libraries that the LEF adds.
if {$lef_file eq "" || ![file readable $lef_file]} {
  check_fail $tag "cannot read the abstract '$lef_file'"
}
set libraries [$db getLibs]
if {[catch {read_lef $lef_file} message]} {
  check_fail $tag "cannot read $lef_file: $message"
}
set master ""
foreach library [$db getLibs] {
  if {$library in $libraries} {
    continue
  }
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq $design} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  check_fail $tag "$lef_file has no macro $design"
}
puts "$tag: abstract $lef_file, macro $design"

# Compare the outline
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  fail "the macro is of class [$master getType], not BLOCK"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "outline [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy], in database units"
}
set scale [[$db getTech] getDbUnitsPerMicron]
puts [format "%s: outline %.3f x %.3f um, die %.3f x %.3f um" $tag [expr {[$master getWidth] / double($scale)}] \
  [expr {[$master getHeight] / double($scale)}] [expr {[$die dx] / double($scale)}] [expr {[$die dy] / double($scale)}]]

# Compare the signal pins
# Each pin must have the block's direction and exactly its shapes, and each
# shape must touch the outline so that the top can reach it.
proc shapes_of {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [box_text $box]
  }
  return [lsort $shapes]
}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract and [$bterm getSigType] [$bterm getIoType] in the layout"
  }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_boxes {*}[$bpin getBoxes]
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_boxes {*}[$mpin getGeometry]
  }
  set layout_shapes [shapes_of $layout_boxes]
  set abstract_shapes [shapes_of $abstract_boxes]
  if {$layout_shapes ne $abstract_shapes} {
    fail "pin $name is [join $abstract_shapes {, }] in the abstract and [join $layout_shapes {, }] in the layout"
  }
  foreach box $abstract_boxes {
    dict incr pin_layers [[$box getTechLayer] getName]
    if {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
      fail "pin $name at [box_text $box] does not reach the outline"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "the abstract has a pin [$mterm getName] that the layout lacks"
  }
}
puts "$tag: $signal_pins signal pins, on [join [lmap {layer count} $pin_layers {string cat "$layer $count"}] {, }]"

# Compare the supply pins with the straps on the supply layers
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set layout_net [$block findNet $net]
  if {$mterm eq "NULL" || $layout_net eq "NULL"} {
    fail "supply $net is missing from the abstract or the layout"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fail "supply pin $net is [$mterm getSigType], not $type"
  }
  set layout_boxes {}
  foreach swire [$layout_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        lappend layout_boxes $box
      }
    }
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ni $supply_layers} {
        fail "supply pin $net has a shape on [[$box getTechLayer] getName]"
      }
      lappend abstract_boxes $box
    }
  }
  set layout_shapes [shapes_of $layout_boxes]
  set abstract_shapes [shapes_of $abstract_boxes]
  if {$layout_shapes ne $abstract_shapes} {
    set missing 0
    foreach shape $layout_shapes {
      incr missing [expr {$shape ni $abstract_shapes}]
    }
    set extra 0
    foreach shape $abstract_shapes {
      incr extra [expr {$shape ni $layout_shapes}]
    }
    fail "supply pin $net lacks $missing straps of the layout and has $extra shapes that the layout lacks"
  }
  set counts {}
  foreach box $abstract_boxes {
    dict incr counts [[$box getTechLayer] getName]
  }
  puts "$tag: $net pin on [join [lmap {layer count} $counts {string cat "$count straps on $layer"}] {, }]"
}

# Collect the layers that the layout occupies
# Signal wires, the shapes of every placed master and the supply straps off
# the supply layers must all lie under a blockage of the abstract. On the
# supply layers only the supply pins may stand.
set occupied {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
        dict set occupied [[$decoder getLayer] getName] "wires of [$net getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} {
          dict set occupied $layer "straps of [$net getName]"
        } elseif {[$net getName] ni {VDD VSS}} {
          fail "[$net getName] has a special wire on $layer, where only the supply pins may stand"
        }
      }
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name cell} $masters {
  set boxes [$cell getObstructions]
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set layer [$layer getName]
    if {$layer in $supply_layers} {
      fail "cell $name has shapes on $layer, where only the supply pins may stand"
    } elseif {![dict exists $occupied $layer]} {
      dict set occupied $layer "cell $name"
    }
  }
}

# Check the blockages
# Each occupied layer must be blocked over the whole outline, and the supply
# layers must stay open, so that the chip grid reaches the supply pins.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set layer [$layer getName]
  if {$layer in $supply_layers} {
    fail "the abstract blocks $layer, which holds the supply pins"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked $layer
  }
}
foreach layer [lsort [dict keys $occupied]] {
  if {$layer ni $blocked} {
    fail "$layer holds [dict get $occupied $layer] but is not blocked over the whole outline"
  }
}
puts "$tag: layers in use [join [lsort [dict keys $occupied]] { }], blocked over the outline [join $blocked { }]"

if {$failures > 0} {
  puts "$tag: FAIL $failures differences between $lef_file and the layout"
  exit 1
}
puts "$tag: PASS"
