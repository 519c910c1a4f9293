# Starting utilization over the levels
source checks/layout_common.tcl
set tag flat_utilization

set block [load_layout $tag [check_setting CHECK_DB]]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Sum cells and macros, and count the hardened blocks by master
# Tap, fill and decap cells are left out, as in the floorplan's own count.
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] && [is_macro_cell [$master getName]]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    dict lappend blocks [$master getName] [$inst getName]
  } elseif {![is_physical_only $master]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "%s: %s has %d cells of %.1f um2 and %d macros of %.1f um2" $tag $design $cells $cell_area $macros $macro_area]

# Write a level's own figures for its parent
set figures [check_setting CHECK_FIGURES]
if {$figures ne ""} {
  if {[dict size $blocks] > 0} {
    check_fail $tag "$design holds blocks [dict keys $blocks], which a level's figures leave out"
  }
  set channel [open $figures w]
  puts $channel "design $design"
  puts $channel "cells $cells"
  puts $channel [format "cell_area %.3f" $cell_area]
  puts $channel "macros $macros"
  puts $channel [format "macro_area %.3f" $macro_area]
  close $channel
  puts "$tag: figures of $design written to $figures"
  puts "$tag: PASS"
  exit 0
}

# Add each block's cells and macros once for every copy
# CHECK_BLOCK_FIGURES pairs each block master with the figures of its own
# floorplan, in place of the abstract's outline.
set total_area [expr {$cell_area + $macro_area}]
set block_figures [check_setting CHECK_BLOCK_FIGURES]
puts [format "%-10s %7s %9s %12s %7s %12s" level copies cells "cells um2" macros "macros um2"]
puts [format "%-10s %7d %9d %12.1f %7d %12.1f" $design 1 $cells $cell_area $macros $macro_area]
foreach {master file} $block_figures {
  if {![file readable $file]} {
    check_fail $tag "cannot read the figures $file of $master"
  }
  set channel [open $file]
  set values {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    } elseif {[string trim $line] ne ""} {
      check_fail $tag "cannot read the line '$line' of $file"
    }
  }
  close $channel
  foreach key {design cells cell_area macros macro_area} {
    if {![dict exists $values $key]} {
      check_fail $tag "$file gives no $key"
    }
  }
  if {[dict get $values design] ne $master} {
    check_fail $tag "$file describes [dict get $values design], not $master"
  }
  if {![dict exists $blocks $master]} {
    check_fail $tag "$design holds no copy of $master"
  }
  set copies [llength [dict get $blocks $master]]
  puts [format "%-10s %7d %9d %12.1f %7d %12.1f" $master $copies [dict get $values cells] \
    [dict get $values cell_area] [dict get $values macros] [dict get $values macro_area]]
  set total_area [expr {$total_area + $copies * ([dict get $values cell_area] + [dict get $values macro_area])}]
  dict unset blocks $master
}
if {[dict size $blocks] > 0} {
  check_fail $tag "no figures for the blocks [dict keys $blocks]"
}

# Judge the whole against the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $total_area / $core_area}]
lassign [check_setting CHECK_UTILIZATION_PCT {64.0 68.0}] low high
puts [format "%s: %.1f um2 of cells and macros over a core of %.3f x %.3f um (%.1f um2)" $tag $total_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
if {$utilization < $low || $utilization > $high} {
  puts [format "%s: FAIL starting utilization %.1f%%, target %.1f%% to %.1f%%" $tag $utilization $low $high]
  exit 1
}
puts [format "%s: starting utilization %.1f%%, target %.1f%% to %.1f%%" $tag $utilization $low $high]
puts "$tag: PASS"
