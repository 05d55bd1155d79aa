foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the lower supply straps, without the wide top straps;
# PICTURE_AREA (x0 y0 x1 y1 in um) shows part of the layout
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width 1200 {*}$area \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_FILE)
