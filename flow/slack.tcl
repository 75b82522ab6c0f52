# slack after the stage, over both corners
set report $::env(FLOW_OUT)/reports/${stage}_timing.txt
set file [open $report w]
puts $file "$stage, corners $flow_corners, [ord::get_db_block] [llength [[ord::get_db_block] getInsts]] instances"
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
