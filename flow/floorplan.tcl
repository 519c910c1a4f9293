# Floorplan of duc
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
link_design duc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap the flops for scan flops
# The swap comes before the sizing, so that the starting utilization counts
# the scan flops' area.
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

# Size the core
# The core holds cells and macros at 66% to start with, 1.2 times as wide as
# it is tall, on whole rows and sites.
set utilization 0.66
set aspect 1.2
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Sort the macros by unit
# Instance names carry the lane (gen_lane[N]). The other macros are the shared
# ramp tables and the East output buffers.
set lanes {}
set ramp_tables {}
set output_buffers {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set master [$inst getMaster]
  set kind [$master getName]
  if {[regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    if {$kind eq "fakeregfile_128x64"} {
      set role input
    } elseif {$kind eq "fakeram_256x64"} {
      set role main
    } elseif {$kind eq "fakeram7_64x256"} {
      set role queue
    } elseif {[string match -nocase *hop* $name]} {
      set role hop
    } else {
      set role second
    }
    dict lappend lanes $lane $role $inst
  } elseif {$kind eq "fakeregfile_64x64"} {
    lappend output_buffers $inst
  } else {
    lappend ramp_tables $inst
  }
}
set lane_count [dict size $lanes]
set band_height [expr {$core_height / $lane_count}]
puts [format "floorplan: %d lanes in bands of %.2f um" $lane_count $band_height]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc lane_macro {lanes lane role} {
  set found {}
  foreach {key inst} [dict get $lanes $lane] {
    if {$key eq $role} {
      lappend found $inst
    }
  }
  return $found
}

# Macro packing
# Each group (a back-to-back pair or a single macro) takes the westmost x from
# its start at which it keeps a channel of 15 um or more to every macro whose
# rows it shares, because shorter row pieces beside a macro get no tap cell.
set halo 2.0
set channel 15.0
set placed {}

proc free_x {x width bottom top} {
  global placed halo channel
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $placed {
      lassign $box left lower right upper
      if {$bottom < $upper + 2 * $halo && $top > $lower - 2 * $halo && \
          $x < $right + $channel && $x + $width > $left - $channel} {
        set x [expr {$right + $channel}]
        set moved 1
      }
    }
  }
  return $x
}

# Place a group of macros side by side, in core coordinates
proc put_group {insts orientations x bottom top} {
  global placed margin
  set left $x
  foreach inst $insts orientation $orientations {
    lassign [macro_size $inst] width height
    set y [expr {($bottom + $top) / 2.0 - $height / 2.0}]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orientation
    set x [expr {$x + $width}]
  }
  lappend placed [list $left $bottom $x $top]
  return $x
}

proc group_size {insts} {
  set width 0.0
  set height 0.0
  foreach inst $insts {
    lassign [macro_size $inst] macro_width macro_height
    set width [expr {$width + $macro_width}]
    set height [expr {max($height, $macro_height)}]
  }
  list $width $height
}

# Band of a lane
# Lane 0 is the northern band. Macros of the northern half sit at the top of
# their band and those of the southern half at the bottom, which leaves the
# middle of the core to the ramp tables.
proc lane_span {lane height} {
  global core_height band_height lane_count halo
  set top [expr {$core_height - $lane * $band_height}]
  set bottom [expr {$top - $band_height}]
  set middle [expr {($lane_count - 1) / 2.0}]
  if {$lane < $middle} {
    set upper [expr {$top - 2 * $halo}]
    return [list [expr {$upper - $height}] $upper]
  } elseif {$lane > $middle} {
    set lower [expr {$bottom + 2 * $halo}]
    return [list $lower [expr {$lower + $height}]]
  }
  set centre [expr {($top + $bottom) / 2.0}]
  list [expr {$centre - $height / 2.0}] [expr {$centre + $height / 2.0}]
}

# Stack the output buffers against the east edge, pins facing west
set count [llength $output_buffers]
lassign [macro_size [lindex $output_buffers 0]] output_width output_height
set pitch [expr {$output_height + 2 * $halo + 1.0}]
set y [expr {$core_height / 2.0 - ($count * $pitch - 2 * $halo - 1.0) / 2.0}]
foreach inst $output_buffers {
  put_group [list $inst] R0 [expr {$core_width - $output_width}] $y [expr {$y + $output_height}]
  set y [expr {$y + $pitch}]
}

# Place the lane macros
# Each pair stands back to back, so that every pin edge faces a logic
# channel. The R0 macro faces west and the MY one east. The input buffers keep
# a west channel for the deframer.
set lane_order [lsort -integer [dict keys $lanes]]
set table_start 0.0
foreach lane $lane_order {
  set pair [lane_macro $lanes $lane input]
  lassign [group_size $pair] width height
  lassign [lane_span $lane $height] bottom top
  set end [put_group $pair {R0 MY} [free_x $channel $width $bottom $top] $bottom $top]
  set table_start [expr {max($table_start, $end + $channel)}]
}
set queue_start 0.0
foreach lane $lane_order {
  set pair [concat [lane_macro $lanes $lane second] [lane_macro $lanes $lane main]]
  lassign [group_size $pair] width height
  lassign [lane_span $lane $height] bottom top
  set end [put_group $pair {R0 MY} [free_x $table_start $width $bottom $top] $bottom $top]
  set queue_start [expr {max($queue_start, $end + $channel)}]
}

# Place the ramp tables at mid-height
lassign [group_size $ramp_tables] width height
set bottom [expr {$core_height / 2.0 - $height / 2.0}]
put_group $ramp_tables {R0 MY} [free_x $table_start $width $bottom [expr {$bottom + $height}]] \
  $bottom [expr {$bottom + $height}]

# Place the burst queues and hop lists, staggered
# A lane's queue starts at least half a queue's width east or west of its
# northern neighbour's, so that the queues of neighbouring bands never line up.
set previous ""
foreach lane $lane_order {
  set pair [concat [lane_macro $lanes $lane queue] [lane_macro $lanes $lane hop]]
  lassign [group_size $pair] width height
  set stagger [expr {[lindex [macro_size [lindex $pair 0]] 0] / 2.0}]
  lassign [lane_span $lane $height] bottom top
  set x [free_x $queue_start $width $bottom $top]
  if {$previous ne "" && abs($x - $previous) < $stagger} {
    set x [free_x [expr {$previous + $stagger}] $width $bottom $top]
  }
  put_group $pair {R0 MY} $x $bottom $top
  set previous $x
}

# Check the packing
foreach box $placed {
  lassign $box left lower right upper
  if {$right > $core_width + 0.001 || $lower < 0.0 || $upper > $core_height + 0.001} {
    error [format "floorplan: a macro group at x %.1f um leaves the core of %.1f x %.1f um" \
      $left $core_width $core_height]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows around the macros and place tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins
# The fronthaul port with its clock and reset goes west, the JESD port with
# its clock and reset east, and the ring, scan, core and ring clocks and their
# resets south.
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fh_* $name] || $name in {clk_fh rst_fh_n}} {
    lappend west $name
  } elseif {[string match jesd_* $name] || $name in {clk_jesd rst_jesd_n}} {
    lappend east $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# Fix clk_core at the middle of the south edge
# The clock tree is built from this pin, so it goes on the M5 track nearest
# the die's centre line before the pin placer runs, and the placer leaves it.
set clock_layer [[ord::get_db_tech] findLayer M5]
set clock_grid [$block findTrackGrid $clock_layer]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set clock_x ""
foreach track [$clock_grid getGridX] {
  if {$clock_x eq "" || abs($track - $die_middle) < abs($clock_x - $die_middle)} {
    set clock_x $track
  }
}
place_pin -pin_name clk_core -layer M5 -location [list [expr {double($clock_x) / $dbu}] 0.0] \
  -force_to_die_boundary
puts [format "floorplan: clk_core at x %.3f um, die middle %.3f um" [expr {double($clock_x) / $dbu}] \
  [expr {double($die_middle) / $dbu}]]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south clk_core] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 0.2

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $out_dir/duc.odb
write_def $out_dir/duc.def
report_design_area
