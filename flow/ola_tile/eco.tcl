# ECO ON THE ROUTED TILE
# The tile has met timing after routing in every run so far, so one round with the top's margins
# is enough, and it usually finds nothing to repair and passes the database through unchanged.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_rounds 1

# Endpoints that repair_hold leaves take delay cells of this kind (built.tcl, mend_hold).
set hold_mend_cell HB4xp67_ASAP7_75t_L
