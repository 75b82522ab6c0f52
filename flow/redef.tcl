# the detailed router misread a wire of its own when an ECO read it back from the database
# (DRT-1010, a branch taken from its path's first point); written as DEF and read back, each
# branch is a path of its own, which it reads correctly
source flow/$::env(FLOW_KIT)/settings.tcl
if {![info exists ::env(FLOW_DEF)]} {
  read_db $::env(FLOW_IN)
  set ::env(FLOW_DEF) [file rootname $::env(FLOW_DB)].def
  write_def $::env(FLOW_DEF)
  exec openroad -exit -no_init flow/redef.tcl >@ stdout 2>@ stderr
  exit
}

read_lef $flow_tech_lef
foreach lef $flow_cell_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
write_db $::env(FLOW_DB)
