# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L

# REPAIR MARGINS
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so hold is repaired with
# 10 ps to spare.
set setup_margin 10
set hold_margin 10

# Hold repair after the tree stopped the top's flow at 20% of the instances (RSZ-0060, 6,469
# buffers), mostly on scan hops between leaf clusters and on the aclk writes into the kernel
# RAM's 50 ps hold. It gets 30% there, and each later call counts its own buffers.
set tree_hold_buffer_percent 30

# TILE CLOCK BRANCH
# The tile's slow view gives 170 ps from its clock pin to its registers (max_clock_tree_path).
# A tree driver is chosen by its miss of that target in ps plus its distance in um times the
# weight, so a driver 10 um closer may arrive 10 ps further off. No two tiles share a driver,
# or one net would span the array.
set tile_latency 170
set tile_wire_weight 1.0

# CLOCK BALANCE
# aclk is divided 2:1 from clk outside the block, so the two are timed as one. The tree builder
# balances each clock alone, and at the top the register tree of clk came out about 200 ps
# later than that of aclk, so aclk gets buffers at its root until their mean arrivals meet.
set clock_balance [dict get {ola_tile {} ola_top {aclk clk}} $design]

# ROUTING
# Fillers of each flavour that repair may use: with LVT fillers alone the top's final stage stopped
# at its SLVT cells (DPL-0050, sign-off run 3).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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

# PORT NAMES
# write_verilog writes a net under its own name, so a net that carries a port's name without being
# on that port is shorted to it. The top's constant net scan_out[0], named before the scan chains
# were stitched, drives s_axi_rdata[16], and the netlist that sign-off wrote from the top's final
# database shorted the two ports (structure, sign-off run 3). Such a net is renamed.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
      set name [$port getName]_net
      for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
        set name [$port getName]_net$index
      }
      $net rename $name
      puts "net [$port getName] is not on its port, and is renamed $name"
    }
  }
}

# SUPPLIES OF KEPT CELLS
# global_connect skips cells marked dont_touch (ODB-0383), so the rst_n port buffers kept at their
# pin had no supply nets in the top's final database (grid pins, sign-off run 3). They are freed
# for the connection and marked again.
proc connect_all_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "supplies: [llength $kept] kept cells connected"
}
