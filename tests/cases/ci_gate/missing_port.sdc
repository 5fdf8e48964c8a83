# col_enable is not a port of the tile
set_input_delay -clock clk -max 100 [get_ports col_enable]
