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
# improved inside the same regions.
proc legalize {{improve 0}} {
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
  detailed_placement
  if {$improve} {
    improve_placement
  }
  foreach region $regions {
    odb::dbRegion_destroy $region
  }
}
