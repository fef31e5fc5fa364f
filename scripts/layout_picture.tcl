foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal nets are left out of a placed layout, because at this scale they
# only hide the cells. A routed layout keeps them. The display takes one
# option when it runs without a window.
if {[info exists ::env(PICTURE_WIRES)]} {
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Nets/*} false} $::env(PICTURE_PNG)
}
