# probe: placement density in bins of 54 x 45.36 um (stdcell area over bin area, fillers left out)
source flow/ihp/settings.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set u 1000.0
set bw 54.0; set bh 45.36
set nx [expr {int(ceil(2162.16/$bw))}]; set ny [expr {int(ceil(540.54/$bh))}]
array set a {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isFiller]} continue
  set bb [$inst getBBox]
  set x0 [expr {[$bb xMin]/$u}]; set y0 [expr {[$bb yMin]/$u}]; set x1 [expr {[$bb xMax]/$u}]; set y1 [expr {[$bb yMax]/$u}]
  # split over bins
  for {set i [expr {int($x0/$bw)}]} {$i <= int(($x1-1e-6)/$bw)} {incr i} {
    for {set j [expr {int($y0/$bh)}]} {$j <= int(($y1-1e-6)/$bh)} {incr j} {
      set ox [expr {min($x1,($i+1)*$bw)-max($x0,$i*$bw)}]
      set oy [expr {min($y1,($j+1)*$bh)-max($y0,$j*$bh)}]
      set k "$i,$j"
      if {![info exists a($k)]} {set a($k) 0}
      set a($k) [expr {$a($k)+$ox*$oy}]
    }
  }
}
for {set j [expr {$ny-1}]} {$j >= 0} {incr j -1} {
  set row [format "%6.1f " [expr {$j*$bh}]]
  for {set i 0} {$i < $nx} {incr i} {
    set k "$i,$j"
    set v [expr {[info exists a($k)] ? $a($k)/($bw*$bh) : 0}]
    append row [format "%3d" [expr {int(round($v*100))}]]
  }
  puts $row
}
