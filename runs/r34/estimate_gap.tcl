# probe of run r34 (not part of the flow): setup of the layout that r33's ECO kept, timed on its
# own extracted wires and then on placement estimates of every net
# FLOW_KIT=ihp FLOW_IN=build/flow/ihp/eco.odb PROBE_REPORTS=build/flow/ihp/reports FLOW_SCAN_FREE=1 openroad -exit -no_init -threads 4 runs/r34/estimate_gap.tcl
source flow/open.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_ihp.func.sdc
set r $::env(PROBE_REPORTS)
foreach corner $flow_corners { read_spef -corner $corner $r/eco_changed_$corner.spef }
puts "probe: extracted setup [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]"
report_checks -path_delay max -group_path_count 1 -format full -fields {cap slew} > $r/../probe_extracted.rpt
est::set_parasitics_src placement
estimate_parasitics -placement
puts "probe: placement-estimated setup [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]"
report_checks -path_delay max -group_path_count 1 -format full -fields {cap slew} > $r/../probe_placement.rpt
