  // a division keeps its remainder below the divisor magnitude, so the range carry stays low
  always_comb begin
    if (gold.op_first) begin
      assert (gold.op_count == 7'd0);
    end
    if (gold.op_busy && gold.op_divide && !gold.op_first && !gold.div_zero) begin
      assert (!gold.range_difference[64]);
    end
  end
  // the divisor's zero flags, registered as the operands load, agree with the divisor until the
  // preparation, which clears op_first as it changes operand_b
  always_comb begin
    if (gold.op_first) begin
      assert (gold.prep_zero == (gold.operand_b == 64'd0));
    end
  end
