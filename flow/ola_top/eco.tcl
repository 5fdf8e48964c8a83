# ECO ON THE ROUTED TOP
# The routed top is repaired on its own extracted parasitics, which are those that sign-off reads,
# so the margins are small: 5 ps for setup at SS and for hold at FF. Each round routes again only
# the nets that its repair touched. A later round takes what the earlier round's new wires moved:
# in run 13a the first round's route made the clock of u_tile[7] 23 ps later (a root wire of clk
# routed again) and the second round repaired 812 endpoints. A later round runs only while the
# session misses setup or hold (route.tcl).
set eco_setup_margin 5
set eco_hold_margin 5
set eco_rounds 3

# Endpoints that repair_hold leaves take delay cells of this kind (built.tcl, mend_hold).
set hold_mend_cell HB4xp67_ASAP7_75t_L

# Drivers within 10% of the slew limit are sized up, since repair_design changes nothing on
# extracted parasitics (built.tcl). The tile's ECO stays a pass-through on its signed-off database.
set eco_slew_sizing 1

# Nets whose slew at a load comes from their wire are split by a buffer halfway to the far loads
# (built.tcl, split_slow_nets). Run 14a's sign-off found 24 pins over the kit's 320 ps at FF on two
# such nets, which sizing had left.
set eco_slew_split_cell BUFx6f_ASAP7_75t_L

# Port registers, the scan chains' ends among them, whose clock arrives more than
# port_register_window from the mean move to a nearby leaf nearer it, on the extracted parasitics
# (clock.tcl, center_port_registers). In run 13b sign-off read u_apodize.sum[14]_reg, the first
# register of a chain, 55.6 ps after the mean at SS, where the port skew allows 44.45 ps: the tree
# stage had not counted chain ends, and its estimate had put the register within the window.
proc eco_clock_repair {} {
  center_port_registers 1
}
