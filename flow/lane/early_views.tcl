# Early timing views of lane
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)
lassign [split $view _] mode corner

# Read one corner
foreach file $liberty_files {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $file]
}
read_db $::env(IN_DB)
source $platform/setRC.tcl

# Read the mode without port drivers
# write_timing_model would count the clock port's driving cell into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/lane/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Stand in for the clock tree
# The placed lane has no tree yet, so every clock arrives at the planned
# insertion of 150 ps, at all three corners, until the routed views replace
# these.
set_clock_latency 150.0 [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name lane_$view -cell_name lane $out_dir/lane_$view.lib
puts "early_views: wrote $out_dir/lane_$view.lib"
