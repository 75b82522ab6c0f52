module exu_alu (
  input  logic        clk,

  // dispatch slot
  input  logic        d_valid,
  input  logic        d_wb,
  input  logic [5:0]  d_op,
  input  logic        d_word,

  // first execute stage
  input  logic        e1_valid,
  input  logic [63:0] a_used,
  input  logic [63:0] b_used,
  input  logic [63:0] pass_data,
  output logic [63:0] e1_result,
  output logic        e1_carry,
  output logic        e1_carry_low,

  // second execute stage
  input  logic        e2_valid,
  output logic [63:0] e2_result
);

  import exu_pkg::*;

  // function selects, decoded before dispatch
  logic d_alu;
  logic d_add;
  logic d_sub;
  logic d_compare;
  logic d_shift;
  logic d_sum;

  assign d_alu = !d_wb && (d_op[5:4] == GROUP_ALU);
  assign d_add = d_alu && (d_op == OP_ADD);
  assign d_sub = d_alu && (d_op == OP_SUB);
  assign d_compare = d_alu && ((d_op == OP_SLT) || (d_op == OP_SLTU));
  assign d_shift = d_alu && ((d_op == OP_SLL) || (d_op == OP_SRL) || (d_op == OP_SRA) || (d_op == OP_ROL) || (d_op == OP_ROR));
  assign d_sum = d_add || d_sub || d_compare || (!d_wb && (d_op[5:4] == GROUP_MEM));

  logic sum_q;
  logic sum_low_q;
  logic word_sum_q;
  logic invert_q;
  logic xor_q;
  logic or_q;
  logic and_q;
  logic pass_q;
  logic rotate_q;
  logic word_q;
  logic right_q;
  logic arith_q;
  logic mask_left_q;
  logic mask_right_q;
  logic compare_q;
  logic signed_q;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      sum_q <= d_sum && !d_word;
      sum_low_q <= d_sum;
      word_sum_q <= d_sum && d_word;
      invert_q <= d_sub || d_compare;
      xor_q <= d_alu && (d_op == OP_XOR);
      or_q <= d_alu && (d_op == OP_OR);
      and_q <= d_alu && (d_op == OP_AND);
      pass_q <= d_wb;
      rotate_q <= d_shift;
      word_q <= d_word;
      right_q <= (d_op == OP_SRL) || (d_op == OP_SRA) || (d_op == OP_ROR);
      arith_q <= d_op == OP_SRA;
      mask_left_q <= d_op == OP_SLL;
      mask_right_q <= (d_op == OP_SRL) || (d_op == OP_SRA);
      compare_q <= d_compare;
      signed_q <= d_op == OP_SLT;
    end
  end

  // parallel-prefix adder (Kogge-Stone), carry in at bit 0
  logic [63:0] b_in;
  logic [63:0] generate_level [7];
  logic [63:0] propagate_level [7];
  logic [63:0] carry;
  logic [63:0] sum;

  logic [63:0] generate_first;

  assign b_in = b_used ^ {64{invert_q}};
  assign generate_first = {a_used[63:1] & b_in[63:1], (a_used[0] & b_in[0]) | ((a_used[0] ^ b_in[0]) & invert_q)};

  always_comb begin
    generate_level[0] = generate_first;
    propagate_level[0] = a_used ^ b_in;
    for (int level = 1; level < 7; level++) begin
      for (int index = 0; index < 64; index++) begin
        if (index >= (1 << (level - 1))) begin
          generate_level[level][index] = generate_level[level-1][index] | (propagate_level[level-1][index] & generate_level[level-1][index - (1 << (level - 1))]);
          propagate_level[level][index] = propagate_level[level-1][index] & propagate_level[level-1][index - (1 << (level - 1))];
        end else begin
          generate_level[level][index] = generate_level[level-1][index];
          propagate_level[level][index] = propagate_level[level-1][index];
        end
      end
    end
  end

  assign carry = {generate_level[6][62:0], invert_q};
  assign sum = propagate_level[0] ^ carry;

  // logic functions
  logic [63:0] logic_result;

  assign logic_result = ({64{xor_q}} & (a_used ^ b_used)) | ({64{or_q}} & (a_used | b_used)) | ({64{and_q}} & (a_used & b_used));

  // rotator, first half: left by the amount's multiple of eight
  logic [63:0] rotate_in;
  logic [5:0]  amount;
  logic [5:0]  rotate_amount;
  logic [63:0] coarse_8;
  logic [63:0] coarse_16;
  logic [63:0] coarse;

  assign rotate_in = word_q ? {a_used[31:0], a_used[31:0]} : a_used;
  assign amount = word_q ? {1'b0, b_used[4:0]} : b_used[5:0];

  // a right move by s is a left move by 63 - s and one more
  assign rotate_amount = right_q ? ~amount : amount;
  assign coarse_8 = rotate_amount[3] ? {rotate_in[55:0], rotate_in[63:56]} : rotate_in;
  assign coarse_16 = rotate_amount[4] ? {coarse_8[47:0], coarse_8[63:48]} : coarse_8;
  assign coarse = rotate_amount[5] ? {coarse_16[31:0], coarse_16[63:32]} : coarse_16;

  // comparator, first half: bytes compared apart from the adder
  logic [63:0] compare_a;
  logic [63:0] compare_b;
  logic [7:0]  byte_less;
  logic [7:0]  byte_equal;

  assign compare_a = {a_used[63] ^ signed_q, a_used[62:0]};
  assign compare_b = {b_used[63] ^ signed_q, b_used[62:0]};

  for (genvar index = 0; index < 8; index++) begin : g_compare
    assign byte_less[index] = compare_a[8*index +: 8] < compare_b[8*index +: 8];
    assign byte_equal[index] = compare_a[8*index +: 8] == compare_b[8*index +: 8];
  end

  // first result; a write-back pass puts its data here
  logic [63:0] result;
  logic [63:0] pass_result;
  logic [63:0] e1_result_q;

  assign pass_result = {64{pass_q}} & pass_data;
  assign result[31:0] = ({32{sum_low_q}} & sum[31:0]) | logic_result[31:0] | ({32{rotate_q}} & coarse[31:0]) | pass_result[31:0];
  assign result[63:32] = ({32{sum_q}} & sum[63:32]) | {32{word_sum_q && sum[31]}} | logic_result[63:32] | ({32{rotate_q}} & coarse[63:32]) | pass_result[63:32];

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e1_result_q <= result;
    end
  end

  assign e1_result = e1_result_q;

  // carries and second-stage controls
  logic [2:0] fine_q;
  logic [5:0] amount_q;
  logic       fill_q;
  logic [7:0] byte_less_q;
  logic [7:0] byte_equal_q;
  logic       shift_e2_q;
  logic       compare_e2_q;
  logic       word_e2_q;
  logic       right_e2_q;
  logic       mask_left_e2_q;
  logic       mask_right_e2_q;

  always_ff @(posedge clk) begin
    e1_carry <= generate_level[6][63];
    e1_carry_low <= generate_level[6][31];
    fine_q <= rotate_amount[2:0];
    amount_q <= amount;
    fill_q <= arith_q && (word_q ? a_used[31] : a_used[63]);
    byte_less_q <= byte_less;
    byte_equal_q <= byte_equal;
    shift_e2_q <= rotate_q;
    compare_e2_q <= compare_q;
    word_e2_q <= word_q;
    right_e2_q <= right_q;
    mask_left_e2_q <= mask_left_q;
    mask_right_e2_q <= mask_right_q;
  end

  // rotator, second half
  logic [63:0] fine_1;
  logic [63:0] fine_2;
  logic [63:0] fine_4;
  logic [63:0] rotated;

  assign fine_1 = fine_q[0] ? {e1_result_q[62:0], e1_result_q[63]} : e1_result_q;
  assign fine_2 = fine_q[1] ? {fine_1[61:0], fine_1[63:62]} : fine_1;
  assign fine_4 = fine_q[2] ? {fine_2[59:0], fine_2[63:60]} : fine_2;
  assign rotated = right_e2_q ? {fine_4[62:0], fine_4[63]} : fine_4;

  // shift masks: below[j] is set when j is less than the amount
  logic [63:0] below;
  logic [63:0] keep;
  logic [63:0] fill;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      below[index] = 6'(index) < amount_q;
    end
  end

  always_comb begin
    keep = {64{1'b1}};
    fill = 64'd0;
    if (mask_left_e2_q) begin
      keep = ~below;
    end else if (mask_right_e2_q && word_e2_q) begin
      for (int index = 0; index < 32; index++) begin
        keep[index] = !below[31-index];
        fill[index] = below[31-index];
      end
    end else if (mask_right_e2_q) begin
      for (int index = 0; index < 64; index++) begin
        keep[index] = !below[63-index];
        fill[index] = below[63-index];
      end
    end
  end

  logic [63:0] shifted;
  logic [63:0] shift_result;

  assign shifted = (rotated & keep) | ({64{fill_q}} & fill);
  assign shift_result = word_e2_q ? {{32{shifted[31]}}, shifted[31:0]} : shifted;

  // comparator, second half
  logic less;

  always_comb begin
    less = 1'b0;
    for (int index = 0; index < 8; index++) begin
      less = byte_less_q[index] || (byte_equal_q[index] && less);
    end
  end

  // second result
  logic [63:0] e2_result_q;

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      if (shift_e2_q) begin
        e2_result_q <= shift_result;
      end else if (compare_e2_q) begin
        e2_result_q <= {63'd0, less};
      end else begin
        e2_result_q <= e1_result_q;
      end
    end
  end

  assign e2_result = e2_result_q;

endmodule
