# detailed routing, then rounds of antenna repair: the diodes need free sites, so the fill
# makes room for them and comes back after each round
proc flow_detail_route {drc} {
  global flow_antenna_repair flow_fill_cells
  set route_args [list -output_drc $drc -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {$flow_antenna_repair && [check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10
    filler_placement $flow_fill_cells
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file [file rootname $drc]_antennas.txt
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
}
