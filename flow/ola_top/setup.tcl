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
set layer_adjustment 0.25

# HOLD DELAY CELLS
# At global route in sign-off run 1, 3,233 BUFx2 stood in the 25 x 60 um west of the kernel RAM,
# whose cells there covered up to 87% of the area with 2,000 signal pins in 100 um2, and the
# router's first pass left 13,081 violations. After the tree of sign-off run 2, hold repair put
# 6,085 BUFx2 on 2,698 endpoints; with the kit's delay cells free for it, the same repair put
# 3,013 cells at the same slack and the densest 100 um2 held 1,424 pins (a test on that run's tree).
set hold_delay_cells {HB*xp67_ASAP7_75t_L}

# DETAILED ROUTE
# A pass of the router over the top took 28 to 47 minutes at 8 threads and left 13,081, 3,610 and
# then 3,683 violations after its first three (sign-off run 1). With the delay cells, the first
# pass took over 50 minutes at 4 threads (a test on the global routes of sign-off run 3). The top
# gets the first pass alone, so that a whole sign-off run ends in under five hours; what it leaves is in
# the router's report and judged by sign-off's drc and lvs.
set droute_end_iter 0

# POWER GRID
set strap_pitch 5.4
# Halo of the macro grids around the tiles and SRAMs, and of the rows around every macro, in um.
set macro_halo 2.0

# PLACEMENT
set place_density 0.62
set max_utilization 80

# PORT GATING
# rin_ready and iout_valid are ANDed with rst_n at the ports (the interface holds them low while
# rst_n is low). Placed as loads of the reset trunk, the two gates hung seven repeaters down it
# (310 ps of a 374 ps port-to-port budget, run top-6), so they get a driver of their own from the
# rst_n port.
set port_gating {rst_n {rin_ready iout_valid}}

# SYNTHESIS BUFFERS
# The synthesized fanout buffers of rst_n group loads from all over the die, so the placed reset
# trunk crossed the die four times (1.1 ns from the port to u_overlap.zones_done at global route,
# run top-7). They are taken out before placement and the nets are buffered again where the loads are.
set remove_synthesis_buffers 1
