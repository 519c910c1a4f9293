# Timing ECO stage
source flow/libraries.tcl
source flow/common.tcl
set out_dir $::env(OUT_DIR)

# Pick the level
# DESIGN and SDC_DIR name the level that the stage runs on, duc by default.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "duc"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# The clock balance of duc's family runs unless CLOCK_BALANCE names another
# script or none.
set balance_script [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : "flow/clock_balance.tcl"}]

# Read the routing at SS and FF
define_corners ss ff
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
}

# Read the timing models of the hardened blocks, if the level has any
# BLOCK_LIBERTY names each block's SS model, then its FF model.
if {[info exists ::env(BLOCK_LIBERTY)] && $::env(BLOCK_LIBERTY) ne ""} {
  foreach {block_ss block_ff} $::env(BLOCK_LIBERTY) {
    read_liberty -corner ss $block_ss
    read_liberty -corner ff $block_ff
  }
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/flow.sdc

# Apply the layout tool's own settings, which the make rule names
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# A level's own routing settings may narrow the layers of the clock nets
# above the registers, leave the setup repair a margin for the new routes, and
# ask for a last repair of the slew on the ECO's own routes.
set clock_layers M2-M7
set eco_setup_margin 0.0
set eco_mend_electrical 0
if {[file exists flow/$design/routing.tcl]} {
  source flow/$design/routing.tcl
}

# A level may hold cells in placement regions whenever it legalizes
if {[file exists flow/$design/regions.tcl]} {
  source flow/$design/regions.tcl
}
set_routing_layers -signal M2-M7 -clock $clock_layers

# Time the extracted routing
# The kit has one set of RC rules, so both corners read the same SPEF.
# EXTRACT_OPTIONS carries the extractor's own options from the make rule.
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $out_dir/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/routed.spef
}

# Find the worst setup and hold slack over both corners
proc worst_slack_of {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? 0.0 : $worst}
}
# Where every cell stands before the ECO, so that the nets of the cells that
# it adds, resizes or moves are routed again
set block [ord::get_db_block]
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
set eco_before [cell_places]

# Route the unrouted nets, save the database and time its extraction
proc route_save_time {drc_report} {
  global out_dir design platform extract_options
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $out_dir/$design.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
  write_spef $out_dir/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/eco.spef
  }
}

# Take the wires off the given nets and every net of a cell that is new,
# resized or moved since the given places, and return the nets
proc unroute_changed {before nets} {
  set block [ord::get_db_block]
  set touched $nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  list $touched $destroyed
}

# Change the layout inside an incremental route, legalize, and route again
# the nets of every cell that is new, resized or moved, and the nets that the
# global variable nets_name lists, if given; returns their count
proc reroute_after {label drc_report change {nets_name ""}} {
  set before [cell_places]
  global_route -start_incremental
  uplevel #0 $change
  legalize
  set nets [expr {$nets_name eq "" ? {} : [set $nets_name]}]
  lassign [unroute_changed $before $nets] touched destroyed
  puts "eco: $label, [llength $touched] nets routed again"
  global_route -end_incremental
  if {[llength $touched] > 0} {
    route_save_time $drc_report
  }
  llength $touched
}

# Balance the clock family into its window
global_route -start_incremental
if {$balance_script ne ""} {
  source $balance_script
} else {
  set ::clock_balance_inserted 0
  set ::clock_balance_resized {}
  set ::clock_balance_nets {}
}

set setup [worst_slack_of max]
set hold [worst_slack_of min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses before the ECO" \
  $setup $hold $slews $capacitances]

# Keep the routed database when the clock needs no change and nothing violates
set clock_changed [expr {$::clock_balance_inserted > 0 || [llength $::clock_balance_resized] > 0}]
if {!$clock_changed && $setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $capacitances == 0} {
  puts "eco: nothing violates, the routed database is kept as it is"
  file copy -force $::env(IN_DB) $out_dir/$design.odb
} else {

  # Repair on the extracted routing
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin 5
  legalize
  check_placement -verbose

  # Take the wires off every net of a cell that is new, resized or moved
  lassign [unroute_changed $eco_before $::clock_balance_nets] touched destroyed
  puts "eco: [llength $touched] nets touched, wires taken off $destroyed of them"
  global_route -end_incremental

  # Route the changed nets, save the ECO and time it
  set_thread_count $::env(THREADS)
  route_save_time $out_dir/eco_drc.rpt
  if {$balance_script ne ""} {
    balance_measure "after the ECO"
  }

  # Balance the clock chains again on the new routes
  # A balance script may offer further passes, since the routes of its
  # changes move the arrivals again. Two follow, and only the nets of the
  # cells that a pass changes or removes, and of the cells that legalizing
  # moves, are routed again.
  if {$balance_script ne "" && [info procs balance_again] ne ""} {
    foreach pass {second third} {
      if {[reroute_after "$pass clock pass" $out_dir/eco_drc_$pass.rpt balance_again ::clock_balance_nets] > 0} {
        balance_measure "after the $pass pass"
      }
    }
  }

  # Mend the slew and capacitance that the new routes leave
  # A level's settings may ask for one more repair on the ECO's own routes,
  # because a net that the ECO's changes lengthen can still miss its slew.
  if {$eco_mend_electrical && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    reroute_after "slew and capacitance mended" $out_dir/eco_drc_mend.rpt repair_design
  }

  # Trim the clock chains on the final routes
  # A balance script may offer a last step that only swaps cells for others
  # of the same footprint, so that no wire changes and the extraction holds.
  if {$balance_script ne "" && [info procs balance_trim] ne ""} {
    balance_trim
    write_db $out_dir/$design.odb
    balance_measure "after the trim"

    # Repair the paths that the trim's clock moves broke
    # On the first layout with the held east column, narrowing the top's
    # clk_core tree left a combiner path into a lane at -3.1 ps.
    if {[worst_slack_of max] < 0.0 || [worst_slack_of min] < 0.0} {
      reroute_after "timing mended after the trim" $out_dir/eco_drc_trim.rpt \
        {repair_timing -setup -setup_margin $eco_setup_margin; repair_timing -hold -hold_margin 5}
      balance_measure "after the mend"
    }
  }
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses after the ECO" \
    [worst_slack_of max] [worst_slack_of min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
