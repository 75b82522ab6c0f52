module count_advance_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iss_valid,
  input  logic [5:0]  iss_op,
  input  logic        iss_word,
  input  logic        iss_use_imm,
  input  logic [4:0]  iss_rs1,
  input  logic [4:0]  iss_rs2,
  input  logic [4:0]  iss_rd,
  input  logic [31:0] iss_imm,
  input  logic [5:0]  iss_tag,
  input  logic        lsu_req_credit,
  input  logic        lsu_rsp_valid,
  input  logic [5:0]  lsu_rsp_tag,
  input  logic [63:0] lsu_rsp_data,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame
);

  // the whole slice in functional mode, every other input free. The ring clock is tied to clk,
  // since nothing on the ring side reaches the unit's control.
  exu dut (
    .clk, .rst_n, .iss_valid, .iss_ready (), .iss_op, .iss_word, .iss_use_imm, .iss_rs1, .iss_rs2, .iss_rd,
    .iss_imm, .iss_tag, .iss_wake_valid (), .iss_wake_rd (),
    .lsu_req_valid (), .lsu_req_store (), .lsu_req_size (), .lsu_req_unsigned (), .lsu_req_tag (),
    .lsu_req_addr (), .lsu_req_addr_res (), .lsu_req_data (), .lsu_req_data_res (), .lsu_req_credit,
    .lsu_rsp_valid, .lsu_rsp_ready (), .lsu_rsp_tag, .lsu_rsp_data,
    .cmt_valid (), .cmt_tag (), .cmt_status (), .err_alarm (),
    .ring_clk (clk), .ring_rst_n, .ring_node_id, .ring_in_valid, .ring_in_frame, .ring_out_valid (), .ring_out_frame (),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out ()
  );

  // every other flip-flop starts at any value, so the core reset is held for the first four edges
  // and the property is checked from then on
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // the unit's operation stage is never held in its first cycle
  always_comb begin
    if (edges != 3'd4) begin
      assume (!rst_n);
    end else begin
      assert (!(dut.u_mdu.op_busy && dut.u_mdu.op_first && !dut.u_mdu.op_advance));
    end
  end

endmodule
