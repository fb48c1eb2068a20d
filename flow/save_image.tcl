foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins at 2 um a pixel, without the supply grid, which would hide the cells.
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
