  // the lemmas and the totals below are worked out for four 16-bit passes per product
  if (exu_pkg::MUL_PASS_WIDTH != 16) begin : g_pass_width
    $error("negative_zero_step is written for 16-bit multiplier passes");
  end

  // totals of each copy: the pass input with its chained carry, and the pass output in the three
  // forms that the slice reads (resolved low bits, next input total, final add)
  logic        gold_pass_chain;
  logic        gate_pass_chain;
  logic [67:0] gold_in_total;
  logic [67:0] gate_in_total;
  logic [15:0] gold_out_resolved;
  logic [15:0] gate_out_resolved;
  logic        gold_out_carry;
  logic        gate_out_carry;
  logic [67:0] gold_out_total;
  logic [67:0] gate_out_total;
  logic [79:0] gold_out_final;
  logic [79:0] gate_out_final;

  assign gold_pass_chain = !gold.op_first && gold.resolved_carry;
  assign gate_pass_chain = !gate.op_first && gate.resolved_carry;

  exu_adder #(.WIDTH(67)) u_gold_in_total (
    .a         (gold.pass_sum_in),
    .b         (gold.pass_carry_in),
    .carry_in  (gold_pass_chain),
    .sum       (gold_in_total[66:0]),
    .carry_out (gold_in_total[67])
  );

  exu_adder #(.WIDTH(67)) u_gate_in_total (
    .a         (gate.pass_sum_in),
    .b         (gate.pass_carry_in),
    .carry_in  (gate_pass_chain),
    .sum       (gate_in_total[66:0]),
    .carry_out (gate_in_total[67])
  );

  exu_adder #(.WIDTH(16)) u_gold_out_resolve (
    .a         (gold.mul_sum[15:0]),
    .b         (gold.mul_carry[15:0]),
    .carry_in  (gold_pass_chain),
    .sum       (gold_out_resolved),
    .carry_out (gold_out_carry)
  );

  exu_adder #(.WIDTH(16)) u_gate_out_resolve (
    .a         (gate.mul_sum[15:0]),
    .b         (gate.mul_carry[15:0]),
    .carry_in  (gate_pass_chain),
    .sum       (gate_out_resolved),
    .carry_out (gate_out_carry)
  );

  exu_adder #(.WIDTH(67)) u_gold_out_total (
    .a         (gold.mul_sum[82:16]),
    .b         (gold.mul_carry[82:16]),
    .carry_in  (gold_out_carry),
    .sum       (gold_out_total[66:0]),
    .carry_out (gold_out_total[67])
  );

  exu_adder #(.WIDTH(67)) u_gate_out_total (
    .a         (gate.mul_sum[82:16]),
    .b         (gate.mul_carry[82:16]),
    .carry_in  (gate_out_carry),
    .sum       (gate_out_total[66:0]),
    .carry_out (gate_out_total[67])
  );

  negative_zero_final u_gold_out_final (
    .sum_in   (gold.mul_sum[79:0]),
    .carry_in (gold.mul_carry[79:0]),
    .chain    (gold_pass_chain),
    .total    (gold_out_final)
  );

  negative_zero_final u_gate_out_final (
    .sum_in   (gate.mul_sum[79:0]),
    .carry_in (gate.mul_carry[79:0]),
    .chain    (gate_pass_chain),
    .total    (gate_out_final)
  );

  // the multiplier passes are cut. Equal inputs give equal outputs. Inputs of equal total, with
  // the same selects or digit 0 read as a negative zero in the mutated copy, give outputs of
  // equal total (negative_zero_form, then negative_zero_lemma on the input form that both share).
  logic gold_selects_alike;
  logic gate_selects_alike;
  logic pass_selects_alike;
  logic pass_inputs_equal;
  logic pass_totals_alike;

  assign gold_selects_alike = gold.select_one == {4{gold.select_one[0]}} && gold.select_two == {4{gold.select_two[0]}} &&
                              gold.select_negative == {4{gold.select_negative[0]}};
  assign gate_selects_alike = gate.select_negative == {4{gate.select_negative[0]}};
  assign pass_selects_alike = gold_selects_alike && gate_selects_alike && gold.select_one == gate.select_one &&
                              gold.select_two == gate.select_two &&
                              gold.select_negative[0][7:1] == gate.select_negative[0][7:1] &&
                              (gold.select_negative[0][0] == gate.select_negative[0][0] ||
                               (!gold.select_one[0][0] && !gold.select_two[0][0] && !gold.select_negative[0][0]));
  assign pass_inputs_equal = gold.operand_a == gate.operand_a && gold.multiplicand_top == gate.multiplicand_top &&
                             gold.select_one == gate.select_one && gold.select_two == gate.select_two &&
                             gold.select_negative == gate.select_negative &&
                             gold.pass_sum_in == gate.pass_sum_in && gold.pass_carry_in == gate.pass_carry_in;
  assign pass_totals_alike = gold.operand_a == gate.operand_a && gold.multiplicand_top == gate.multiplicand_top &&
                             pass_selects_alike && gold_in_total == gate_in_total;

  always_comb begin
    if (pass_inputs_equal) begin
      assume (gold.mul_sum == gate.mul_sum);
      assume (gold.mul_carry == gate.mul_carry);
    end
    if (pass_totals_alike) begin
      assume (gold_out_resolved == gate_out_resolved);
      assume (gold_out_total == gate_out_total);
      assume (gold_out_final == gate_out_final);
    end
  end

  // operation count and the copies that follow it
  always_comb begin
    if (gold.op_first) begin
      assert (gold.op_count == 8'd0);
    end
    if (gold.op_busy && !gold.op_first) begin
      assert (gold.op_count != 8'd0);
    end
    if (gold.op_busy) begin
      assert (gold.op_count <= gold.last_count);
    end
    assert (gold.first_group == {4{gold.op_first}});
    assert (gold.divide_group == {4{gold.op_func[2]}});
    assert (gold_selects_alike);
    assert (gate_selects_alike);
  end

  // digit 0 differs only as a negative zero, in every group copy
  always_comb begin
    if (gold.select_negative != gate.select_negative) begin
      assert (gold.select_negative[0][7:1] == gate.select_negative[0][7:1]);
      assert (!gold.select_one[0][0] && !gold.select_two[0][0] && !gold.select_negative[0][0] &&
              gate.select_negative[0][0]);
    end
  end

  // the accumulator and pending pairs and the chain may differ in form but never in total, and a
  // division never reads them before its preparation has written them alike
  always_comb begin
    assert (gold.resolved == gate.resolved);
    assert (gold_in_total == gate_in_total);
    assert (gold.high_sum == gate.high_sum);
    assert (gold.low_top == gate.low_top);
    if (gold.accumulator_sum != gate.accumulator_sum || gold.accumulator_carry != gate.accumulator_carry ||
        gold.pending_sum != gate.pending_sum || gold.pending_carry != gate.pending_carry ||
        gold.chain != gate.chain) begin
      assert (!gold.op_busy || !gold.op_divide || gold.op_first);
    end
  end
