# Layout procedures of every level

# Share of the rows that the standard cells fill
proc cell_fill {} {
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
  expr {$cell_area / $row_area}
}

# Clock gates by level below a clock port
# Level 1 takes the port's net, level 2 takes a level-1 output.
proc clock_gate_levels {port} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $port] getNet]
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
  list $level_one $level_two
}

# Give each memory clock pin a buffer of its own
# The tree builder puts bare macro pins on a tree of their own, far from their
# registers. Behind a buffer on the registers' net, a memory is balanced into
# its domain like a register. Blocks whose master is in skip keep their pins.
proc buffer_macro_clocks {{skip {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set macro_index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $skip} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$macro_index"]
      set buffer_net [odb::dbNet_create $block "clknet_macro_$macro_index"]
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
      puts "cts: [$inst getName]/[[$iterm getMTerm] getName] behind clkbuf_macro_$macro_index on [$net getName]"
      incr macro_index
    }
  }
}

# Place a cell in the row position next to a block pin
# The legalizer then takes it to the nearest free site.
proc place_beside_pin {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set width [[$inst getMaster] getWidth]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$site getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$site getHeight], $y))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold the port buffers beside their pins
# A timing model lumps the wire from a pin to its first cell into the pin, so
# a port buffer that placement pulls towards its loads makes the model read
# the port faster than the block (4.8 ps on a 109 um wire). Each signal port
# whose net reaches one cell, as buffering the ports leaves it, gets that
# cell next to its pin, and the wire to the loads goes behind the buffer.
# Clock ports keep their trees.
proc port_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clk_* [$bterm getName]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      continue
    }
    lappend buffers [list [[lindex $iterms 0] getInst] $bterm]
  }
  return $buffers
}

proc place_port_buffers {} {
  set buffers [port_buffers]
  foreach entry $buffers {
    place_beside_pin {*}$entry
  }
  puts "place: [llength $buffers] port buffers placed beside their pins"
}

# Hold the port buffers where they stand while the legalizer runs
# Later stages fill the rows at the edges with tree and repair cells, and
# their legalizing took port buffers up to 24 um further from their pins.
# The buffers are held only for the legalizer, since the repair may resize
# them, and a buffer that a resize made overlap another is left free. The
# timing repair of duc4's tree stage took one 90 um away, so a buffer more
# than 15 um from its pin is put back beside it and left to the legalizer.
proc hold_port_buffers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set held {}
  set boxes {}
  set returned 0
  foreach entry [port_buffers] {
    lassign $entry inst bterm
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set pin [$bterm getBBox]
    set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) \
      + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax])) / 2.0 / $dbu}]
    if {$distance > 15.0} {
      place_beside_pin $inst $bterm
      incr returned
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set free {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1 inst
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] u0 v0 u1 v1 other
      if {$u0 >= $x1} {
        break
      }
      if {$v0 < $y1 && $v1 > $y0} {
        dict set free $inst 1
        dict set free $other 1
      }
    }
  }
  foreach entry $boxes {
    set inst [lindex $entry 4]
    if {![dict exists $free $inst]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "legalize: [llength $held] port buffers held, [dict size $free] left free, $returned put back beside their pins"
  return $held
}

proc release_port_buffers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Earliest, latest and mean clock arrival over some pins
# Returns the three in ps, then the names of the earliest and latest pin.
proc arrival_range {pins} {
  if {[llength $pins] == 0} {
    error "no clock pin to measure"
  }
  set low ""
  set high ""
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set earliest $pin
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set latest $pin
    }
    set sum [expr {$sum + $arrival}]
  }
  list $low $high [expr {$sum / [llength $pins]}] [get_full_name $earliest] [get_full_name $latest]
}

# Insertion of some clock pins from a port, low and high in ps
# A port balanced from its pin drives one cell, and the arrival at that
# cell is taken off, so that the port driver of the constraints does not
# count, as the timing model's clock-tree arcs leave it out.
proc port_insertion {port pins} {
  set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$port reaches [llength $iterms] cells, one expected"
  }
  set iterm [lindex $iterms 0]
  set start [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  lassign [arrival_range $pins] low high
  list [expr {$low - $start}] [expr {$high - $start}]
}

# Time the clocks as the clock report does
# The family is measured in mission mode, with the scan controls held low,
# and without the derates. Leaving, the level's constraints are read again,
# which restores the derates and counts the port budgets from the new
# arrivals.
proc balance_enter {} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  unset_timing_derate
}

proc balance_leave {sdc} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack by corner and clock, to a file and the log
proc write_slack_table {file_name} {
  set file [open $file_name w]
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
}

# Clock balance by buffer sizes
# balance_pins holds the clock pins of the family that is balanced.
proc balance_range {} {
  global balance_pins
  lassign [arrival_range $balance_pins] low high mean ::balance_earliest ::balance_latest
  list $low $high
}

proc balance_spread {} {
  lassign [balance_range] low high
  expr {$high - $low}
}

# Buffer that drives a clock pin
proc balance_driver {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# Size buffers against the family's spread
# Every cell is tried on each buffer in turn, and a size stays if it narrows
# the spread by more than 0.2 ps. Each pass also takes in the leaf buffers of
# the earliest and latest sinks, and the sizing stops after a pass without
# gain. Returns the resized buffers.
proc balance_sizes {sizing cells passes} {
  set resized {}
  set spread [balance_spread]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set gained 0
    balance_range
    foreach pin [list $::balance_earliest $::balance_latest] {
      set driver [balance_driver $pin]
      if {$driver ne "" && $driver ni $sizing} {
        lappend sizing $driver
        puts "clock_balance: pass $pass: also sizing $driver, which clocks $pin"
      }
    }
    foreach name $sizing {
      set original [get_property [get_cells $name] ref_name]
      set best_cell $original
      set best_spread $spread
      foreach cell $cells {
        if {$cell eq $original} {
          continue
        }
        replace_cell $name $cell
        set trial [balance_spread]
        if {$trial < $best_spread - 0.2} {
          set best_spread $trial
          set best_cell $cell
        }
      }
      replace_cell $name $best_cell
      if {$best_cell ne $original} {
        puts [format "clock_balance: pass %d: %s from %s to %s, spread %.1f ps" \
          $pass $name $original $best_cell $best_spread]
        set spread $best_spread
        lappend resized $name
        set gained 1
      }
    }
    if {!$gained} {
      break
    }
  }
  lsort -unique $resized
}

# Signal nets at some instances, by name
proc signal_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# A cell in each of the kit's threshold-voltage flavours
# The flavours share the footprint and pins, so a swap changes a delay by a
# few ps without moving a wire.
proc vt_variants {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> base vt]} {
    error "clock_balance: $cell has no threshold voltage flavours"
  }
  list ${base}L ${base}R ${base}SL
}

# Every mix of flavours over a list of cells
proc vt_mixes {cells} {
  set mixes {{}}
  foreach cell $cells {
    set longer {}
    foreach mix $mixes {
      foreach variant [vt_variants $cell] {
        lappend longer [concat $mix [list $variant]]
      }
    }
    set mixes $longer
  }
  return $mixes
}

# Give some cells the mix of flavours with the lowest cost
# Every mix is timed, and the one with the lowest cost stays unless it gains
# less than 0.2 ps over the cells as they are. Returns the cells that
# changed.
proc vt_best_mix {names cost} {
  set kept {}
  foreach name $names {
    lappend kept [get_property [get_cells $name] ref_name]
  }
  set best $kept
  set best_cost [uplevel 1 $cost]
  foreach mix [vt_mixes $kept] {
    foreach name $names cell $mix {
      replace_cell $name $cell
    }
    set trial [uplevel 1 $cost]
    if {$trial < $best_cost - 0.2} {
      set best_cost $trial
      set best $mix
    }
  }
  set changed {}
  foreach name $names cell $best original $kept {
    replace_cell $name $cell
    if {$cell ne $original} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize, with every cell that stands in a region taken into it
# A level may define placement_regions, which makes the regions that the
# legalizer keeps. The legalizer keeps a region's cells inside it and every
# other cell out, so every cell that stands in a region joins it first. The
# regions are taken off again afterwards. With improve set, the placement is
# improved inside the same regions. The port buffers are held where they
# stand unless hold is cleared, for their first legalizing.
proc legalize {{improve 0} {hold 1}} {
  set block [ord::get_db_block]
  if {[info procs placement_regions] ne ""} {
    placement_regions
  }
  set regions [$block getRegions]
  if {[llength $regions] > 0} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach region $regions {
        foreach area [$region getBoundaries] {
          if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
            $region addInst $inst
            incr joined
            break
          }
        }
        if {[$inst getRegion] ne "NULL"} {
          break
        }
      }
    }
    puts "legalize: $joined cells joined the region that they stand in"
  }
  set held [expr {$hold ? [hold_port_buffers] : {}}]
  detailed_placement
  if {$improve} {
    improve_placement
  }
  release_port_buffers $held
  foreach region $regions {
    odb::dbRegion_destroy $region
  }
}
