module exu (
  input  logic        clk,
  input  logic        rst_n,

  // issue
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [5:0]  iss_op,
  input  logic        iss_word,
  input  logic        iss_use_imm,
  input  logic [4:0]  iss_rs1,
  input  logic [4:0]  iss_rs2,
  input  logic [4:0]  iss_rd,
  input  logic [31:0] iss_imm,
  input  logic [5:0]  iss_tag,
  output logic        iss_wake_valid,
  output logic [4:0]  iss_wake_rd,

  // load-store requests
  output logic        lsu_req_valid,
  output logic        lsu_req_store,
  output logic [1:0]  lsu_req_size,
  output logic        lsu_req_unsigned,
  output logic [5:0]  lsu_req_tag,
  output logic [63:0] lsu_req_addr,
  output logic [3:0]  lsu_req_addr_res,
  output logic [63:0] lsu_req_data,
  output logic [3:0]  lsu_req_data_res,
  input  logic        lsu_req_credit,

  // load returns
  input  logic        lsu_rsp_valid,
  output logic        lsu_rsp_ready,
  input  logic [5:0]  lsu_rsp_tag,
  input  logic [63:0] lsu_rsp_data,

  // commit
  output logic        cmt_valid,
  output logic [5:0]  cmt_tag,
  output logic [2:0]  cmt_status,

  output logic        err_alarm,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
