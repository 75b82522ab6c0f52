# buffers after weak gates: every output pin on the worst path to each violating endpoint, other
# than a buffer's or an inverter's, whose slew exceeds min_slew (kit units) drives a new buffer of
# type buffer, placed at its cell's origin, which takes over the pin's loads; the new cells and
# nets are named from prefix, and the count of buffers is returned
proc flow_buffer_weak_drivers {min_slew buffer prefix} {
  set block [ord::get_db_block]
  set names {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      dict set names [get_full_name [get_property $point pin]] 1
    }
  }
  # the pins are read once the paths are listed: reading a pin's slew between paths
  # invalidated them (a crash in PathExpanded)
  set drivers {}
  foreach name [dict keys $names] {
    # a port on the path is no gate's output (get_pins stops on it)
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
    if {[get_property $pin slew_max] > $min_slew} {
      lappend drivers $name
    }
  }
  set count 0
  foreach name $drivers {
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $buffer \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  return $count
}
