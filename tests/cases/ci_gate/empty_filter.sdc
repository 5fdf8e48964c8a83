# The broadcast bus has no outputs, so the filter leaves nothing, and STA says nothing
set_output_delay -clock clk -max 100 [get_ports -filter "direction == output" col_data*]
