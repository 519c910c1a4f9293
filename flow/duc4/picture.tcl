# Picture of the duc4 layout
source flow/libraries.tcl
lappend lef_files $::env(LANE_LEF)

# Read the layout
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw it with or without the power grid
set power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]
save_image -width 900 \
  -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE)
