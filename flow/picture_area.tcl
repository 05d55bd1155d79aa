foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# part of the layout (PICTURE_AREA, x0 y0 x1 y1 in um), as the whole picture
# shows it
save_image -width 1200 -area $::env(PICTURE_AREA) \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
