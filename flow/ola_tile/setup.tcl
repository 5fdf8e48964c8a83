# OUTLINE
# 2,031 um2 of cells after scan and taps at 57.8% utilization. The height (101.52 um) leaves the
# top an east band wide enough for the kernel RAM and the overlap banks, and both sides are
# whole multiples of the track grid (0.432 and 2.16 um).
set tile_width 35.856
set tile_height 101.52
set core_margin_x 0.432
set core_margin_y 0.54

# ROUTING
# The tile keeps to M1-M6, since the top's M7 straps and signals cross it.
set signal_layers M2-M6
set clock_layers M4-M6

# POWER GRID
set strap_pitch 5.4

# PLACEMENT
set place_density 0.68
set max_utilization 75
