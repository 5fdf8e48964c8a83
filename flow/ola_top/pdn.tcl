# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the tile for the top's own cells. M7 straps cross the tiles and
# M8/M9 carry the supply from the chip, whose M9 straps are the block's supply pins.
# Sign-off read 4.47% of static drop on VDD and 4.39% on VSS for 2% (run top-r3). The worst nodes
# were the SRAMs', and the eight line RAMs' 25 mW in the west band also pulled its cells to 1.9%,
# with 2.5% at the band's east edge, 5 um of M2 rail from the last M5 strap (the next one falls in
# the tiles' halo). Solved again on that run's database and currents with each change (run ir-grid):
# - a pair of M5 straps at the west band's east edge;
# - M8 straps every 10.8 um, not 21.6, which halves the M7 runs from M8 down to M6 (M8 carries no
#   signals);
# - denser macro grids over the line RAMs and the overlap banks (below).
# Together they gave 1.20% on VDD and 1.40% on VSS.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 20.7 \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 cuts stand closer than the deck allows, and its V8 arrays break the wires
# check, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' M6 straps are their supply pins, joined from the M7 straps that cross them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ola_tile -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply pins are M4 bars, joined from the M5 straps that cross them. With the core grid
# alone, a line RAM (6.08 um wide) met one VDD strap of M5 and one of M7, and its current ran
# about 10 um along that M7 strap from the nearest M8 strap (run top-r3).
# - The line RAMs get M5 straps every 1.08 um, M6 every 2.16 um and M7 every 2.72 um, joined to
#   M8: little top wiring crosses them (57 um of M7 and 323 um of M5 in run top-r3).
# - The overlap banks get M5 every 2.16 um and M7 every 2.72 um and keep the core grid's M6: the
#   east band's wires cross them on M5 and M6 (3,734 um and 3,435 um in run top-r3) and on M7
#   hardly at all (365 um). Bank 3 at the east edge read 1.89% with M5 alone and 1.40% with M7.
# - The kernel and window RAMs keep the core grid (not among the worst in run top-r3).
define_pdn_grid -name lines -voltage_domains CORE -macro -cells fakeram_32x46 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid lines -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid lines -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid lines -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.3
add_pdn_connect -grid lines -layers {M4 M5}
add_pdn_connect -grid lines -layers {M5 M6}
add_pdn_connect -grid lines -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lines -layers {M7 M8}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 2.72 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
