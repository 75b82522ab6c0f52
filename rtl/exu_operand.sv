module exu_operand (
  input  logic        clk,

  // dispatch slot
  input  logic        d_valid,
  input  logic        d_wb,
  input  logic        d_wb_mdu,
  input  logic        d_b_imm,
  input  logic        d_store,
  input  logic [31:0] d_imm,
  input  logic        d_a_e1,
  input  logic        d_a_e2,
  input  logic        d_b_e1,
  input  logic        d_b_e2,

  // write-back data
  input  logic [63:0] mdu_data,
  input  logic [63:0] load_data,

  // register file
  input  logic [4:0]  read_addr_a,
  input  logic [4:0]  read_addr_b,
  input  logic [63:0] read_data_a,
  input  logic [3:0]  read_residue_a,
  input  logic [63:0] read_data_b,
  input  logic [3:0]  read_residue_b,
  input  logic        rf_write_enable,
  input  logic [4:0]  rf_write_addr,
  input  logic        rf_write_init,
  output logic [63:0] rf_write_data,
  output logic [3:0]  rf_write_residue,

  // bypass sources
  input  logic [63:0] e1_result,
  input  logic [63:0] e2_result,

  // operands as used, and the data of a write-back pass
  output logic [63:0] a_used,
  output logic [63:0] b_used,
  output logic [63:0] pass_data,

  // operand residues in the second execute stage
  output logic [3:0]  residue_a,
  output logic [3:0]  residue_a_low,
  output logic [3:0]  residue_b,
  output logic [3:0]  residue_b_low,

  // write stage
  input  logic [3:0]  pipe_residue,
  input  logic [3:0]  write_residue,
  output logic [3:0]  w_residue_a,
  output logic [3:0]  w_residue_a_low,
  output logic [3:0]  w_residue_b,
  output logic [3:0]  w_residue_b_low,
  output logic        w_parity_a,
  output logic        w_parity_b,
  output logic [3:0]  w_residue_imm,
  output logic        w_fail_a,
  output logic        w_fail_b,
  output logic [3:0]  w_reference_b,
  output logic [63:0] w_store_data
);

  // write port, zero during initialization
  assign rf_write_data = rf_write_init ? 64'd0 : e2_result;
  assign rf_write_residue = rf_write_init ? 4'd0 : write_residue;

  // register read with write-through
  logic        through_a;
  logic        through_b;
  logic [63:0] reg_a;
  logic [63:0] reg_b;
  logic [3:0]  reg_residue_a;
  logic [3:0]  reg_residue_b;

  assign through_a = rf_write_enable && (rf_write_addr == read_addr_a);
  assign through_b = rf_write_enable && (rf_write_addr == read_addr_b);
  assign reg_a = through_a ? rf_write_data : read_data_a;
  assign reg_b = through_b ? rf_write_data : read_data_b;
  assign reg_residue_a = through_a ? rf_write_residue : read_residue_a;
  assign reg_residue_b = through_b ? rf_write_residue : read_residue_b;

  // immediate residue
  logic [3:0] imm_residue;

  exu_residue #(.WIDTH(32)) u_imm_residue (
    .data        (d_imm),
    .residue     (imm_residue),
    .residue_raw ()
  );

  // operand flip-flops. The store-data flip-flops also carry the data of a write-back pass,
  // which may share its slot with a multiply/divide operation and its operands.
  logic [63:0] opa_q;
  logic [63:0] opb_q;
  logic [63:0] store_data_q;
  logic [63:0] opb_next;
  logic [63:0] side_next;

  assign opb_next = d_b_imm ? {{32{d_imm[31]}}, d_imm} : reg_b;
  assign side_next = d_wb ? (d_wb_mdu ? mdu_data : load_data) : reg_b;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      opa_q <= reg_a;
      opb_q <= opb_next;
      store_data_q <= side_next;
    end
  end

  assign pass_data = store_data_q;

  // bypass selects and reference residues
  logic [7:0] a_own_q;
  logic [7:0] a_e1_q;
  logic [7:0] a_e2_q;
  logic [7:0] b_own_q;
  logic [7:0] b_e1_q;
  logic [7:0] b_e2_q;
  logic [7:0] s_own_q;
  logic [7:0] s_e1_q;
  logic [7:0] s_e2_q;
  logic [7:0] e1_store_q;
  logic [3:0] e1_reference_a_q;
  logic [3:0] e1_reference_b_q;
  logic [3:0] e1_imm_residue_q;
  logic       rs2_e1;
  logic       rs2_e2;

  // a pass alone uses no operand, so the selects follow the operation register
  assign rs2_e1 = d_b_e1;
  assign rs2_e2 = !d_b_e1 && d_b_e2;

  // one copy of each select for every 8-bit group, kept apart through synthesis, so that
  // no select runs past its group
  for (genvar group = 0; group < 8; group++) begin : g_select
    (* keep *) logic a_own_copy_q;
    (* keep *) logic a_e1_copy_q;
    (* keep *) logic a_e2_copy_q;
    (* keep *) logic b_own_copy_q;
    (* keep *) logic b_e1_copy_q;
    (* keep *) logic b_e2_copy_q;
    (* keep *) logic s_own_copy_q;
    (* keep *) logic s_e1_copy_q;
    (* keep *) logic s_e2_copy_q;
    (* keep *) logic store_copy_q;

    // an empty slot selects the operand flip-flops, which hold, so an idle E1 result stays still
    always_ff @(posedge clk) begin
      a_e1_copy_q <= d_valid && d_a_e1;
      a_e2_copy_q <= d_valid && !d_a_e1 && d_a_e2;
      a_own_copy_q <= !d_valid || !(d_a_e1 || d_a_e2);
      b_e1_copy_q <= d_valid && !d_b_imm && rs2_e1;
      b_e2_copy_q <= d_valid && !d_b_imm && rs2_e2;
      b_own_copy_q <= !d_valid || d_b_imm || !(rs2_e1 || rs2_e2);
      s_e1_copy_q <= d_valid && rs2_e1;
      s_e2_copy_q <= d_valid && rs2_e2;
      s_own_copy_q <= !d_valid || !(rs2_e1 || rs2_e2);
    end

    always_ff @(posedge clk) begin
      if (d_valid) begin
        store_copy_q <= d_store;
      end
    end

    assign a_own_q[group] = a_own_copy_q;
    assign a_e1_q[group] = a_e1_copy_q;
    assign a_e2_q[group] = a_e2_copy_q;
    assign b_own_q[group] = b_own_copy_q;
    assign b_e1_q[group] = b_e1_copy_q;
    assign b_e2_q[group] = b_e2_copy_q;
    assign s_own_q[group] = s_own_copy_q;
    assign s_e1_q[group] = s_e1_copy_q;
    assign s_e2_q[group] = s_e2_copy_q;
    assign e1_store_q[group] = store_copy_q;
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      e1_reference_a_q <= reg_residue_a;
      e1_reference_b_q <= reg_residue_b;
      e1_imm_residue_q <= imm_residue;
    end
  end

  // bypass multiplexers
  logic [63:0] store_used;
  logic [63:0] b_side;

  for (genvar group = 0; group < 8; group++) begin : g_bypass
    localparam int LOW = 8 * group;

    assign a_used[LOW +: 8] = ({8{a_own_q[group]}} & opa_q[LOW +: 8]) | ({8{a_e1_q[group]}} & e1_result[LOW +: 8]) | ({8{a_e2_q[group]}} & e2_result[LOW +: 8]);
    assign b_used[LOW +: 8] = ({8{b_own_q[group]}} & opb_q[LOW +: 8]) | ({8{b_e1_q[group]}} & e1_result[LOW +: 8]) | ({8{b_e2_q[group]}} & e2_result[LOW +: 8]);
    assign store_used[LOW +: 8] = ({8{s_own_q[group]}} & store_data_q[LOW +: 8]) | ({8{s_e1_q[group]}} & e1_result[LOW +: 8]) | ({8{s_e2_q[group]}} & e2_result[LOW +: 8]);
    assign b_side[LOW +: 8] = e1_store_q[group] ? store_used[LOW +: 8] : b_used[LOW +: 8];
  end

  // group residues and parities of the operands as used
  logic [15:0] group_a;
  logic [15:0] group_b;
  logic [3:0]  parity_a;
  logic [3:0]  parity_b;

  for (genvar group = 0; group < 4; group++) begin : g_group
    exu_residue #(.WIDTH(16)) u_residue_a (
      .data        (a_used[16*group +: 16]),
      .residue     (),
      .residue_raw (group_a[4*group +: 4])
    );

    exu_residue #(.WIDTH(16)) u_residue_b (
      .data        (b_side[16*group +: 16]),
      .residue     (),
      .residue_raw (group_b[4*group +: 4])
    );

    assign parity_a[group] = ^a_used[16*group +: 16];
    assign parity_b[group] = ^b_side[16*group +: 16];
  end

  // second execute stage
  logic [15:0] e2_group_a_q;
  logic [15:0] e2_group_b_q;
  logic [3:0]  e2_parity_a_q;
  logic [3:0]  e2_parity_b_q;
  logic [3:0]  e2_reference_a_q;
  logic [3:0]  e2_reference_b_q;
  logic [3:0]  e2_imm_residue_q;
  logic        e2_a_e1_q;
  logic        e2_a_e2_q;
  logic        e2_b_e1_q;
  logic        e2_b_e2_q;
  logic [63:0] store_data_e2_q;

  always_ff @(posedge clk) begin
    e2_group_a_q <= group_a;
    e2_group_b_q <= group_b;
    e2_parity_a_q <= parity_a;
    e2_parity_b_q <= parity_b;
    e2_reference_a_q <= e1_reference_a_q;
    e2_reference_b_q <= e1_reference_b_q;
    e2_imm_residue_q <= e1_imm_residue_q;
    e2_a_e1_q <= a_e1_q[0];
    e2_a_e2_q <= a_e2_q[0];
    e2_b_e1_q <= s_e1_q[0];
    e2_b_e2_q <= s_e2_q[0];
    store_data_e2_q <= store_used;
  end

  exu_residue #(.WIDTH(16)) u_residue_a (
    .data        (e2_group_a_q),
    .residue     (residue_a),
    .residue_raw ()
  );

  exu_residue #(.WIDTH(8)) u_residue_a_low (
    .data        (e2_group_a_q[7:0]),
    .residue     (residue_a_low),
    .residue_raw ()
  );

  exu_residue #(.WIDTH(16)) u_residue_b (
    .data        (e2_group_b_q),
    .residue     (residue_b),
    .residue_raw ()
  );

  exu_residue #(.WIDTH(8)) u_residue_b_low (
    .data        (e2_group_b_q[7:0]),
    .residue     (residue_b_low),
    .residue_raw ()
  );

  // write stage
  logic [3:0]  w_reference_a_q;
  logic [3:0]  w_reference_b_q;
  logic        w_a_e1_q;
  logic        w_a_e2_q;
  logic        w_b_e1_q;
  logic        w_b_e2_q;
  logic [63:0] store_data_w_q;

  always_ff @(posedge clk) begin
    w_residue_a <= residue_a;
    w_residue_a_low <= residue_a_low;
    w_residue_b <= residue_b;
    w_residue_b_low <= residue_b_low;
    w_parity_a <= ^e2_parity_a_q;
    w_parity_b <= ^e2_parity_b_q;
    w_residue_imm <= e2_imm_residue_q;
    w_reference_a_q <= e2_reference_a_q;
    w_reference_b_q <= e2_reference_b_q;
    w_a_e1_q <= e2_a_e1_q;
    w_a_e2_q <= e2_a_e2_q;
    w_b_e1_q <= e2_b_e1_q;
    w_b_e2_q <= e2_b_e2_q;
    store_data_w_q <= store_data_e2_q;
  end

  assign w_store_data = store_data_w_q;

  // producer residues one and two stages behind the write stage
  logic [3:0] check_residue_q;
  logic [3:0] commit_residue_q;

  always_ff @(posedge clk) begin
    check_residue_q <= pipe_residue;
    commit_residue_q <= check_residue_q;
  end

  // operand checks against the reference residue
  logic [3:0] reference_a;

  assign reference_a = w_a_e1_q ? check_residue_q : (w_a_e2_q ? commit_residue_q : w_reference_a_q);
  assign w_reference_b = w_b_e1_q ? check_residue_q : (w_b_e2_q ? commit_residue_q : w_reference_b_q);
  assign w_fail_a = (w_residue_a != reference_a);
  assign w_fail_b = (w_residue_b != w_reference_b);

endmodule
