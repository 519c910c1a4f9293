# SLVT share and floorplan utilization
source checks/layout_common.tcl
set tag slvt_share

# Limits, with CHECK_SLVT_LIMIT_PCT and CHECK_UTILIZATION_PCT for the negative test
set slvt_limit [check_setting CHECK_SLVT_LIMIT_PCT 32.0]
set utilization_range [check_setting CHECK_UTILIZATION_PCT {64.0 68.0}]
set stage [check_setting CHECK_STAGE place]

set block [load_layout $tag [check_setting CHECK_DB]]
set dbu [$block getDbUnitsPerMicron]
puts "$tag: stage $stage"

# Count cells by threshold flavour
# Tap, fill and decap cells carry no logic and are left out of both counts.
set excluded {}
set flavours {}
set cell_area 0.0
set macro_area 0.0
set macros 0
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
  if {[regexp {_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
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

if {$failures > 0} {
  puts "$tag: FAIL"
  exit 1
}
puts "$tag: PASS"
