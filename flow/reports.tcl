# utilization of the core, of each band and of the control column
set units [[$block getTech] getDbUnitsPerMicron]
set geometry [flow_geometry $block]
set core_width [expr {[dict get $geometry x1] - [dict get $geometry x0]}]
set core_height [expr {[dict get $geometry y1] - [dict get $geometry y0]}]
set control [dict get $geometry control]

set area_total 0.0
set area_control 0.0
set cells 0
set slvt 0
dict for {band range} [dict get $geometry bands] {
  set area_band($band) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set area_total [expr {$area_total + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {band range} [dict get $geometry bands] {
    lassign $range first last band_y0 band_y1
    if {$y >= $band_y0 && $y < $band_y1} {
      set area_band($band) [expr {$area_band($band) + $area}]
    }
  }
  if {$x >= $control} {
    set area_control [expr {$area_control + $area}]
  }
}

set report [open $::env(FLOW_OUT)/reports/placement.txt w]
puts $report [format "cells %d, cell area %.1f um2" $cells [expr {$area_total / $units / $units}]]
puts $report [format "utilization %.1f%%" [expr {100.0 * $area_total / $core_width / $core_height}]]
dict for {band range} [dict get $geometry bands] {
  lassign $range first last band_y0 band_y1
  puts $report [format "band %-8s %.1f%%" $band [expr {100.0 * $area_band($band) / $core_width / ($band_y1 - $band_y0)}]]
}
puts $report [format "control column %.1f%%" [expr {100.0 * $area_control / ([dict get $geometry x1] - $control) / $core_height}]]
if {$slvt} {
  puts $report [format "slvt cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
}
close $report
