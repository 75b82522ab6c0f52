# engineering change on the routed layout: timed on its own extracted wires at every corner,
# slew, load and fanout repaired, then setup and hold with margins; only nets whose pins
# changed or whose cells moved are routed again
source flow/open.tcl
source flow/detail.tcl
source flow/extract.tcl
source flow/$::env(FLOW_KIT)/eco.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
foreach {layer adjustment} $flow_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set out $::env(FLOW_OUT)

# the database goes on unchanged unless the repair below runs; it is written before
# extraction, which drops the router's patches
write_db $::env(FLOW_DB)

# extracted wires; a net that the repair changes has none until it is routed, and is timed by
# the kit's wire load model, or without wires where there is none (EST-0027): the margins
# below allow for it
flow_extract $out/reports eco
set stage eco_routed
source flow/slack.tcl
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [utl::teeStringEnd]
set file [open $report a]
puts $file $text
close $file

# with every margin met and no electrical violation, or with the repair off, the routed
# layout goes on as it is
set setup [expr {[sta::worst_slack_cmd max] / $flow_units_time}]
set hold [expr {[sta::worst_slack_cmd min] / $flow_units_time}]
set electrical [regexp -all {VIOLATED} $text]
puts "eco: setup $setup, hold $hold, $electrical electrical violations"
if {!$flow_eco_repair || ($setup >= $flow_eco_setup_margin && $hold >= $flow_eco_hold_margin && !$electrical)} {
  puts "eco: routed layout unchanged"
  exit
}

# every cell and every net's pins before the change
proc flow_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [flow_snapshot $block] cells_before nets_before

remove_fillers
global_route -start_incremental
repair_design {*}$flow_repair_design
repair_timing -setup -setup_margin $flow_eco_setup_margin {*}$flow_repair_timing
repair_timing -hold -hold_margin $flow_eco_hold_margin {*}$flow_repair_timing

# fixed cells and flip-flops keep their type: a wider flip-flop found no site among its
# locked neighbours in the MDU band, and marking them untouchable stops buffering on their nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([$inst getPlacementStatus] in {FIRM FIXED} || [[$inst getMaster] isSequential]) && [dict exists $cells_before $name]} {
    set master [lindex [dict get $cells_before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts "eco: [$inst getName] kept as $master"
    }
  }
}

# only new and changed cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# nets whose pins changed, or that touch a cell that moved or changed type, lose their wires
lassign [flow_snapshot $block] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
# the router stopped on reading back a port net's wire, which starts with an extension
# (DRT-1010): port nets are routed again
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

filler_placement $flow_fill_cells
check_placement -verbose
global_connect

# a net whose old wire the router cannot read back (DRT-1010) or reach (DRT-1231) loses
# its wire, and routing starts again
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set stopped [catch {flow_detail_route $out/reports/eco_drc.rpt} message]
  set text [utl::teeStringEnd]
  if {!$stopped} {
    break
  }
  set line [lsearch -inline -regexp [split $text "\n"] {DRT-(1010|1231)\].* net }]
  if {$attempt >= 4 || $line eq ""} {
    error $message
  }
  set failed [lindex [regexp -inline { net (\S+)} $line] 1]
  set net [$block findNet $failed]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error $message
  }
  puts "eco: routing again without the wire of $failed"
  odb::dbWire_destroy [$net getWire]
}

flow_check_setup

write_db $::env(FLOW_DB)
