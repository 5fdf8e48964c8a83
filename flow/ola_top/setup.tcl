# OUTLINE
# Four tile columns of 37.584 um with 12 um channels and two tile rows of 105.84 um around an
# 11.976 um spine give a 186.336 x 223.656 um array. With 5.88 um above and below it the die is
# 235.44 um high and 1.2 times as wide, which leaves a 25.056 um west band and a 71.136 um east
# band.
set die_width 282.528
set die_height 235.44
set core_margin 1.08
set keepout 30.0

# TILE ARRAY
set tile_width 37.584
set tile_height 105.84
set channel 12.0
set west_band 25.056
# The north row is R0 and the south row MX, so both face the spine with bit 0 of their buses.
# Each y is a whole number of M4 tracks from the die edge, a half track for the mirrored row.
set south_row_y 5.88
set spine 11.976
set north_row_y [expr {$south_row_y + $tile_height + $spine}]
set spine_center [expr {$south_row_y + $tile_height + $spine / 2}]
set east_band_x [expr {$west_band + 4 * $tile_width + 3 * $channel}]

# ROUTING
# M8 and M9 carry the supply, so top signals end at M7.
set signal_layers M2-M7
set clock_layers M4-M7

# GLOBAL ROUTE CAPACITY
# At 0.25 on every layer global route showed no overflow, yet the detailed router's first pass left
# 9,081 violations, three quarters of them on M2 and M3 (end-of-line keep-out, spacing, shorts) in
# the east band's densest cells (sign-off run 3). On that run's placement, global route still had no
# overflow on any layer with M2 at 0.65, M3 at 0.5 and M4 at 0.35, so capacity is not what the
# detailed router misses; what these values do is move 36% of the M2 demand and 25% of the M3
# demand to M4 to M7, which stay under 20% used, and leave M2 and M3 to the cells' pin access
# (run grt-calibration). The placer reads the same values.
set layer_adjustments {M2 0.65 M3 0.5 M4 0.35 M5 0.25 M6 0.25 M7 0.25}
set placement_layer_adjustments 1

# HOLD DELAY CELLS
# At global route in sign-off run 1, 3,233 BUFx2 stood in the 25 x 60 um west of the kernel RAM,
# whose cells there covered up to 87% of the area with 2,000 signal pins in 100 um2, and the
# router's first pass left 13,081 violations. After the tree of sign-off run 2, hold repair put
# 6,085 BUFx2 on 2,698 endpoints; with the kit's delay cells free for it, the same repair put
# 3,013 cells at the same slack and the densest 100 um2 held 1,424 pins (a test on that run's tree).
set hold_delay_cells {HB*xp67_ASAP7_75t_L}

# POWER GRID
set strap_pitch 5.4
# Halo of the macro grids around the tiles and SRAMs, and of the rows around every macro, in um.
set macro_halo 2.0

# PLACEMENT
# The free core is 13% used, yet at a density of 0.62 the east band's cells packed into a half disc
# at the kernel RAM's pin edge, up to 87% with the hold cells, while the north-east and the spine
# stayed empty (sign-off run 3). At 0.40 no bin of the placer holds more than 40% of cells, and
# detailed placement keeps one free site on each side of a cell, which gives the M2 and M3 pin
# access of neighbours room.
set place_density 0.40
set placement_padding 1
set max_utilization 80

# SYNTHESIS BUFFERS
# The synthesized fanout buffers of a wide net group loads from all over the die, so the placed
# reset trunk crossed the die four times (1.1 ns from the port to u_overlap.zones_done at global
# route, run top-7). They are taken out before placement and the nets are buffered again where the
# loads are.
set remove_synthesis_buffers 1
