# ECO ON THE ROUTED TOP
# The routed top is repaired on its own extracted parasitics, which are those that sign-off reads,
# so the margins are small: 5 ps for setup at SS and for hold at FF. Each round routes again only
# the nets that its repair touched. A second round takes what the first round's new wires moved.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_rounds 2
