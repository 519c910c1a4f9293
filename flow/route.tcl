# Routing stage
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

# Pick the level
# DESIGN and SDC_DIR name the level that the stage runs on, duc by default.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "duc"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# Read the clock tree at SS and FF
define_corners ss ff
foreach file $liberty_files {
  read_liberty -corner ss $file
  read_liberty -corner ff [string map {_SS_ _FF_} $file]
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep signals below the supply mesh
# M1 carries only the cells' pins and rails, and M8 and M9 belong to the grid.
# A level's own routing settings may narrow the layers of the clock nets
# above the registers.
set clock_layers M2-M7
if {[file exists flow/$design/routing.tcl]} {
  source flow/$design/routing.tcl
}
set_routing_layers -signal M2-M7 -clock $clock_layers

# Route globally
# An overflow left here turns into opens and shorts in detailed routing, so
# the stage stops instead of going on with a congested route.
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
  error "route: global route ended with overflow ($message), see $out_dir/congestion.rpt"
}
puts "route: global route without overflow"

# Check antennas
# The technology LEF has no antenna rules, so the check finds nothing. The
# repair stays in place with bridges alone, since the kit has no diode cell.
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations after global route"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# Route in detail on a fixed thread count
# The router's result depends on the thread count, so it is set here and not
# left to the machine.
set_thread_count $::env(THREADS)
detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Count the router's violations
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "route: $violations violations after detailed route"

# Save the routing
# The DEF is written ahead of any extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Write the routed netlist for the equivalence check
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v
