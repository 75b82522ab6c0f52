source flow/open.tcl

set units [[$block getTech] getDbUnitsPerMicron]
set geometry [flow_geometry $block]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set pitch [expr {double([dict get $geometry pitch]) / $units}]
set slice_x0 [expr {double([dict get $geometry x0]) / $units}]
set control_x0 [expr {double([dict get $geometry control]) / $units}]
set control_x1 [expr {double([dict get $geometry x1]) / $units}]
set core_y0 [expr {double([dict get $geometry y0]) / $units}]
set core_y1 [expr {double([dict get $geometry y1]) / $units}]

proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc place {name layer x y} {
  global block units flow_pin_length
  set width [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $units}]
  set direction [[[$block getTech] findLayer $layer] getDirection]
  if {$direction eq "VERTICAL"} {
    set size [list $width $flow_pin_length]
  } else {
    set size [list $flow_pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# ports by edge, in port order
set edges {north {} south {} east {} west {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $name]
  if {$edge eq ""} {
    error "port $name has no edge in the pin plan"
  }
  dict lappend edges $edge $name
}

# slice buses bit over slice, then control fields over the control column
foreach edge {south north} {
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set buses {}
  set control {}
  set centre {}
  foreach name [lsort -dictionary [dict get $edges $edge]] {
    lassign [pin_key $name] base bit
    if {$base in $flow_pin_slices} {
      if {$base ni $buses} {
        lappend buses $base
      }
    } elseif {$name in $flow_pin_centre} {
      lappend centre $name
    } else {
      lappend control $name
    }
  }
  set count [llength $buses]
  foreach name [dict get $edges $edge] {
    lassign [pin_key $name] base bit
    set index [lsearch -exact $buses $base]
    if {$index >= 0} {
      set x [expr {$slice_x0 + ($bit + double($index + 1) / ($count + 1)) * $pitch}]
      place $name $flow_pin_layer_vertical $x $y
    }
  }
  set step [expr {($control_x1 - $control_x0) / ([llength $control] + 1)}]
  set x $control_x0
  foreach name $control {
    set x [expr {$x + $step}]
    place $name $flow_pin_layer_vertical $x $y
  }
  set x [expr {$die_width / 2.0 - $pitch / 2.0 * ([llength $centre] - 1)}]
  foreach name $centre {
    place $name $flow_pin_layer_vertical $x $y
    set x [expr {$x + $pitch}]
  }
}

# east and west edges spread over the core height
foreach edge {east west} {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set names [lsort -dictionary [dict get $edges $edge]]
  set step [expr {($core_y1 - $core_y0) / ([llength $names] + 1)}]
  set y $core_y0
  foreach name $names {
    set y [expr {$y + $step}]
    place $name $flow_pin_layer_horizontal $x $y
  }
}

write_db $::env(FLOW_DB)
