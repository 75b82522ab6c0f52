# IHP's liberty limits every output to 8 loads, clock nets too. The tree builder keeps its
# leaf clusters to that size but can leave a root or branch buffer with more loads (the ring
# tree's root drove 16). Each such net gets its loads split into groups of at most the limit,
# neighbours together along the longer side of their spread, and each group behind a buffer
# of its own at the group's centre; the loop repeats until no clock net is over.
proc flow_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc flow_split_clock_fanout {block limit buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no cell $buffer_cell"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin([$mterm getIoType]) [$mterm getName]
    }
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set over 0
    foreach net [flow_clock_nets $block] {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          error "clock net [$net getName] drives port [$bterm getName]; not split"
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      incr over
      set points {}
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
      set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set groups [expr {([llength $points] + $limit - 1) / $limit}]
      set size [expr {([llength $points] + $groups - 1) / $groups}]
      for {set g 0} {$g < $groups} {incr g} {
        set members [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set name "clksplit_${added}_[$net getName]"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set sx 0
        set sy 0
        foreach point $members {
          lassign $point iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sx $x
          incr sy $y
        }
        [$buffer findITerm $pin(INPUT)] connect $net
        [$buffer findITerm $pin(OUTPUT)] connect $branch
        $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr added
      }
      puts "clock net [$net getName]: [llength $loads] loads split into $groups groups"
    }
    if {!$over} {
      break
    }
  }
  if {$over} {
    error "clock nets over $limit loads after [expr {$round}] rounds"
  }
  return $added
}
