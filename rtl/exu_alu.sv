module exu_alu (
  input  logic        clk,

  // dispatch slot
  input  logic        d_valid,
  input  logic        d_wb,
  input  logic [5:0]  d_op,
  input  logic        d_word,
  input  logic        d_free,
  input  logic [5:0]  d_free_op,
  input  logic        d_free_word,

  // first execute stage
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

  // the second-stage controls' selects, from the slot
  logic d_alu;
  logic d_compare;
  logic d_shift;

  assign d_alu = !d_wb && (d_op[5:4] == GROUP_ALU);
  assign d_compare = d_alu && ((d_op == OP_SLT) || (d_op == OP_SLTU));
  assign d_shift = d_alu && ((d_op == OP_SLL) || (d_op == OP_SRL) || (d_op == OP_SRA) || (d_op == OP_ROL) || (d_op == OP_ROR));

  // kept apart from the equal group copies
  (* keep *) logic rotate_q;
  (* keep *) logic word_q;
  logic right_q;
  logic arith_q;
  logic mask_left_q;
  logic mask_right_q;
  logic compare_q;
  logic signed_q;

  always_ff @(posedge clk) begin
    if (d_valid) begin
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

  // the function copies' selects from the operation register. For an ALU or memory operation
  // d_free is its dispatch, since only a multiply/divide operation waits for the unit's ready, so
  // they equal the slot's selects in every cycle that dispatches one; a write-back pass or a
  // multiply/divide operation gives zeros, as from the slot. In a cycle that leaves E1 empty they
  // may differ, and no reader takes E1's result after such a cycle. They load in every cycle, so
  // that neither the unit's ready nor the slot's enable runs to the copies across the die.
  logic f_alu;
  logic f_sub;
  logic f_compare;
  logic f_shift;
  logic f_sum;

  assign f_alu = d_free && (d_free_op[5:4] == GROUP_ALU);
  assign f_sub = f_alu && (d_free_op == OP_SUB);
  assign f_compare = f_alu && ((d_free_op == OP_SLT) || (d_free_op == OP_SLTU));
  assign f_shift = f_alu && ((d_free_op == OP_SLL) || (d_free_op == OP_SRL) || (d_free_op == OP_SRA) || (d_free_op == OP_ROL) ||
                             (d_free_op == OP_ROR));
  assign f_sum = (f_alu && (d_free_op == OP_ADD)) || f_sub || f_compare || (d_free && (d_free_op[5:4] == GROUP_MEM));

  // one copy of each result control for every 8-bit group, kept apart through synthesis,
  // so that no control of the adder or the result multiplexer runs past its group
  logic [7:0] invert_group_q;
  logic [7:0] sum_group_q;
  logic [7:4] word_sum_group_q;
  logic [7:0] xor_group_q;
  logic [7:0] or_group_q;
  logic [7:0] and_group_q;
  logic [7:0] pass_group_q;
  logic [7:0] rotate_group_q;
  logic [7:4] word_group_q;

  for (genvar group = 0; group < 8; group++) begin : g_control
    (* keep *) logic invert_copy_q;
    (* keep *) logic sum_copy_q;
    (* keep *) logic xor_copy_q;
    (* keep *) logic or_copy_q;
    (* keep *) logic and_copy_q;
    (* keep *) logic pass_copy_q;
    (* keep *) logic rotate_copy_q;

    // the low word takes the sum in both widths, the high word only in the full width
    always_ff @(posedge clk) begin
      invert_copy_q <= f_sub || f_compare;
      sum_copy_q <= f_sum && (group < 4 || !d_free_word);
      xor_copy_q <= f_alu && (d_free_op == OP_XOR);
      or_copy_q <= f_alu && (d_free_op == OP_OR);
      and_copy_q <= f_alu && (d_free_op == OP_AND);
      rotate_copy_q <= f_shift;
    end

    // the pass select, from the slot itself: a load return's pass depends on the dispatch
    always_ff @(posedge clk) begin
      if (d_valid) begin
        pass_copy_q <= d_wb;
      end
    end

    assign invert_group_q[group] = invert_copy_q;
    assign sum_group_q[group] = sum_copy_q;
    assign xor_group_q[group] = xor_copy_q;
    assign or_group_q[group] = or_copy_q;
    assign and_group_q[group] = and_copy_q;
    assign pass_group_q[group] = pass_copy_q;
    assign rotate_group_q[group] = rotate_copy_q;
  end

  // the high word's own copies for word operations
  for (genvar group = 4; group < 8; group++) begin : g_word_control
    (* keep *) logic word_sum_copy_q;
    (* keep *) logic word_copy_q;

    always_ff @(posedge clk) begin
      word_sum_copy_q <= f_sum && d_free_word;
    end

    always_ff @(posedge clk) begin
      if (d_valid) begin
        word_copy_q <= d_word;
      end
    end

    assign word_sum_group_q[group] = word_sum_copy_q;
    assign word_group_q[group] = word_copy_q;
  end

  // group controls spread to their bits
  logic [63:0] invert_bits;
  logic [63:0] sum_bits;
  logic [63:32] word_sum_bits;
  logic [63:0] xor_bits;
  logic [63:0] or_bits;
  logic [63:0] and_bits;
  logic [63:0] pass_bits;
  logic [63:0] rotate_bits;
  logic [63:32] word_bits;

  for (genvar index = 0; index < 64; index++) begin : g_bit_control
    assign invert_bits[index] = invert_group_q[index / 8];
    assign sum_bits[index] = sum_group_q[index / 8];
    assign xor_bits[index] = xor_group_q[index / 8];
    assign or_bits[index] = or_group_q[index / 8];
    assign and_bits[index] = and_group_q[index / 8];
    assign pass_bits[index] = pass_group_q[index / 8];
    assign rotate_bits[index] = rotate_group_q[index / 8];
  end

  for (genvar index = 32; index < 64; index++) begin : g_word_bit_control
    assign word_sum_bits[index] = word_sum_group_q[index / 8];
    assign word_bits[index] = word_group_q[index / 8];
  end

  // bit generate and propagate
  logic [63:0] b_in;
  logic [63:0] bit_generate;
  logic [63:0] bit_propagate;

  assign b_in = b_used ^ invert_bits;
  assign bit_generate = a_used & b_in;
  assign bit_propagate = a_used ^ b_in;

  // carries inside each 4-bit block from its own bits: local_generate[i] is the carry into
  // bit i for a block carry of 0, and local_propagate[i] passes the block carry to bit i
  logic [63:0] local_generate;
  logic [63:0] local_propagate;
  (* keep *) logic [15:0] block_generate;
  (* keep *) logic [15:0] block_propagate;

  always_comb begin
    for (int block = 0; block < 16; block++) begin
      local_generate[4*block] = 1'b0;
      local_propagate[4*block] = 1'b1;
      for (int offset = 1; offset < 4; offset++) begin
        local_generate[4*block+offset] = bit_generate[4*block+offset-1] | (bit_propagate[4*block+offset-1] & local_generate[4*block+offset-1]);
        local_propagate[4*block+offset] = bit_propagate[4*block+offset-1] & local_propagate[4*block+offset-1];
      end
      block_generate[block] = bit_generate[4*block+3] | (bit_propagate[4*block+3] & local_generate[4*block+3]);
      block_propagate[block] = bit_propagate[4*block+3] & local_propagate[4*block+3];
    end
  end

  // sparse prefix tree, Kogge-Stone over the 16 blocks
  // block_carry[k] enters bit 4k, so 8 and 16 are the carries out of bits 31 and 63.
  // The block terms, the second level and the carries are kept through synthesis: with its wireless
  // delay model inside the period, the mapper otherwise folds the tree into a ripple over the blocks.
  logic        carry_in;
  logic [15:0] low_generate [3];
  logic [15:0] low_propagate [3];
  logic [15:0] high_generate [3];
  logic [15:0] high_propagate [3];
  (* keep *) logic [15:0] half_generate;
  (* keep *) logic [15:0] half_propagate;
  (* keep *) logic [16:0] block_carry;

  assign carry_in = invert_bits[0];

  // levels 1 and 2, spans of 2 and 4 blocks
  always_comb begin
    low_generate[0] = {block_generate[15:1], block_generate[0] | (block_propagate[0] & carry_in)};
    low_propagate[0] = block_propagate;
    for (int level = 1; level < 3; level++) begin
      for (int block = 0; block < 16; block++) begin
        if (block >= (1 << (level - 1))) begin
          low_generate[level][block] = low_generate[level-1][block] | (low_propagate[level-1][block] & low_generate[level-1][block - (1 << (level - 1))]);
          low_propagate[level][block] = low_propagate[level-1][block] & low_propagate[level-1][block - (1 << (level - 1))];
        end else begin
          low_generate[level][block] = low_generate[level-1][block];
          low_propagate[level][block] = low_propagate[level-1][block];
        end
      end
    end
  end

  assign half_generate = low_generate[2];
  assign half_propagate = low_propagate[2];

  // levels 3 and 4, spans of 8 and 16 blocks
  always_comb begin
    high_generate[0] = half_generate;
    high_propagate[0] = half_propagate;
    for (int level = 1; level < 3; level++) begin
      for (int block = 0; block < 16; block++) begin
        if (block >= (4 << (level - 1))) begin
          high_generate[level][block] = high_generate[level-1][block] | (high_propagate[level-1][block] & high_generate[level-1][block - (4 << (level - 1))]);
          high_propagate[level][block] = high_propagate[level-1][block] & high_propagate[level-1][block - (4 << (level - 1))];
        end else begin
          high_generate[level][block] = high_generate[level-1][block];
          high_propagate[level][block] = high_propagate[level-1][block];
        end
      end
    end
  end

  assign block_carry = {high_generate[2], carry_in};

  // sums for both values of the block carry
  logic [63:0] sum_zero;
  logic [63:0] sum_one;

  assign sum_zero = bit_propagate ^ local_generate;
  assign sum_one = bit_propagate ^ (local_generate | local_propagate);

  // logic functions
  logic [63:0] logic_result;

  assign logic_result = (xor_bits & (a_used ^ b_used)) | (or_bits & (a_used | b_used)) | (and_bits & (a_used & b_used));

  // rotator, first half: left by the amount's multiple of eight
  logic [63:0] rotate_in;
  logic [5:0]  amount;
  logic [5:0]  rotate_amount;
  logic [63:0] coarse_8;
  logic [63:0] coarse_16;
  logic [63:0] coarse;

  assign rotate_in = {(word_bits[63:32] & a_used[31:0]) | (~word_bits[63:32] & a_used[63:32]), a_used[31:0]};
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

  // result candidates for both values of the block carry; a write-back pass puts its data here
  logic [63:0] other_result;
  (* keep *) logic [63:0] candidate_zero;
  (* keep *) logic [63:0] candidate_one;

  assign other_result = logic_result | (rotate_bits & coarse) | (pass_bits & pass_data);
  assign candidate_zero[31:0] = (sum_bits[31:0] & sum_zero[31:0]) | other_result[31:0];
  assign candidate_one[31:0] = (sum_bits[31:0] & sum_one[31:0]) | other_result[31:0];

  // a word sum copies bit 31, whose block carry is the carry into bit 28
  assign candidate_zero[63:32] = (sum_bits[63:32] & sum_zero[63:32]) | (word_sum_bits & {32{sum_zero[31]}}) | other_result[63:32];
  assign candidate_one[63:32] = (sum_bits[63:32] & sum_one[63:32]) | (word_sum_bits & {32{sum_one[31]}}) | other_result[63:32];

  // the carry selects last, right before the flip-flop
  logic [63:0] result_carry;
  logic [63:0] result;

  for (genvar index = 0; index < 32; index++) begin : g_low_carry
    assign result_carry[index] = block_carry[index / 4];
  end

  for (genvar index = 32; index < 64; index++) begin : g_high_carry
    assign result_carry[index] = word_sum_bits[index] ? block_carry[7] : block_carry[index / 4];
  end

  assign result = (result_carry & candidate_one) | (~result_carry & candidate_zero);

  // loads in every cycle, because no reader takes it after a cycle with E1 empty
  logic [63:0] e1_result_q;

  always_ff @(posedge clk) begin
    e1_result_q <= result;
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
    e1_carry <= block_carry[16];
    e1_carry_low <= block_carry[8];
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
