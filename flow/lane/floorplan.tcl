# Floorplan of lane
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

# Read the design
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design lane

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap the flops for scan flops
source flow/scan.tcl
scan_swap

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the band
# The lane is a band of 200 rows, an even count, so that copies stacked at
# the top meet VSS to VSS. Its width holds cells and macros at 72%. The die
# has no margin in y, because the copies abut there, and a margin of 20 sites
# east and west keeps the pins clear of the straps.
set utilization 0.72
set row_height 0.270
set site_width 0.054
set rows 200
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]
set margin [expr {20 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
  $core_width $core_height $die_width $core_height $rows]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $core_height] \
  -core_area [list $margin 0 [expr {$margin + $core_width}] $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Find the macros by master and name
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- "[$master getName] $name" {
    "fakeregfile_128x64 *buffer_low*" { dict set macros input_low $inst }
    "fakeregfile_128x64 *buffer_high*" { dict set macros input_high $inst }
    "fakeram_256x64 *main_pulse*" { dict set macros main $inst }
    "fakeram7_256x32 *second_pulse*" { dict set macros second $inst }
    "fakeram7_256x32 *hop_list*" { dict set macros hop $inst }
    "fakeram7_64x256 *queue*" { dict set macros queue $inst }
    default { error "floorplan: macro $name of [$master getName] has no place in the lane" }
  }
}
foreach role {input_low input_high main second hop queue} {
  if {![dict exists $macros $role]} {
    error "floorplan: no macro for the $role role"
  }
}

# Place the macros west to east
# Each pair stands back to back at mid-height, the R0 macro with its pins
# facing west and the MY one facing east. The input buffers keep a 15 um
# channel to the fronthaul pins, and 20 um channels between the pairs keep
# every row piece long enough for a tap cell.
set halo 2.0
set x 15.0
foreach pair {{input_low input_high} {second main} {queue hop}} {
  foreach role $pair orientation {R0 MY} {
    set inst [dict get $macros $role]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {round(($core_height - $height) / 2.0 / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at x %.2f um, y %.2f um, %s" $role [$inst getName] $x $y $orientation]
    set x [expr {$x + $width}]
  }
  set x [expr {$x + 20.0}]
}
if {$x - 20.0 > $core_width - 15.0} {
  error [format "floorplan: the macros end at %.1f um, too near the east edge of %.1f um" [expr {$x - 20.0}] $core_width]
}

# Cut rows around the macros and place tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Group the pins by edge and far end
# Lanes abut north and south, so every pin is on the west or east edge. The
# west edge faces the deframer and keeps the clk_fh pins and chain, and the
# east edge faces every core-family register of the top.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set west_pins [port_names {clk_fh rst_fh_sn fh_* scan_in?3? scan_out?3?}]
set clock_pins {clk_div4_free clk_lane_div4 clk_lane_div2}
set north_pins [port_names {hand_* window_* combiner_index* lane_gate_enable}]
set south_pins {}
foreach name [port_names *] {
  if {$name ni [concat $west_pins $clock_pins $north_pins]
      && [[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
    lappend south_pins $name
  }
}

# Fix the clock ports at the middle of the east edge
# The top feeds each lane from the east column at the middle of its height,
# and the lane's trunks start there.
set clock_layer [[ord::get_db_tech] findLayer M4]
set clock_grid [$block findTrackGrid $clock_layer]
set middle [expr {round($core_height / 2.0 * $dbu)}]
set tracks [lsort -integer [$clock_grid getGridY]]
set middle_index 0
foreach track $tracks {
  if {abs($track - $middle) < abs([lindex $tracks $middle_index] - $middle)} {
    set middle_index [lsearch -exact $tracks $track]
  }
}
foreach name $clock_pins offset {-8 0 8} {
  set y [expr {double([lindex $tracks [expr {$middle_index + $offset}]]) / $dbu}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  puts [format "floorplan: %s on M4 at y %.3f um" $name $y]
}

# Give the other pins their stretches
# Above the clock ports stand the pins to the combiner, below them the frame
# timer, ramp, register access, reset and scan pins.
set clock_low [expr {$core_height / 2.0 - 0.6}]
set clock_high [expr {$core_height / 2.0 + 0.6}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" 1.0 [expr {$core_height - 1.0}]]
set_io_pin_constraint -pin_names $north_pins -region [format "right:%.3f-%.3f" $clock_high [expr {$core_height - 1.0}]]
set_io_pin_constraint -pin_names $south_pins -region [format "right:%.3f-%.3f" 1.0 $clock_low]
set placed_count [expr {[llength $west_pins] + [llength $clock_pins] + [llength $north_pins] + [llength $south_pins]}]
puts "floorplan: [llength $west_pins] pins west, [expr {[llength $north_pins] + [llength $south_pins] + 3}] east"
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed_count != $signal_count} {
  error "floorplan: $placed_count of $signal_count pins have an edge"
}

# Place the pins on both horizontal layers
# The east edge carries about 570 pins over 54 um, so pins stand three M4 or
# two M6 tracks apart.
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 0.5 -min_distance 0.1

# Build the power grid
source flow/lane/pdn.tcl

# Save the floorplan
write_db $out_dir/lane.odb
write_def $out_dir/lane.def
report_design_area
