# probe: the output nets of the cells on the worst routed path: pins' box and estimated load, per stage
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
estimate_parasitics -placement
foreach name {u_mdu.done_negate_q$_DFFE_PP_ _096830_ _096832_ _097024_ _097317_ _097327_ place22163 _097331_ _097333_ _097338_ _097340_ _097345_ place20710 _097347_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts [format "%-28s missing" $name]; continue }
  set m [[$inst getMaster] getName]
  set loc [$inst getLocation]
  set out ""
  foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
  set xs {}; set ys {}
  foreach it [$out getITerms] { set b [[$it getInst] getLocation]; lappend xs [lindex $b 0]; lappend ys [lindex $b 1] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set w [expr {([lindex $xs end]-[lindex $xs 0])/1000.0}]; set h [expr {([lindex $ys end]-[lindex $ys 0])/1000.0}]
  set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  set net [get_nets -of_objects $pin]
  set cap [get_property $pin slew_max]
  puts [format "%-28s %-18s at %7.1f %6.1f  net %-20s pins %2d box %6.1f x %5.1f um slew %s" $name $m [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}] [$out getName] [llength [$out getITerms]] $w $h $cap]
}
