source [file dirname [info script]]/setup.tcl
source $flow_dir/common/built.tcl
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)
