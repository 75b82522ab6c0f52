# Fanout of signal nets after timing repair. IHP's liberty limits every output to 8 loads.
# Electrical repair keeps to it, but setup repair removes buffers afterwards and merges their
# loads: in run r22, place19333 (sg13g2_buf_16) was left driving the D pins of 10 register-file
# flip-flops, and repair_design on that global-route database found the violation and left it
# (RSZ-0035, 1 fanout violation, still 10 loads after). Each driver over its limit gets its
# loads split: the loads far from the driver, neighbours together, go behind buffers of their
# own at their centre, so that the driver keeps at most its limit.
#
# An antenna diode on a net is a load of the net but not a fanout: sign-off counts its pin
# capacitance and not its pin. The static timer counts it, so a count taken from the timer's
# report is corrected here before it is compared with the limit.

proc flow_is_antenna {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match -nocase *antenna* [$master getName]]}]
}

# the max-fanout violators of the timer's report, as {pin limit loads} with loads counted
# without antenna diodes; every line of the section is read, and one that does not parse stops
proc flow_fanout_violators {text} {
  global block
  set violators {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "fanout" || ![string match *VIOLATED* $line]} {
      continue
    }
    # the timer leaves the slack column blank on some lines (r24's routed IHP layout)
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\s+)?\(VIOLATED\)$} [string trim $line] -> pin limit count]} {
      error "fanout report: unparsed line: $line"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "fanout report: no instance $inst_name"
    }
    set net [[$inst findITerm $term] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![flow_is_antenna [$iterm getInst]]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend violators [list $pin $limit $loads]
    }
  }
  return $violators
}

# violations of slew and load, and fanout without antenna diodes, in a report_check_types text
proc flow_electrical_count {text} {
  set count 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "fanout" && [string match *VIOLATED* $line]} {
      incr count
    }
  }
  return [expr {$count + [llength [flow_fanout_violators $text]]}]
}

# split every signal driver over its fanout limit; returns the number of buffers added
proc flow_split_fanout {buffer_cell} {
  global block
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    utl::teeStringBegin
    report_check_types -max_fanout -violators
    set violators [flow_fanout_violators [utl::teeStringEnd]]
    if {![llength $violators]} {
      return $added
    }
    foreach violator $violators {
      lassign $violator pin limit count
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found dx dy
      if {!$found} {
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      # loads by distance from the driver; the nearest stay on it, with room for the new buffers
      set points {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [flow_is_antenna [$load getInst]]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        if {!$found} {
          set box [[$load getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $load $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
      set points [lsort -integer -index 3 $points]
      set moved [expr {[llength $points] - $limit + 1}]
      set groups [expr {($moved + $limit - 1) / $limit}]
      set moved [expr {$moved + $groups - 1}]
      set far [lrange $points end-[expr {$moved - 1}] end]
      set size [expr {([llength $far] + $groups - 1) / $groups}]
      for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $far [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set wanted {}
        set sx 0
        set sy 0
        foreach point $members {
          lassign $point load x y
          lappend wanted $load
          incr sx $x
          incr sy $y
        }
        set pins {}
        foreach sta_pin [get_pins -of_objects [get_nets [$net getName]]] {
          if {[sta::sta_to_db_pin $sta_pin] in $wanted} {
            lappend pins $sta_pin
          }
        }
        if {[llength $pins] != [llength $wanted]} {
          error "fanout: [llength $pins] of [llength $wanted] loads of [$net getName] found in the timer"
        }
        set name "fanout_split_${added}"
        set location [list [expr {$sx / [llength $members] / double([$block getDbUnitsPerMicron])}] \
                           [expr {$sy / [llength $members] / double([$block getDbUnitsPerMicron])}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
          -buffer_name $name -net_name ${name}_net
        incr added
      }
      puts "fanout: $pin drove $count loads for $limit; [llength $far] moved behind $groups buffers"
    }
  }
  error "fanout: drivers over their limit after $round rounds"
}
