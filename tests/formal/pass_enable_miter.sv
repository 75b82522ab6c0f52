module pass_enable_miter (
  input  logic        clk,
  input  logic        d_valid,
  input  logic        d_wb,
  input  logic [5:0]  d_op,
  input  logic        d_word,
  input  logic        d_free,
  input  logic [5:0]  d_free_op,
  input  logic        d_free_word,
  input  logic [63:0] a_used,
  input  logic [63:0] b_used,
  input  logic [63:0] pass_data
);

  // stage valids as dispatch keeps them: E1 holds what D held at the edge before, E2 what E1 held
  logic e1_valid;
  logic e2_valid;

  always_ff @(posedge clk) begin
    e1_valid <= d_valid;
    e2_valid <= e1_valid;
  end

  logic [63:0] gold_e1_result;
  logic        gold_e1_carry;
  logic        gold_e1_carry_low;
  logic [63:0] gold_e2_result;
  logic [63:0] gate_e1_result;
  logic        gate_e1_carry;
  logic        gate_e1_carry_low;
  logic [63:0] gate_e2_result;

  exu_alu gold (
    .clk, .d_valid, .d_wb, .d_op, .d_word, .d_free, .d_free_op, .d_free_word, .a_used, .b_used, .pass_data,
    .e1_result (gold_e1_result), .e1_carry (gold_e1_carry), .e1_carry_low (gold_e1_carry_low),
    .e2_valid, .e2_result (gold_e2_result)
  );

  exu_alu_mutant gate (
    .clk, .d_valid, .d_wb, .d_op, .d_word, .d_free, .d_free_op, .d_free_word, .a_used, .b_used, .pass_data,
    .e1_result (gate_e1_result), .e1_carry (gate_e1_carry), .e1_carry_low (gate_e1_carry_low),
    .e2_valid, .e2_result (gate_e2_result)
  );

  // the E1 result and its carries are read only while E2 holds the operation that made them
  always_comb begin
    if (e2_valid) begin
      assert (gold_e1_result == gate_e1_result);
      assert (gold_e1_carry == gate_e1_carry);
      assert (gold_e1_carry_low == gate_e1_carry_low);
    end
    assert (gold_e2_result == gate_e2_result);
  end

endmodule
