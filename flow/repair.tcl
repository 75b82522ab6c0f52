source flow/open.tcl
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
flow_check_setup
estimate_parasitics -placement

# a buffer at every port; buffer_ports skips inputs under case analysis, which get theirs here
buffer_ports -buffer_cell $flow_buffer_cell
set buffer_master [[ord::get_db] findMaster $flow_buffer_cell]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set buffer_pin([$mterm getIoType]) [$mterm getName]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads] || ([llength $loads] == 1 && [string match -nocase *buf* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master "input_$name"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm $buffer_pin(INPUT)] connect $net
  [$buffer findITerm $buffer_pin(OUTPUT)] connect $buffered
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "input buffer for $name"
}

flow_repair_electrical
detailed_placement
estimate_parasitics -placement
set place_setup_margin {}
if {[info exists flow_place_setup_margin]} {
  set place_setup_margin [list -setup_margin $flow_place_setup_margin]
}
repair_timing -setup {*}$place_setup_margin {*}$flow_repair_timing

# repair can string long chains of single-fanout rebuffer cells on a side path and then give
# up on it; the chains are removed, slew and load are repaired, and timing again by sizing
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net in {"" NULL} || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName] [[$iterm getInst] getName]
    }
  }
}
set chained [lsort -unique $chained]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  flow_repair_electrical
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering {*}$place_setup_margin {*}$flow_repair_timing
}
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
flow_check_setup

source flow/reports.tcl

write_db $::env(FLOW_DB)
