# Picture of the lane layout
source flow/libraries.tcl

foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF_FILE)

# Draw the band wide, so that the pins on its short edges show
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE)
