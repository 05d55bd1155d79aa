foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the lower supply straps, without the wide top straps
save_image -width 1200 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
