set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GAP_SPEF)] 1]
read_spef $::env(GAP_SPEF)
sta::set_path_divider /

# the sign-off helper sourced by the constraints propagates every clock when this is set
if {$::env(GAP_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
flow_read_sdc constraints/exu_ihp.func.sdc

set file [open $::env(GAP_OUT) w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  puts $file [join [list [format %.6f [expr {[$end slack] * 1e9}]] \
    [sta::get_full_name [$end pin]] \
    [sta::get_full_name [get_property $end startpoint]] \
    [$end check_role]] \t]
}
close $file
puts [format "worst setup %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
