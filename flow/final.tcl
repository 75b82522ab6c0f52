source flow/open.tcl
source flow/extract.tcl
set ::clock_tree_built 1
flow_read_sdc constraints/exu_$::env(FLOW_KIT).func.sdc
set out $::env(FLOW_OUT)

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(FLOW_DB)
write_def $out/final.def
write_verilog -remove_cells [concat $flow_fill_cells $flow_tap_cell] $out/final.v

# the technology file names its LEFs relative to the DEF's folder; streamed from
# elsewhere, the layout loses its vias with only a warning
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $flow_layout_tech \
  --output $out/final.lyt --lef-files $flow_tech_lef {*}$flow_cell_lefs --reference-dir $out \
  --map-files {*}$flow_layer_maps
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out/final.def \
  -rd in_files=[join $flow_gds_files] -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# routed slack from extracted parasitics, one file a corner
flow_extract $out final
set stage final
source flow/slack.tcl
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
