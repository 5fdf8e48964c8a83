# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L

# REPAIR MARGINS
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so hold is repaired with
# 10 ps to spare.
set setup_margin 10
set hold_margin 10

# CLOCK BALANCE
# aclk is divided 2:1 from clk outside the block, so the two are timed as one. The tree builder
# balances each clock alone, and at the top the register tree of clk came out about 200 ps
# later than that of aclk, so aclk gets buffers at its root until their mean arrivals meet.
set clock_balance [dict get {ola_tile {} ola_top {aclk clk}} $design]

# ROUTING
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rc_rules $platform_dir/rcx_patterns.rules

# Reads a stage after the tree, with propagated clocks and the port budgets against the tree's
# mean arrival. The SDC is read once a session, because OpenSTA can't replace an input delay
# that has a reference pin. Its set_load crashed OpenSTA after estimate_parasitics, so the SDC
# comes first, and the mean arrival is taken without wire parasitics.
proc load_built_stage {name} {
  global build_dir sdc_file
  read_db $build_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_parasitics
  set_wire_rc -clock -layer M5
  restrict_cells
  allow_slvt
}
