source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$::env(FLOW_KIT)/grid.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DB)
