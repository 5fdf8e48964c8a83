set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period [dict get {func 889 shift 5000} $mode]
set aclk_period [dict get {func 1778 shift 5000} $mode]

# CLOCKS
# aclk is divided 2:1 from clk outside the block with coinciding rising edges, so both are
# defined at their ports with edges from time zero and timed together. Their crossings are
# synchronous paths and keep full setup and hold checks.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# The chip may deliver aclk up to 30 ps from clk at the pins, either way, so every crossing
# carries that skew on top of the uncertainty of its own clock.
set pin_skew 30
set_clock_uncertainty -setup [expr {27 + $pin_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup [expr {27 + $pin_skew}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks aclk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
if {[info exists ::env(OLA_SCAN_FREE)] && $::env(OLA_SCAN_FREE)} {
  # The flow leaves scan_en free, so that placement and hold repair see the scan paths. It only
  # changes between shift and capture under the 5 ns test clock, so its paths get six cycles
  # here. Sign-off holds it constant in each mode instead. The hold cycles count in the
  # capturing clock, or at aclk registers the hold edge lands 2.5 aclk cycles late.
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold -end 5 -from [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan shift: every scan flip-flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional operation: scan_en is low outside test
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# RASTER
# Both directions of the handshake have the raster's budget.
set_input_delay {*}$clk_outside -max 355 [get_ports {rin_valid rin_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rin_valid rin_data[*]}]
set_output_delay {*}$clk_outside -max 355 [get_ports rin_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports rin_ready]

# INTENSITY
set_input_delay {*}$clk_outside -max 400 [get_ports iout_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports iout_ready]
set_output_delay {*}$clk_outside -max 400 [get_ports {iout_valid iout_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {iout_valid iout_data[*]}]

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$aclk_outside -max 890 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 890 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# RESETS
# rst_n feeds only its register beside the pin, so it gets the 40% of the other inputs. aresetn
# gates the AXI handshake outputs directly, which already take 890 ps outside, so the chip brings
# it in within 15% of the aclk period from a synchronizer beside the block.
set_input_delay {*}$clk_outside -max [expr {round(0.4 * $clk_period)}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$aclk_outside -max [expr {round(0.15 * $aclk_period)}] [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]

# SCAN
# Chain 15 holds the aclk flip-flops and the other chains the clk flip-flops, so no chain mixes
# the clocks. The chip's test controller is given 40% of the period on each side.
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max [expr {round(0.4 * $clk_period)}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {round(0.4 * $clk_period)}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$aclk_outside -max [expr {round(0.4 * $aclk_period)}] [get_ports {scan_in[15]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$aclk_outside -max [expr {round(0.4 * $aclk_period)}] [get_ports {scan_out[15]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[15]}]
