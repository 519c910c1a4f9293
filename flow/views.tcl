# Hand-off views of duc
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)
set in_dir $::env(IN_DIR)
set corner $::env(VIEW_CORNER)

# Read one corner
# Each corner has a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
foreach file $liberty_files {
  if {$corner eq "ff"} {
    set file [string map {_SS_ _FF_} $file]
  }
  read_liberty $file
}
read_db $::env(IN_DB)
read_spef $in_dir/duc_$corner.spef

# Read the mission mode without port drivers
# The timing model would count the clock port's driving cell into every arc,
# so set_driving_cell is skipped while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Write the timing model
write_timing_model -library_name duc_$corner -cell_name duc $out_dir/duc_$corner.lib
puts "views: wrote $out_dir/duc_$corner.lib"

# Write the abstract and the constraints of each mode
# Both are the same at every corner, so only the SS session writes them.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/duc.lef
  puts "views: wrote $out_dir/duc.lef"
  foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    write_sdc -mode $mode $out_dir/duc_$mode.sdc
    puts "views: wrote $out_dir/duc_$mode.sdc"
  }
}
