# SLVT share and floorplan utilization
source checks/layout_common.tcl
set tag slvt_share

# Limits, with CHECK_SLVT_LIMIT_PCT and CHECK_UTILIZATION_PCT for the negative test
set slvt_limit [check_setting CHECK_SLVT_LIMIT_PCT 32.0]
set utilization_range [check_setting CHECK_UTILIZATION_PCT {64.0 68.0}]
set stage [check_setting CHECK_STAGE place]

# Link every level's final netlist into one flat block
# CHECK_NETLISTS lists the netlists, blocks first, and CHECK_TOP names the top.
proc link_netlists {tag netlists top} {
  global liberty_files lef_files
  foreach file $liberty_files {
    read_liberty $file
  }
  foreach file $lef_files {
    read_lef $file
  }
  foreach file $netlists {
    if {![file readable $file]} {
      check_fail $tag "cannot read the netlist $file"
    }
    read_verilog $file
    puts "$tag: netlist $file"
  }
  if {[catch {link_design $top} message] || [catch {ord::get_db_block} block] || $block eq "NULL"} {
    check_fail $tag "cannot link $top: $message"
  }
  return $block
}

set netlists [check_setting CHECK_NETLISTS]
if {$netlists eq ""} {
  set block [load_layout $tag [check_setting CHECK_DB]]
} else {
  set block [link_netlists $tag $netlists [check_setting CHECK_TOP]]
  set stage netlist
}
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
puts "$tag: stage $stage"

# Level of an instance, a block copy named in CHECK_BLOCK_INSTANCES or the top
set block_instances [check_setting CHECK_BLOCK_INSTANCES]
proc instance_level {name} {
  global block_instances design
  set name [string map {\\ {}} $name]
  foreach instance $block_instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $design
}

# Count cells by threshold flavour
# Tap, fill and decap cells carry no logic and are left out of both counts.
set excluded {}
set flavours {}
set cell_area 0.0
set macro_area 0.0
set macros 0
set level_cells {}
set level_slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_physical_only $master]} {
    dict incr excluded [$master getName]
    continue
  }
  set name [$master getName]
  if {![regexp {_(SL|L|R)$} $name -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  if {[llength $block_instances] > 0} {
    set level [instance_level [$inst getName]]
    dict incr level_cells $level
    if {$flavour eq "SL"} {
      dict incr level_slvt $level
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
if {$cells == 0} {
  check_fail $tag "no standard cells in the layout"
}

set failures 0
foreach flavour {L R SL other} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "%s: %-6s %8d cells  %5.1f%%" $tag $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {name count} $excluded {
  puts "$tag: left out $count $name"
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]

# Share of each level, every block copy on its own
if {[llength $block_instances] > 0} {
  puts [format "%s: %-28s %8s %8s %7s" $tag level cells SLVT share]
  foreach level [concat $block_instances [list $design]] {
    if {![dict exists $level_cells $level]} {
      check_fail $tag "no cells under $level"
    }
    set level_count [dict get $level_cells $level]
    set level_slvt_count [expr {[dict exists $level_slvt $level] ? [dict get $level_slvt $level] : 0}]
    puts [format "%s: %-28s %8d %8d %6.1f%%" $tag [expr {$level eq $design ? "$design, own cells" : $level}] \
      $level_count $level_slvt_count [expr {100.0 * $level_slvt_count / $level_count}]]
  }
  puts [format "%s: %-28s %8d %8d %6.1f%%" $tag "all levels" $cells $slvt $share]
}
if {[dict exists $flavours other]} {
  puts "$tag: FAIL [dict get $flavours other] cells have no threshold flavour in their name"
  incr failures
}
if {$share > $slvt_limit} {
  puts [format "%s: FAIL SLVT share %.1f%% of %d cells, limit %.1f%%" $tag $share $cells $slvt_limit]
  incr failures
} else {
  puts [format "%s: SLVT share %.1f%% of %d cells, limit %.1f%%" $tag $share $cells $slvt_limit]
}

# Utilization over the core
# A linked netlist has no core, so only a layout is judged here.
if {$stage ne "netlist"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "%s: cells %.1f um2, %d macros %.1f um2, core %.1f um2" $tag $cell_area $macros $macro_area $core_area]
  lassign $utilization_range low high
  if {$stage eq "floorplan"} {
    if {$utilization < $low || $utilization > $high} {
      puts [format "%s: FAIL starting utilization %.1f%%, target %.1f%% to %.1f%%" $tag $utilization $low $high]
      incr failures
    } else {
      puts [format "%s: starting utilization %.1f%%, target %.1f%% to %.1f%%" $tag $utilization $low $high]
    }
  } else {
    puts [format "%s: utilization %.1f%% at %s, judged on the floorplan only" $tag $utilization $stage]
  }
}

if {$failures > 0} {
  puts "$tag: FAIL"
  exit 1
}
puts "$tag: PASS"
