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

# utilization within three points of the target
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $flow_utilization) > 0.03} {
  fail [format "utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $flow_utilization}]]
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
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / 4.0 - 1.0) > 0.02} {
  fail [format "aspect %.3f, planned 4" $aspect]
}

# no signal layer above the limit
set limits [open signoff/exu_$::env(FLOW_KIT).limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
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
  lassign $entry patterns band anchor group_width
  lassign [dict get $geometry bands $band] first last band_y0 band_y1
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set indices [register_matches $patterns [$inst getName]]
    if {![llength $indices]} {
      continue
    }
    incr found
    set bit [lindex $indices end]
    if {$group_width ne ""} {
      set bit [expr {$bit * $group_width + $group_width / 2}]
    }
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

puts [format "utilization %.1f%%, aspect %.3f, %d datapath registers, %d clock gates, SLVT %.1f%%" [expr {100 * $utilization}] $aspect $checked $gates [expr {100 * $slvt_share}]]
if {[llength $failures]} {
  foreach text [lrange $failures 0 49] {
    puts "FAIL $text"
  }
  puts "floorplan check failed: [llength $failures] faults"
  exit 1
}
puts "floorplan check passed"
