# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L

# REPAIR MARGINS
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so hold is repaired with
# 10 ps to spare.
set setup_margin 10
set hold_margin 10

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
