foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal nets are left out, because at this scale they only hide the cells.
# The display takes one option when it runs without a window.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Nets/*} false} $::env(PICTURE_PNG)
