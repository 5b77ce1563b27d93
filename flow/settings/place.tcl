# placement
set place_density 0.60
