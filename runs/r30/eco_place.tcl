# probe: the ECO's repair and legalisation on r27's routed IHP layout, timed with the routed
# extraction for unchanged nets and placement estimates for changed ones; MAX_MOVE (um, 0 = off)
# sends resized cells that legalisation moved further back to their type and place, and repair
# runs again around them (ROUNDS)
set flow_corners {slow fast}
source flow/open.tcl
source flow/fanout.tcl
source flow/ihp/eco.tcl
set ::clock_tree_built 1
unset ::env(FLOW_SCAN_FREE)
flow_read_sdc constraints/exu_ihp.func.sdc
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
foreach corner $flow_corners { read_spef -corner $corner $::env(SPEF_DIR)/eco_$corner.spef }
est::set_parasitics_src placement
report_worst_slack -max -digits 3
set max_move [expr {int($::env(MAX_MOVE) * 1000)}]
set rounds $::env(ROUNDS)
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [snapshot $block]
remove_fillers
set static [get_ports scan_mode]
unset_case_analysis $static
repair_design {*}$flow_eco_repair_design
set_case_analysis 0 $static
proc keep_flops {} {
  global block cells_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([$inst getPlacementStatus] in {FIRM FIXED} || [[$inst getMaster] isSequential]) && [dict exists $cells_before $name]} {
      set master [lindex [dict get $cells_before $name] 0]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
}
proc legalize {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] in {PLACED FIRM} && ![$inst isDoNotTouch]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked { $inst setPlacementStatus $status }
}
# resized cells moved further than the limit go back; returns their count
proc send_back {limit} {
  global block cells_before
  set back 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {[[$inst getMaster] getName] eq $master} continue
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $limit} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setDoNotTouch 1
      incr back
    }
  }
  return $back
}
for {set round 1} {$round <= $rounds} {incr round} {
  repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning -setup_margin $flow_eco_setup_margin {*}$flow_repair_timing
  keep_flops
  legalize
  estimate_parasitics -placement
  puts "round $round legalised:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 1
  if {!$max_move} break
  set back [send_back $max_move]
  puts "round $round: $back resized cells sent back"
  if {!$back} break
  legalize
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_tns -max -digits 1
}
repair_timing -hold -hold_margin $flow_eco_hold_margin {*}$flow_repair_timing
legalize
check_placement -verbose
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
estimate_parasitics -placement
puts "final:"
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_checks -to [get_pins u_mdu.product*56*/D] -format end
set moves {0 0 0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y
  lassign [$inst getLocation] nx ny
  set d [expr {(abs($nx-$x)+abs($ny-$y))/1000.0}]
  set k [expr {$d == 0 ? 0 : ($d <= 10 ? 1 : ($d <= 50 ? 2 : 3))}]
  lset moves $k [expr {[lindex $moves $k]+1}]
}
puts "moves 0, <=10, <=50, >50 um: $moves"
