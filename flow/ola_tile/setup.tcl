# OUTLINE
# 2,075 um2 of cells after scan and taps at 58% utilization. The height follows from the top's
# east band (97.2 um), and both sides are whole multiples of the track grid (0.432 and 2.16 um).
set tile_width 38.016
set tile_height 97.2
set core_margin_x 0.432
set core_margin_y 0.54

# POWER GRID
set strap_pitch 5.4

# PLACEMENT
set place_density 0.68
set max_utilization 75
