# parasitics of the routed layout at every loaded corner: the kit's rules give nominal wires,
# and each corner's factor (flow_rc_factors) scales them to its own; IHP's sign-off corners
# lie about 11% from nominal, and ASAP7 has one set
proc flow_extract {folder name} {
  global flow_rcx_rules flow_rc_factors flow_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow_rcx_rules
  set scale 1.0
  foreach corner $flow_corners {
    set factor [dict get $flow_rc_factors $corner]
    set step [expr {double($factor) / $scale}]
    if {$step != 1.0} {
      adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
    }
    set scale $factor
    write_spef $folder/${name}_$corner.spef
  }
  foreach corner $flow_corners {
    read_spef -corner $corner $folder/${name}_$corner.spef
  }
}
