# probe: wire capacitance of a sample of signal nets, estimated from placement and extracted,
# on r27's routed IHP layout at the slow corner
set flow_corners slow
source flow/open.tcl
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set nets {}
set i 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  if {[regexp {[][\\$]} [$net getName]]} continue
  if {[incr i] % 20} continue
  lappend nets [$net getName]
}
proc wirecaps {names} {
  set r {}
  foreach n $names {
    utl::redirectStringBegin
    report_net -digits 4 $n
    set t [utl::redirectStringEnd]
    if {[regexp {Wire capacitance: *([0-9.]+(?:e-?[0-9]+)?)} $t -> c]} { lappend r $c } else { lappend r NA }
  }
  return $r
}
estimate_parasitics -placement
set est [wirecaps $nets]
read_spef $::env(SPEF)
set ext [wirecaps $nets]
set f [open $::env(OUT) w]
foreach n $nets e $est xc $ext {
  set net [$block findNet $n]
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach it [$net getITerms] { set r [$it getAvgXY]; set x [lindex $r 1]; set y [lindex $r 2]
    if {$x<$x0} {set x0 $x}; if {$x>$x1} {set x1 $x}; if {$y<$y0} {set y0 $y}; if {$y>$y1} {set y1 $y} }
  set len [expr {(($x1-$x0)+($y1-$y0))/1000.0}]
  puts $f "$n $e $xc $len [llength [$net getITerms]]"
}
close $f
