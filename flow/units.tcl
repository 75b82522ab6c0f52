yosys -import
source flow/$::env(FLOW_KIT)/settings.tcl

# cells of each top-level unit: the same sources mapped with every unit kept whole
foreach lib $flow_libs(slow) {
  read_liberty -lib $lib
}
read_slang {*}$::env(FLOW_SOURCES) --top exu -D SYNTHESIS --keep-hierarchy
hierarchy -check -top exu
setattr -mod -set keep_hierarchy 1 {exu/c:*} %M
flatten
synth -top exu

set liberty {}
foreach lib $flow_libs(slow) {
  lappend liberty -liberty $lib
}
set dont_use {}
foreach cell $flow_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $flow_dff_lib {*}$dont_use
abc {*}$liberty {*}$dont_use
opt_clean -purge
set text [tee -q -s result.string stat {*}$liberty]

set report [open $::env(FLOW_OUT)/reports/units.txt w]
puts $report [format "%-20s %8s %12s" unit cells "area um2"]
foreach line [split $text "\n"] {
  if {[regexp {^=== (.*) ===$} $line -> module] && $module ne "design hierarchy"} {
    set unit [lindex [split $module .] end]
  } elseif {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> cells]} {
    set count $cells
  } elseif {[regexp {Chip area for module '[^']*': (\S+)} $line -> area] && [info exists unit]} {
    puts $report [format "%-20s %8d %12.1f" $unit $count $area]
    unset unit
  } elseif {[regexp {Chip area for top module '[^']*': (\S+)} $line -> area]} {
    puts $report [format "%-20s %8d %12.1f" total $count $area]
  }
}
close $report
