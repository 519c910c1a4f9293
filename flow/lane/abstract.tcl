# Early abstract of lane
source flow/libraries.tcl
set out_dir $::env(OUT_DIR)

foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(IN_DB)

# Write the abstract
# Every layer that the lane uses is blocked over the whole outline, so the
# top routes no signal across it.
write_abstract_lef -bloat_occupied_layers $out_dir/lane.lef

# Check pins and blockages
set channel [open $out_dir/lane.lef r]
set lef [read $channel]
close $channel
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {![regexp "\n  PIN [string map {\[ \\\[ \] \\\]} [$bterm getName]]\n" $lef]} {
    lappend missing [$bterm getName]
  }
}
foreach net {VDD VSS} {
  if {![regexp "PIN $net\n(.*?)\n  END $net\n" $lef -> body] || ![regexp "LAYER M7 ;" $body]} {
    lappend missing "$net on M7"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![regexp "\n    LAYER $layer ;\n     RECT" $lef]} {
    lappend missing "blockage on $layer"
  }
}
foreach layer {M8 M9} {
  if {[regexp "\n    LAYER $layer ;" $lef]} {
    lappend missing "nothing on $layer"
  }
}
if {[llength $missing] > 0} {
  error "abstract: the lane's abstract lacks [join $missing {, }]"
}
puts "abstract: wrote $out_dir/lane.lef with [llength [$block getBTerms]] pins"
