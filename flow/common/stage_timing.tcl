source [file dirname [info script]]/signoff_session.tcl

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(STAGE_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(STAGE_REPORT)
puts [format "STAGE TIMING %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
