read_db $::env(FLOW_DB)

# placement only, each unit in its own colour, without grid, wires or pin labels
set picture $::env(FLOW_PICTURE)
set resolution $::env(FLOW_PICTURE_RESOLUTION)
gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Pins} visible false
  select -type Inst -name u_mdu.* -highlight 0
  select -type Inst -name u_regfile.* -highlight 1
  select -type Inst -name u_alu.* -highlight 2
  select -type Inst -name u_operand.* -highlight 3
  select -type Inst -name u_checker.* -highlight 4
  select -type Inst -name u_lsu.* -highlight 5
  select -type Inst -name u_dispatch.* -highlight 6
  select -type Inst -name u_errcap.* -highlight 7
  select -type Inst -name u_ring.* -highlight 7
  save_image -resolution $resolution $picture
  exit
" false
