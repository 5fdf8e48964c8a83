set base_odb $::env(BASE_ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# CLEAN COPY
# The copy gets its supply pins connected again, so that each broken copy below fails for its own
# fault alone.
read_db $base_odb
global_connect
write_db $out_dir/clean.odb
set block [ord::get_db_block]

# DISCONNECTED SUPPLY PIN
set victim ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    set victim $inst
    break
  }
}
set pin_name "[$victim getName]/VDD"
$pin disconnect
write_db $out_dir/supply.odb
set channel [open $out_dir/supply.expect w]
puts $channel "$pin_name (no net)"
close $channel
[$victim findITerm VDD] connect [$block findNet VDD]

# MACRO OFF THE DIE
# A line-buffer SRAM is placed, fixed and supplied, 2 um east of the die.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef
set master [[ord::get_db] findMaster fakeram_32x46]
set macro [odb::dbInst_create $block $master ci_gate_macro]
set die [$block getDieArea]
$macro setLocation [expr {[$die xMax] + 2 * [$block getDbUnitsPerMicron]}] [$die yMin]
$macro setPlacementStatus FIRM
[$macro findITerm VDD] connect [$block findNet VDD]
[$macro findITerm VSS] connect [$block findNet VSS]
write_db $out_dir/macro.odb
