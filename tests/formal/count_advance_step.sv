  // no first pass is held in the slice (count_advance_hold), so the advance is 1 in every busy
  // cycle, and the copies' count and op_first may part only while the unit is idle, where nothing
  // reads them before a start loads both
  always_comb begin
    assume (!(gold.op_busy && gold.op_first && !gold.op_advance));
    if (gold.op_busy) begin
      assert (gold.op_count == gate.op_count);
      assert (gold.op_first == gate.op_first);
    end
  end
