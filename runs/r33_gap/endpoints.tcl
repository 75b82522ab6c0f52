source flow/timing.tcl

# worst setup path of each endpoint, as the sign-off lists them in sta.tsv
set file [open $::env(GAP_OUT) w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  puts $file [join [list [format %.6f [expr {[$end slack] * 1e9}]] \
    [sta::get_full_name [$end pin]] \
    [sta::get_full_name [get_property $end startpoint]] \
    [$end check_role]] \t]
}
close $file
puts [format "worst setup %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
