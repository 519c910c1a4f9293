# Picture of the duc layout
source flow/libraries.tcl

# Read the layout
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw it small, cells and macros without the power grid
save_image -width 600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE)
