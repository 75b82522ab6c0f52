source flow/open.tcl

set geometry [flow_geometry $block]
set row_height [dict get $geometry row_height]
set site_width [dict get $geometry site_width]
set y0 [dict get $geometry y0]

set rows {}
foreach row [$block getRows] {
  dict set rows [expr {([[$row getBBox] yMin] - $y0) / $row_height}] $row
}

# occupied x intervals of each row, from the taps already placed
set occupied {}
proc occupy {index x0 x1} {
  global occupied
  dict lappend occupied $index [list $x0 $x1]
}
proc is_free {index x0 x1} {
  global occupied
  if {![dict exists $occupied $index]} {
    return 1
  }
  foreach interval [dict get $occupied $index] {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy [expr {($y - $y0) / $row_height}] [$box xMin] [$box xMax]
  }
}

# registers of each band and bit, in the order of the table
set groups {}
set owner {}
set order 0
foreach entry $flow_registers {
  lassign $entry pattern band anchor
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set slice [register_slice $entry [$inst getName]]
    if {![llength $slice]} {
      continue
    }
    if {[dict exists $owner [$inst getName]]} {
      error "[$inst getName] matches both [dict get $owner [$inst getName]] and $pattern"
    }
    dict set owner [$inst getName] $pattern
    lassign $slice bit entry_index
    dict lappend groups [list $band $bit] [list $order $entry_index $anchor $inst]
    incr found
  }
  if {$found == 0} {
    error "register pattern $pattern matches nothing"
  }
  puts "$pattern: $found registers in band $band"
  incr order
}

# place each group in its slice and band: registers packed against the band edge that
# their entry names, the others in rows spread over the rest of the band
set placed 0
dict for {key members} $groups {
  lassign $key band bit
  lassign [dict get $geometry bands $band] first last
  lassign [slice_range $geometry $bit] slice_x0 slice_x1
  if {$slice_x1 > [dict get $geometry x1]} {
    error "bit $bit of band $band lies beyond the core"
  }
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]

  set width 0
  foreach member $members {
    set width [expr {max($width, [[[lindex $member 3] getMaster] getWidth])}]
  }
  set columns [expr {max(1, ($slice_x1 - $slice_x0) / $width)}]
  set span [expr {$columns * $width}]
  set start [expr {$slice_x0 + (($slice_x1 - $slice_x0 - $span) / 2 / $site_width) * $site_width}]

  set lines {}
  foreach anchor {south north spread} {
    set count [llength [lsearch -all -index 2 $members $anchor]]
    dict set lines $anchor [expr {($count + $columns - 1) / $columns}]
  }
  set needed [expr {[dict get $lines south] + [dict get $lines north] + [dict get $lines spread]}]
  set available [expr {$last - $first}]
  if {$needed > $available} {
    error "band $band holds $available rows, bit $bit needs $needed"
  }
  set spread_first [expr {$first + [dict get $lines south]}]
  set spread_rows [expr {$available - [dict get $lines south] - [dict get $lines north]}]

  set counts {south 0 north 0 spread 0}
  foreach member $members {
    lassign $member order entry_index anchor inst
    set index [dict get $counts $anchor]
    dict incr counts $anchor
    set line [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    switch $anchor {
      south {set row_index [expr {$first + $line}]}
      north {set row_index [expr {$last - 1 - $line}]}
      default {set row_index [expr {$spread_first + int(($line + 0.5) * $spread_rows / [dict get $lines spread])}]}
    }
    set inst_width [[$inst getMaster] getWidth]
    set x [expr {$start + $column * $width}]

    # slide along the slice past any tap, then try the neighbouring rows
    set candidates [list $x]
    for {set step $site_width} {$step < $slice_x1 - $slice_x0} {incr step $site_width} {
      lappend candidates [expr {$x + $step}] [expr {$x - $step}]
    }
    set tries [list $row_index]
    for {set step 1} {$step < $available} {incr step} {
      lappend tries [expr {$row_index + $step}] [expr {$row_index - $step}]
    }
    set done 0
    foreach try $tries {
      if {$try < $first || $try >= $last} {
        continue
      }
      foreach candidate $candidates {
        if {$candidate < $slice_x0 || $candidate + $inst_width > $slice_x1} {
          continue
        }
        if {[is_free $try $candidate [expr {$candidate + $inst_width}]]} {
          set row [dict get $rows $try]
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [expr {$y0 + $try * $row_height}]
          $inst setPlacementStatus FIRM
          occupy $try $candidate [expr {$candidate + $inst_width}]
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "no room for [$inst getName] in slice $bit, row $row_index"
    }
    incr placed
  }
}
puts "datapath registers placed and fixed: $placed"

write_db $::env(FLOW_DB)
