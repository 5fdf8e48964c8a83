# CLOCK STRUCTURE
# clk reaches every register of the tile through one tree from its pin, the slices' clock gates
# included, and the tree is balanced over all of them. The tile has no macro and no second clock,
# so nothing is hung on the tree afterwards. Its insertion (about 170 ps at the slow corner) is
# what the top allows for when it hangs the tile's clock pin.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_balance {}
