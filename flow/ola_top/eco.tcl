# ECO ON THE ROUTED TOP
# The routed top is repaired on its own extracted parasitics, which are those that sign-off reads,
# so the margins are small: 5 ps for setup at SS and for hold at FF. Each round routes again only
# the nets that its repair touched. A second round takes what the first round's new wires moved.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_rounds 2

# Drivers within 10% of the slew limit are sized up, since repair_design changes nothing on
# extracted parasitics (built.tcl). The tile's ECO stays a pass-through on its signed-off database.
set eco_slew_sizing 1
