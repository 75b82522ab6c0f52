source flow/open.tcl

# taps at the row ends and on slice boundaries no further apart than the kit's
# distance, so that they never split the space of a datapath register; IHP needs none
if {$flow_tap_cell ne ""} {
  set master [[ord::get_db] findMaster $flow_tap_cell]
  set geometry [flow_geometry $block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set pitch [dict get $geometry pitch]
  set x0 [dict get $geometry x0]
  set x1 [expr {[dict get $geometry x1] - [$master getWidth]}]
  set step [expr {int($flow_tap_distance * $units / $pitch) * $pitch}]
  set columns {}
  for {set x $x0} {$x < $x1} {incr x $step} {
    lappend columns $x
  }
  lappend columns $x1

  set count 0
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    foreach x $columns {
      set tap [odb::dbInst_create $block $master "TAP_${count}"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr count
    }
  }
  puts "taps $count, [llength $columns] a row, [expr {double($step) / $units}] um apart"
}

write_db $::env(FLOW_DB)
