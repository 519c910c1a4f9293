# ASAP7 views of duc

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}

# Liberty at SS, every Vt, macros last
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
foreach name $macro_names {
  lappend liberty_files $lib_dir/$name.lib
}

# LEF, technology first
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The input buffer's view is the run-time copy that flow/abstracts.sh writes
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
} else {
  set abstract_dir build/abstracts
}
foreach name $macro_names {
  if {$name eq "fakeregfile_128x64"} {
    lappend lef_files $abstract_dir/$name.lef
  } else {
    lappend lef_files $platform/lef/$name.lef
  }
}
