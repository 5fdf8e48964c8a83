# OUTLINE
# About 2,250 um2 of cells after scan and taps (TAPS = 6) at 58% utilization. The height
# (105.84 um) leaves the top an east band wide enough for the overlap banks and the logic on
# their west, and both sides are whole multiples of the track grid (0.432 and 2.16 um).
set tile_width 37.584
set tile_height 105.84
set core_margin_x 0.432
set core_margin_y 0.54

# ROUTING
# The tile keeps to M1-M6, since the top's M7 straps and signals cross it.
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# POWER GRID
set strap_pitch 5.4

# PLACEMENT
set place_density 0.68
set max_utilization 75
