# openroad -exit scripts/layout_picture.tcl, with PICTURE_LEFS (technology
# first), PICTURE_DEF, PICTURE_FILE and PICTURE_WIDTH (pixels) set; under
# QT_QPA_PLATFORM=offscreen it needs no display.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires, without the supply straps over them
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
