# placement
export PLACE_DENSITY = 0.60
