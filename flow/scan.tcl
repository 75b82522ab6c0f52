source flow/open.tcl

# synchronizer and reset-synchronizer stages stay plain flip-flops
set plain_stages {\.(stage1|stage2|async_stage1|async_stage2|sync_stage1|sync_stage2|pulse_stage1|pulse_stage2)(\$.*)?$}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[regexp $plain_stages [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set index [lsearch -exact $flow_scan_twins [$master getName]]
  if {$index < 0 || $index % 2 != 0} {
    error "no scan twin for $name ([$master getName])"
  }
  set twin [$db findMaster [lindex $flow_scan_twins [expr {$index + 1}]]]

  # the twin has two more pins, so the cell is rebuilt under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # until the chains are stitched each flip-flop shifts its own output
  [$scan_inst findITerm $flow_scan_enable_pin] connect $scan_enable
  set output [$scan_inst findITerm $flow_scan_output_pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_shift"]
  }
  [$scan_inst findITerm $flow_scan_data_pin] connect [$output getNet]
  incr swapped
}

puts "scan flip-flops $swapped, plain synchronizer stages $kept"
if {$swapped == 0} {
  error "no flip-flop swapped"
}

set report [open $::env(FLOW_OUT)/reports/scan.txt w]
puts $report "scan flip-flops $swapped"
puts $report "plain synchronizer stages $kept"
close $report

write_db $::env(FLOW_DB)
