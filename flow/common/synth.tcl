yosys -import
source [file dirname [info script]]/platform.tcl

proc env_list {name} {
  expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period $::env(PERIOD)
file mkdir $out_dir/reports

# LIBRARIES
set libs [cell_libs SS L]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name $sram_masters {
  read_liberty -overwrite -setattr liberty_cell -lib [sram_lib $name]
}

# SOURCES
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions]
foreach module [env_list BLACKBOX] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# KEPT COPIES
# A register whose wire is marked keep is a copy that stands beside its own loads (a reset stage, an
# aclk phase sample). Its cell is marked too, or opt_merge folds the copies into one.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i
regexp {(\d+) objects} [yosys tee -q -s result.string select -count w:* a:keep %i %ci1 t:\$dff %i] -> kept_copies

# A blackboxed block is instantiated with its localparams as parameters, which its LEF and Liberty
# don't know, so they are dropped.
foreach module [env_list BLACKBOX] {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# ABC runs once, after flip-flop mapping, against the clock period. The adders get a
# Kogge-Stone carry chain and the multipliers a Booth tree; the platform's full-adder map is
# left out because its FAx1 and HAxp5 chains are slow at this size.
synth -top $design -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# REGISTER NAMES
# Flip-flops are named after their register before opt -purge drops the register's wire for an
# alias of it.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# MAPPING
dfflibmap -liberty [lindex $libs end] {*}[concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
opt

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc -D $period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints \
  {*}[concat {*}[lmap lib $libs {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]

# Every kept copy must still be a register of its own.
regexp {(\d+) objects} [yosys tee -q -s result.string select -count a:keep t:*DFF* %i] -> mapped_copies
puts "kept copies: $kept_copies before synthesis, $mapped_copies after"
if {$mapped_copies != $kept_copies} {
  error "synthesis kept $mapped_copies of $kept_copies register copies marked keep"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
