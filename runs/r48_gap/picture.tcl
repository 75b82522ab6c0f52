source flow/geometry.tcl
read_db $::env(GAP_DB)
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# slice and band of a point in the flow's floorplan
set geometry [flow_geometry $block]
proc slice_band {x y} {
  global geometry units
  set slice [expr {int(($x * $units - [dict get $geometry x0]) / [dict get $geometry pitch])}]
  set place none
  dict for {band range} [dict get $geometry bands] {
    if {$y * $units >= [lindex $range 2] && $y * $units < [lindex $range 3]} {
      set place $band
    }
  }
  return [list $slice $place]
}

# place of every cell on the four worst paths, and the half perimeter of the net each one drives
set input [open $::env(GAP_CELLS)]
gets $input
set output [open $::env(GAP_PLACES) w]
puts $output "endpoint\tstep\tinstance\tcell\tload\tdelay\tx\ty\tslice\tband\tnet\thpwl"

# highlight groups in the order of the paths (red, yellow, magenta, green)
set colours {4 1 3 0}
set groups {}
while {[gets $input line] >= 0} {
  lassign [split $line \t] end step name pin cell load delay
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set net [[$inst findITerm $pin] getNet]
  set span [$net getTermBBox]
  set hpwl [expr {([$span dx] + [$span dy]) / double($units)}]
  puts $output [join [list $end $step $name $cell $load $delay [format %.1f $x] [format %.1f $y] {*}[slice_band $x $y] [$net getName] [format %.0f $hpwl]] \t]
  if {![dict exists $groups $end]} {
    dict set groups $end [lindex $colours [dict size $groups]]
  }
  dict lappend names $end [$inst getName] [$net getName]
  dict lappend corners $end [list $x $y]
}
close $input
close $output

# the database keeps brackets escaped, which select would read as a pattern
proc pattern {name} {
  string map {\\[ ?? \\] ??} $name
}

# each path in its own colour with the nets it drives, and a straight line from its start to its end
set script "gui::set_display_controls {Nets/*} visible false\n"
append script "gui::set_display_controls {Shape Types/Pins} visible false\n"
dict for {end group} $groups {
  foreach {inst net} [dict get $names $end] {
    append script "select -type Inst -name [list [pattern $inst]] -highlight $group\n"
    append script "select -type Net -name [list [pattern $net]] -highlight $group\n"
  }
  set first [lindex [dict get $corners $end] 0]
  set last [lindex [dict get $corners $end] end]
  append script "gui::add_ruler [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1] {} ruler$group 1\n"
}
append script "save_image -resolution $::env(GAP_RESOLUTION) $::env(GAP_PICTURE)\nexit\n"
gui::show $script false
