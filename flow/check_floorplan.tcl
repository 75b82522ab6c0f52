source flow/$::env(FLOW_KIT)/settings.tcl
source flow/geometry.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set units [$tech getDbUnitsPerMicron]
set geometry [flow_geometry $block]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

# utilization at the floorplan within one point of the target, from the floorplan's report
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set planned ""
set floorplan_report [file join [file dirname $::env(FLOW_DB)] reports floorplan.txt]
if {[file exists $floorplan_report]} {
  set file [open $floorplan_report]
  regexp -line {^cell area ([0-9.]+) um2 after scan swap and ties} [read $file] -> planned
  close $file
}
if {$planned eq ""} {
  fail "no cell area in $floorplan_report"
  set planned 0.0
}
set floorplan_utilization [expr {$planned / $core_area}]
if {abs($floorplan_utilization - $flow_utilization) > 0.01} {
  fail [format "utilization at the floorplan %.2f%%, target %.0f%%" [expr {100 * $floorplan_utilization}] [expr {100 * $flow_utilization}]]
}

# die within the outline goal of the limits
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($units * $units)}]
set limits [open signoff/exu_$::env(FLOW_KIT).limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> die_goal]} {
  fail "no die_area_um2 goal in the limits"
} elseif {$die_area > $die_goal} {
  fail [format "die %.1f um2, goal at most %s" $die_area $die_goal]
}

# growth since the floorplan, by the names that each step gives its cells
set causes {
  tap        {^(TAP|PHY)_}
  tree       {^(clkbuf|clkload|clone)|_clock_split}
  hold       {^hold[0-9]}
  ports      {^(input|output)[0-9]}
  antenna    {^ANTENNA}
  repair     {^(place|rebuffer|split|max_cap|max_length|wire|gate|load_slew|repair|eco)[0-9_]}
}
set growth [dict create]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  set area [expr {$area + $cell_area}]
  set cause netlist
  foreach {name expression} $causes {
    if {[regexp $expression [$inst getName]]} {
      set cause $name
      break
    }
  }
  if {![dict exists $growth $cause]} {
    dict set growth $cause 0.0
  }
  dict set growth $cause [expr {[dict get $growth $cause] + $cell_area}]
}
set utilization [expr {$area / $core_area}]
set lines [list [format "growth since the floorplan %.1f um2 (%.1f%%)" [expr {$area - $planned}] [expr {100.0 * ($area - $planned) / max($planned, 1.0)}]]]
dict for {cause added} $growth {
  if {$cause eq "netlist"} {
    lappend lines [format "  %-8s %10.1f um2" sizing [expr {$added - $planned}]]
  } else {
    lappend lines [format "  %-8s %10.1f um2" $cause $added]
  }
}

# SLVT share of the cells, where the kit has that flavour
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
if {$::env(FLOW_KIT) eq "asap7" && $slvt_share > 0.25} {
  fail [format "SLVT cells %.1f%%, at most 25%%" [expr {100 * $slvt_share}]]
}

# outline four times as long as high, within 2%
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / 4.0 - 1.0) > 0.02} {
  fail [format "aspect %.3f, planned 4" $aspect]
}

# no signal layer above the limit
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach range [list $flow_signal_layers $flow_clock_layers] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
    fail "routing layers $range reach above $top_layer"
  }
}

# every pin on its edge and layer, slice buses over their slices, control fields over the control column
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned [pin_edge $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      set expected [expr {$planned in {north south} ? $flow_pin_layer_vertical : $flow_pin_layer_horizontal}]
      if {$edge ne $planned || $layer ne $expected} {
        fail "pin $name on $edge $layer, planned $planned $expected"
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "pin $name on $layer above $top_layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base in $flow_pin_slices} {
        lassign [slice_range $geometry $bit] x0 x1
        if {$x < $x0 || $x >= $x1} {
          fail "pin $name outside slice $bit"
        }
      } elseif {$planned in {north south} && $name ni $flow_pin_centre && $x < [dict get $geometry control]} {
        fail "pin $name outside the control column"
      }
    }
  }
}

# every datapath register inside its band and slice
set checked 0
foreach entry $flow_registers {
  lassign $entry patterns band
  lassign [dict get $geometry bands $band] first last band_y0 band_y1
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set slice [register_slice $entry [$inst getName]]
    if {![llength $slice]} {
      continue
    }
    incr found
    set bit [lindex $slice 0]
    lassign [slice_range $geometry $bit] x0 x1
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
      fail "[$inst getName] outside slice $bit of band $band"
    }
  }
  if {!$found} {
    fail "register pattern $patterns matches nothing"
  }
  incr checked $found
}

# every clock gate's test enable driven by scan_en, through buffers and hold delay cells only,
# so that capture clocks each register file entry by its own write enable
set flow_clock_gate_cell [dict get {asap7 ICGx*_ASAP7_75t_* ihp sg13g2_slgcp_*} $::env(FLOW_KIT)]
set flow_clock_gate_test_pin [dict get {asap7 SE ihp SCE} $::env(FLOW_KIT)]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $flow_clock_gate_cell $master]} {
    continue
  }
  incr gates
  set net [[$inst findITerm $flow_clock_gate_test_pin] getNet]
  set source ""
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
      set source scan_en
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp -nocase {buf|dly|^HB} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  if {$source ne "scan_en"} {
    fail "clock gate [$inst getName] test enable not driven by scan_en"
  }
}
if {$gates < 31} {
  fail "$gates clock gates, the register file alone has 31"
}

puts [format "utilization %.2f%% at the floorplan, %.1f%% now; die %.1f um2, aspect %.3f, %d datapath registers, %d clock gates, SLVT %.1f%%" \
  [expr {100 * $floorplan_utilization}] [expr {100 * $utilization}] $die_area $aspect $checked $gates [expr {100 * $slvt_share}]]
puts [join $lines "\n"]
if {[llength $failures]} {
  foreach text [lrange $failures 0 49] {
    puts "FAIL $text"
  }
  puts "floorplan check failed: [llength $failures] faults"
  exit 1
}
puts "floorplan check passed"
