  // the lemma and the last-pass argument below hold for two 32-bit passes per product
  if (exu_pkg::MUL_PASS_WIDTH != 32) begin : g_pass_width
    $error("negative_zero_step is written for 32-bit multiplier passes");
  end

  // the multiplier passes are cut. Equal inputs give equal outputs, and inputs that differ only by
  // a negative zero digit 0 give the same 96-bit total with any chained carry (negative_zero_lemma).
  logic        pass_inputs_alike;
  logic        pass_inputs_equal;
  logic        pass_negative_zero;
  logic        pass_chain;
  logic [95:0] gold_pass_total;
  logic [95:0] gate_pass_total;

  assign pass_inputs_alike = gold.operand_a == gate.operand_a && gold.multiplicand_top == gate.multiplicand_top &&
                             gold.select_one == gate.select_one && gold.select_two == gate.select_two &&
                             gold.select_negative[15:1] == gate.select_negative[15:1] &&
                             gold.pass_sum_in == gate.pass_sum_in && gold.pass_carry_in == gate.pass_carry_in;
  assign pass_inputs_equal = pass_inputs_alike && gold.select_negative[0] == gate.select_negative[0];
  assign pass_negative_zero = pass_inputs_alike && !gold.select_one[0] && !gold.select_two[0] &&
                              !gold.select_negative[0] && gate.select_negative[0];
  assign pass_chain = !gold.op_first && gold.resolved_carry;

  exu_adder #(.WIDTH(96)) u_gold_pass_total (
    .a         (gold.mul_sum[95:0]),
    .b         (gold.mul_carry[95:0]),
    .carry_in  (pass_chain),
    .sum       (gold_pass_total),
    .carry_out ()
  );

  exu_adder #(.WIDTH(96)) u_gate_pass_total (
    .a         (gate.mul_sum[95:0]),
    .b         (gate.mul_carry[95:0]),
    .carry_in  (pass_chain),
    .sum       (gate_pass_total),
    .carry_out ()
  );

  always_comb begin
    if (pass_inputs_equal) begin
      assume (gold.mul_sum == gate.mul_sum);
      assume (gold.mul_carry == gate.mul_carry);
    end
    if (pass_negative_zero) begin
      assume (gold_pass_total == gate_pass_total);
    end
  end

  // operation count
  always_comb begin
    if (gold.op_first) begin
      assert (gold.op_count == 7'd0);
    end
    if (gold.op_busy && !gold.op_first) begin
      assert (gold.op_count != 7'd0);
    end
    if (gold.op_busy) begin
      assert (gold.op_count <= gold.last_count);
    end
  end

  // digit 0 differs only as a negative zero, loaded after the first pass
  always_comb begin
    if (gold.select_negative != gate.select_negative) begin
      assert (gold.select_negative[15:1] == gate.select_negative[15:1]);
      assert (!gold.select_one[0] && !gold.select_two[0] && !gold.select_negative[0] && gate.select_negative[0]);
      assert (!gold.op_first);
    end
  end

  // the accumulator differs in form only after the last pass, and only the final add reads it
  always_comb begin
    if (gold.accumulator_sum != gate.accumulator_sum || gold.accumulator_carry != gate.accumulator_carry ||
        gold.pending_sum != gate.pending_sum || gold.pending_carry != gate.pending_carry) begin
      assert (!gold.op_busy || gold.op_first);
      assert (!gold.done_negate_r);
      assert (gold.high_sum == gate.high_sum);
      assert (gold.low_top == gate.low_top);
    end
  end
