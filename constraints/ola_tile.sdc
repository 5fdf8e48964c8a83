set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 889 shift 5000} $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {[info exists ::env(OLA_SCAN_FREE)] && $::env(OLA_SCAN_FREE)} {
  # The flow leaves scan_en free, so that placement and hold repair see the scan paths. It only
  # changes between shift and capture under the 5 ns test clock, so its paths get six cycles
  # here. Sign-off holds it constant in each mode instead.
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan shift: every scan flip-flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional operation: scan_en is low outside test
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Views for the top are written without drivers, because write_timing_model adds the clock
# driver's delay to every arc (OLA_NO_DRIVERS=1).
if {![info exists ::env(OLA_NO_DRIVERS)] || !$::env(OLA_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports *]

# PORT BUDGETS
# Every port meets a register of the top. The broadcast and the coefficient bus cross the top
# from the feeder and the loader, about 260 um of repeated wire at most, and the terms run from
# the tile's east edge to the reduction in the spine, so each side gets 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.4 * $period)}]

# column broadcast
set_input_delay {*}$outside -max $budget [get_ports {col_valid col_row_start col_zone_start col_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {col_valid col_row_start col_zone_start col_data[*]}]

# coefficient load
set_input_delay {*}$outside -max $budget [get_ports {coef_valid coef_index[*] coef_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {coef_valid coef_index[*] coef_data[*]}]

# term out
set_output_delay {*}$outside -max $budget [get_ports {term_valid term_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {term_valid term_data[*]}]

# reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
