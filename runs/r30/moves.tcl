# probe: how far cells moved between two stages' databases, and each one's total half-perimeter wire length
source flow/ihp/settings.tcl
read_db $::env(FLOW_A)
set block [ord::get_db_block]
array set pos {}
foreach inst [$block getInsts] { set l [$inst getLocation]; set pos([$inst getName]) $l }
proc hpwl {block} {
  set t 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set its [$net getITerms]
    if {[llength $its] < 2} continue
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach it $its { set r [$it getAvgXY]; set x [lindex $r 1]; set y [lindex $r 2]
      if {$x<$x0} {set x0 $x}; if {$x>$x1} {set x1 $x}; if {$y<$y0} {set y0 $y}; if {$y>$y1} {set y1 $y} }
    set t [expr {$t + ($x1-$x0) + ($y1-$y0)}]
  }
  return [expr {$t/1000.0/1e6}]
}
puts [format "A hpwl %.3f m" [hpwl $block]]
set db2 [odb::dbDatabase_create]
odb::read_db $db2 $::env(FLOW_B)
set b2 [[$db2 getChip] getBlock]
set hist {0 0 0 0 0 0}
set lims {5 20 50 100 200}
set moved 0; set common 0
foreach inst [$b2 getInsts] {
  set n [$inst getName]
  if {![info exists pos($n)]} continue
  incr common
  set l [$inst getLocation]; set p $pos($n)
  set d [expr {(abs([lindex $l 0]-[lindex $p 0]) + abs([lindex $l 1]-[lindex $p 1]))/1000.0}]
  set k 0; foreach lim $lims { if {$d > $lim} {incr k} }
  lset hist $k [expr {[lindex $hist $k]+1}]
}
puts "common $common; moved (manhattan um) <=5, 5-20, 20-50, 50-100, 100-200, >200: $hist"
puts [format "B hpwl %.3f m" [hpwl $b2]]
