# openroad -exit scripts/picture.tcl under QT_QPA_PLATFORM=offscreen, with PICTURE_LEFS, PICTURE_DEF,
# PICTURE_PNG, PICTURE_WIDTH (pixels) and PICTURE_HIDE (layers) set
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the layers in PICTURE_HIDE stay hidden, so that the cells and the upper straps show
set options {}
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
