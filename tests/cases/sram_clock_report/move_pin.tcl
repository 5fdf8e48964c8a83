# The kernel RAM's clock pin moved past its gate, onto the net that clocks the gate, as a flow that
# hangs the macro pins on the tree would leave it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set pin [[$block findInst u_kernel.u_macro] findITerm clk]
set gate [$block findInst u_kernel.u_clock_gate.g_cell.u_icg]
set net [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $net
write_db $::env(BAD_ODB)
puts "moved u_kernel.u_macro/clk onto [$net getName]"
