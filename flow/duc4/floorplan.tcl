# Floorplan of duc4
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)
lappend lef_files $::env(LANE_LEF)

# Read the design
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design duc4

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap the top's flops for scan flops
source flow/scan.tcl
scan_swap

# Measure the top's cells and macros
set cell_area 0.0
set macro_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "lane"} {
    if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
      error "floorplan: no lane number in [$inst getName]"
    }
    dict set lanes $lane $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_count [dict size $lanes]
if {$lane_count != 4} {
  error "floorplan: $lane_count lanes found, 4 expected"
}
puts [format "floorplan: top cells %.1f um2, top macros %.1f um2" $cell_area $macro_area]

# Read the lane's own area
set channel [open $::env(LANE_AREA) r]
array set lane_area [regexp -all -inline {\S+} [read $channel]]
close $channel
foreach key {cell_area macro_area} {
  if {![info exists lane_area($key)] || ![string is double -strict $lane_area($key)]} {
    error "floorplan: $::env(LANE_AREA) gives no $key"
  }
}
set lanes_area [expr {$lane_count * ($lane_area(cell_area) + $lane_area(macro_area))}]
puts [format "floorplan: each lane %.1f um2 of cells and %.1f um2 of macros, %d lanes %.1f um2" \
  $lane_area(cell_area) $lane_area(macro_area) $lane_count $lanes_area]

# Size the core
# Every cell and macro of both levels fills 66% of the core, which is 1.2
# times as wide as it is tall. The row count is even, so that the lane stack,
# flush with the core's top edge, starts on a VSS rail.
set utilization 0.66
set aspect 1.2
set row_height 0.270
set site_width 0.054
set total_area [expr {$cell_area + $macro_area + $lanes_area}]
set core_area [expr {$total_area / $utilization}]
set core_rows [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2.0))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %.1f um2 of cells and macros in all, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $total_area $core_width $core_height $core_rows $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * $total_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Split the core around the lanes
# The lane stack takes the full height of the core above the south strip.
# The west column holds only the deframer on clk_fh, and its width is set by
# the fronthaul nets that run up and down it to the lanes' west pins, on
# half of the M3, M5 and M7 tracks. The east column takes the rest of the
# width, since it holds every core-family register of the top.
set lane_master [[lindex [dict values $lanes] 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_rows [expr {round($lane_height / $row_height)}]
if {abs($lane_rows * $row_height - $lane_height) > 0.001 || $lane_rows % 2} {
  error [format "floorplan: the lane is %.3f um tall, not an even number of rows" $lane_height]
}
if {abs(round($lane_width / $site_width) * $site_width - $lane_width) > 0.001} {
  error [format "floorplan: the lane is %.3f um wide, not a whole number of sites" $lane_width]
}
set fronthaul_nets {}
foreach inst [dict values $lanes] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {([string match fh_* $name] || $name eq "rst_fh_sn") && [$iterm getNet] ne "NULL"} {
      lappend fronthaul_nets [[$iterm getNet] getName]
    }
  }
}
set fronthaul_nets [lsort -unique $fronthaul_nets]
set tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / $step}]
}
set side_width [expr {$core_width - $lane_width}]
set west_width [expr {ceil([llength $fronthaul_nets] / (0.5 * $tracks_per_um) / $site_width) * $site_width}]
set east_width [expr {$side_width - $west_width}]
puts [format "floorplan: %d fronthaul nets on %.1f vertical tracks per um" [llength $fronthaul_nets] $tracks_per_um]
set south_rows [expr {$core_rows - $lane_count * $lane_rows}]
set south_height [expr {$south_rows * $row_height}]
if {$west_width < 6.0 || $east_width < 20.0 || $south_height < 10.0} {
  error [format "floorplan: the U around the lanes is too thin (west %.2f, east %.2f, south %.2f um)" \
    $west_width $east_width $south_height]
}
puts [format "floorplan: lanes %.3f x %.3f um (%d rows), west column %.3f um, east column %.3f um, south strip %.3f um (%d rows)" \
  $lane_width $lane_height $lane_rows $west_width $east_width $south_height $south_rows]
set lane_share [expr {($lane_area(cell_area) + $lane_area(macro_area)) / ($lane_width * $lane_height)}]
set top_share [expr {($cell_area + $macro_area) / ($core_width * $core_height - $lane_count * $lane_width * $lane_height)}]
puts [format "floorplan: lane utilization %.1f%%, top utilization of the U %.1f%%" [expr {100.0 * $lane_share}] \
  [expr {100.0 * $top_share}]]

# Find where a lane's pins meet the top's tracks
# The lane's pins lie on M4 and M6 tracks of its own. Stacked at its height
# of 54 um, which is a whole number of M4 pitches but not of M6 pitches, the
# M6 pins of three lanes would lie between the top's tracks, where the router
# finds no way into them. Each lane is therefore moved down to the next
# place at which both layers' pins lie on the top's tracks. The lanes then
# stand 144 nm apart (0.192 um is the least common pitch), and their edge
# rails do not touch.
proc track_phase {layer_name} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  list $origin $step
}
proc pin_center {master layer_name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return ""
}
set lane_phases {}
foreach layer_name {M4 M6} {
  set center [pin_center $lane_master $layer_name]
  if {$center ne ""} {
    lappend lane_phases [concat [track_phase $layer_name] $center]
  }
}
proc on_tracks {y} {
  global lane_phases
  foreach phase $lane_phases {
    lassign $phase origin step center
    if {($y + $center - $origin) % $step != 0} {
      return 0
    }
  }
  return 1
}

# Place the lanes
# Lane 0 is the northern band, flush with the core's top edge, and every
# lane stands R0 on the first place at or below its slot where its pins lie
# on the top's tracks. The pitch that comes out must be the least one at
# which both pin layers repeat, 54.144 um for a 54.0 um lane.
set lane_x [expr {$margin + $west_width}]
set slot [expr {round(($margin + $core_height - $lane_height) * $dbu)}]
set lane_boxes {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $lane]
  set lane_y $slot
  while {![on_tracks $lane_y]} {
    incr lane_y -1
    if {$slot - $lane_y > 1000} {
      error "floorplan: no place for lane $lane within 1 um below its slot with its pins on the tracks"
    }
  }
  $inst setOrient R0
  $inst setLocation [expr {round($lane_x * $dbu)}] $lane_y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: lane %d at %.3f %.3f um, %.3f um below its slot" $lane $lane_x \
    [expr {double($lane_y) / $dbu}] [expr {double($slot - $lane_y) / $dbu}]]
  set slot [expr {$lane_y - round($lane_height * $dbu)}]

  # Keep the top's cells off the lane
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stack_bottom [expr {double($slot + round($lane_height * $dbu)) / $dbu - $margin}]
puts [format "floorplan: the lane stack ends %.3f um above the core's bottom edge" $stack_bottom]

# Check the pitch and close the gaps
# The gaps between the lanes are too thin for a row or a wire, so each gets
# a placement blockage and a routing blockage on M1 to M7.
for {set lane 1} {$lane < $lane_count} {incr lane} {
  lassign [lindex $lane_boxes [expr {$lane - 1}]] x0 upper_bottom x1
  lassign [lindex $lane_boxes $lane] - lower_bottom - lower_top
  set pitch [expr {double($upper_bottom - $lower_bottom) / $dbu}]
  if {abs($pitch - 54.144) > 0.0005 && abs($lane_height - 54.0) < 0.0005} {
    error [format "floorplan: lanes %d and %d stand at a pitch of %.3f um, not 54.144 um" [expr {$lane - 1}] $lane $pitch]
  }
  if {$upper_bottom > $lower_top} {
    odb::dbBlockage_create $block $x0 $lower_top $x1 $upper_bottom
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 $lower_top $x1 $upper_bottom
    }
  }
  puts [format "floorplan: lanes %d and %d at a pitch of %.3f um, gap %.3f um blocked" [expr {$lane - 1}] $lane $pitch \
    [expr {double($upper_bottom - $lower_top) / $dbu}]]
}

# Middle of the lane stack, between lanes 1 and 2
set stack_middle [expr {double([lindex [lindex $lane_boxes 1] 1] + [lindex [lindex $lane_boxes 2] 3]) / 2 / $dbu}]

# Sort the top's macros
set ramp_tables {}
set output_buffers {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {$kind eq "fakeregfile_64x64"} {
    lappend output_buffers $inst
  } elseif {$kind eq "fakeram7_256x32"} {
    lappend ramp_tables $inst
  } elseif {[[$inst getMaster] isBlock] && $kind ne "lane"} {
    error "floorplan: no place for the macro [$inst getName] ($kind)"
  }
}
set ramp_tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ramp_tables]
set output_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_buffers]

# Place a memory with its pins on the routing tracks
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f um" [$inst getName] $orientation $x $y]
}

# Stack the memories at the east edge, pins facing west
# From the middle of the lane stack outwards, a ramp table and two output
# buffers stand on either side of a 4 um gap, where clk_core enters. The ramp
# tables then sit beside the frame timer and the lanes' ramp pins, and the
# output buffers of antennas 0 and 1 north of them, 2 and 3 south.
set halo 1.0
set clock_gap 4.0
set x [expr {$margin + $core_width}]
set north [list [lindex $ramp_tables 0] [lindex $output_buffers 1] [lindex $output_buffers 0]]
set south [list [lindex $ramp_tables 1] [lindex $output_buffers 2] [lindex $output_buffers 3]]
set y [expr {$stack_middle + $clock_gap / 2.0}]
foreach inst $north {
  set master [$inst getMaster]
  set y [expr {ceil($y / $row_height) * $row_height}]
  put_macro $inst [expr {$x - double([$master getWidth]) / $dbu}] $y R0
  set y [expr {$y + double([$master getHeight]) / $dbu + $halo}]
}
set y [expr {$stack_middle - $clock_gap / 2.0}]
foreach inst $south {
  set master [$inst getMaster]
  set y [expr {floor(($y - double([$master getHeight]) / $dbu) / $row_height) * $row_height}]
  put_macro $inst [expr {$x - double([$master getWidth]) / $dbu}] $y R0
  set y [expr {$y - $halo}]
}

# Cut rows around the macros and place tap cells
# The lanes keep a 1 um halo as well, so that the cells beside them leave the
# pin edge free.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins
# The fronthaul port with its clock and reset goes west, the JESD port,
# clk_core and rst_core_n east, and the ring, scan and ring clock and reset
# south.
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fh_* $name] || $name in {clk_fh rst_fh_n}} {
    lappend west $name
  } elseif {[string match jesd_* $name] || $name in {clk_jesd rst_jesd_n rst_core_n}} {
    lappend east $name
  } elseif {[$bterm getSigType] ni {POWER GROUND} && $name ne "clk_core"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $east rst_core_n] -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Fix clk_core at the middle of the lane stack
# The clock root stands in the gap between the ramp tables, as close to
# lanes 0 and 3 as to each other, so the pin goes on the M4 track nearest the
# stack's middle before the pin placer runs.
set clock_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set clock_target [expr {round($stack_middle * $dbu)}]
set clock_y ""
foreach track [$clock_grid getGridY] {
  if {$clock_y eq "" || abs($track - $clock_target) < abs($clock_y - $clock_target)} {
    set clock_y $track
  }
}
place_pin -pin_name clk_core -layer M4 -location [list $die_width [expr {double($clock_y) / $dbu}]] \
  -force_to_die_boundary
puts [format "floorplan: clk_core at y %.3f um, the lane stack's middle at %.3f um" [expr {double($clock_y) / $dbu}] \
  $stack_middle]

# Keep the core reset beside the clock
# Its synchronizers stand at the clock root.
set_io_pin_constraint -pin_names rst_core_n -region [format "right:%.3f-%.3f" [expr {$stack_middle - 8.0}] \
  [expr {$stack_middle + 8.0}]]

# Place the side pins on M4 and M6
# The memories cover M1 to M4 along most of the east edge, and with M4
# alone the JESD pins crowded into the gaps between them, where global
# routing overflowed.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 5 -min_distance 0.2

# Build the power grid
source flow/duc4/pdn.tcl

# Save the floorplan
write_db $out_dir/duc4.odb
write_def $out_dir/duc4.def
report_design_area
