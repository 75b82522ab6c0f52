module tb_mdu;

  import exu_pkg::*;

  localparam int W = MUL_PASS_WIDTH;
  localparam int PASSES = 64 / W;
  localparam int SPAN = 67 + W;
  localparam int MUL_LIMIT = PASSES + 6;
  localparam int DIV_LIMIT = 136;
  localparam int FAULT_KINDS = 8;
  localparam int INJECTIONS = 2;

  logic        clk;
  logic        rst_n;
  logic        start_valid;
  logic [2:0]  start_func;
  logic        start_word;
  logic [4:0]  start_rd;
  logic [5:0]  start_tag;
  logic [63:0] start_a;
  logic [63:0] start_b;
  logic [3:0]  res_a;
  logic [3:0]  res_b;
  logic [3:0]  res_a_low;
  logic [3:0]  res_b_low;
  logic        ready;
  logic        ready_next;
  logic        result_valid;
  logic [63:0] result_data;
  logic [3:0]  result_residue;
  logic [4:0]  result_rd;
  logic [5:0]  result_tag;
  logic        result_error;
  logic        result_take;
  logic [3:0]  inject_mask;
  logic        inject_arm_product;
  logic        inject_arm_division;
  logic        inject_fire_product;
  logic        inject_fire_division;

  exu_mdu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (start_valid),
    .start_func   (start_func),
    .start_word   (start_word),
    .start_rd     (start_rd),
    .start_tag    (start_tag),
    .start_a      (start_a),
    .start_b      (start_b),
    .res_a        (res_a),
    .res_b        (res_b),
    .res_a_low    (res_a_low),
    .res_b_low    (res_b_low),
    .ready        (ready),
    .ready_next   (ready_next),
    .result_valid (result_valid),
    .result_data    (result_data),
    .result_residue (result_residue),
    .result_rd    (result_rd),
    .result_tag   (result_tag),
    .result_error (result_error),
    .result_take  (result_take),
    .inject_mask  (inject_mask),
    .inject_arm_product (inject_arm_product),
    .inject_arm_division (inject_arm_division),
    .inject_fire_product (inject_fire_product),
    .inject_fire_division (inject_fire_division)
  );

  // arm bits as the error capture unit keeps them
  int fires_product;
  int fires_division;

  initial begin
    inject_mask = 4'd0;
    inject_arm_product = 1'b0;
    inject_arm_division = 1'b0;
    fires_product = 0;
    fires_division = 0;
  end

  always @(posedge clk) begin
    if (inject_fire_product) begin
      inject_arm_product <= 1'b0;
      fires_product++;
    end
    if (inject_fire_division) begin
      inject_arm_division <= 1'b0;
      fires_division++;
    end
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // reference model
  function automatic logic [63:0] extend(input logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [63:0] reference(input logic [2:0] func, input logic word, input logic [63:0] a, input logic [63:0] b);
    logic [127:0] product;
    logic [31:0]  a32;
    logic [31:0]  b32;
    logic [63:0]  minimum;
    a32 = a[31:0];
    b32 = b[31:0];
    minimum = {1'b1, 63'd0};
    case (func)
      MDU_MUL: begin
        if (word) begin
          return extend(a32 * b32);
        end
        return a * b;
      end
      MDU_MULH: begin
        product = $signed({{64{a[63]}}, a}) * $signed({{64{b[63]}}, b});
        return product[127:64];
      end
      MDU_MULHSU: begin
        product = $signed({{64{a[63]}}, a}) * $signed({64'd0, b});
        return product[127:64];
      end
      MDU_MULHU: begin
        product = {64'd0, a} * {64'd0, b};
        return product[127:64];
      end
      MDU_DIV: begin
        if (word) begin
          if (b32 == 32'd0) return '1;
          if (a32 == 32'h8000_0000 && b32 == '1) return extend(a32);
          return extend($signed(a32) / $signed(b32));
        end
        if (b == 64'd0) return '1;
        if (a == minimum && b == '1) return minimum;
        return $signed(a) / $signed(b);
      end
      MDU_DIVU: begin
        if (word) begin
          if (b32 == 32'd0) return '1;
          return extend(a32 / b32);
        end
        if (b == 64'd0) return '1;
        return a / b;
      end
      MDU_REM: begin
        if (word) begin
          if (b32 == 32'd0) return extend(a32);
          if (a32 == 32'h8000_0000 && b32 == '1) return 64'd0;
          return extend($signed(a32) % $signed(b32));
        end
        if (b == 64'd0) return a;
        if (a == minimum && b == '1) return 64'd0;
        return $signed(a) % $signed(b);
      end
      default: begin
        if (word) begin
          if (b32 == 32'd0) return extend(a32);
          return extend(a32 % b32);
        end
        if (b == 64'd0) return a;
        return a % b;
      end
    endcase
  endfunction

  function automatic logic [3:0] residue(input logic [63:0] value);
    return 4'(value % 64'd15);
  endfunction

  // operations
  typedef struct {
    logic [2:0]  func;
    logic        word;
    logic [63:0] a;
    logic [63:0] b;
    logic [4:0]  rd;
    logic [5:0]  tag;
    logic        fault;
    logic        fault_after_check;
    logic [63:0] expected;
    int          start_cycle;
    int          valid_cycle;
  } operation_t;

  operation_t pending [$];
  operation_t inflight [$];

  int cycle;
  int errors;
  int checked;
  int faults_seen;
  int residue_checked [8][2];
  int serial;

  // bench controls
  bit          take_prompt;
  int          take_wait;
  int          take_percent;
  int          dispatch_percent;
  bit          record_starts;
  int          start_log [$];
  int          mul_latency [$];
  int          div_latency [$];
  string       ready_pattern;
  string       ready_next_pattern;
  bit          record_pattern;
  bit          expect_ready;
  bit          expect_low;
  bit          force_start;
  int          ready_next_early;

  function automatic operation_t make_operation(input logic [2:0] func, input logic word, input logic [63:0] a, input logic [63:0] b);
    operation_t op;
    op.func = func;
    op.word = word;
    op.a = a;
    op.b = b;
    op.rd = 5'(serial);
    op.tag = 6'(serial >> 5);
    op.fault = 1'b0;
    op.fault_after_check = 1'b0;
    op.expected = reference(func, word, a, b);
    op.start_cycle = -1;
    op.valid_cycle = -1;
    serial++;
    return op;
  endfunction

  // write-back takes a result after a fixed or a random wait
  logic take_go;
  int   valid_age;

  assign result_take = result_valid && (take_prompt ? (valid_age >= take_wait) : take_go);

  always @(posedge clk) begin
    take_go <= ($urandom % 100) < take_percent;
    valid_age <= (result_valid && !result_take) ? valid_age + 1 : 0;
  end

  // dispatch, residues, result checks
  logic dispatch;

  always @(posedge clk) begin
    operation_t op;

    cycle <= cycle + 1;
    dispatch = force_start || (rst_n && ready && !start_valid && pending.size() > 0 && (($urandom % 100) < dispatch_percent));
    force_start = 1'b0;

    if (record_pattern) begin
      ready_pattern = {ready_pattern, start_valid ? "S" : (ready ? "1" : "0")};
      ready_next_pattern = {ready_next_pattern, ready_next ? "1" : "0"};
    end

    // ready_next promised ready for this cycle
    if (expect_ready && !ready) begin
      $display("ERROR cycle %0d: ready_next was high but ready is low", cycle);
      errors++;
    end
    if (expect_low && ready) begin
      ready_next_early++;
    end

    // never ready in the cycle after a start cycle
    if (rst_n && start_valid && ready_next) begin
      $display("ERROR cycle %0d: ready_next high in a start cycle", cycle);
      errors++;
    end
    expect_ready = rst_n && ready_next && !start_valid && !dispatch;
    expect_low = rst_n && !ready_next && !start_valid && !dispatch;

    start_valid <= dispatch;
    if (dispatch) begin
      op = pending.pop_front();
      op.start_cycle = cycle + 1;
      inflight.push_back(op);
      start_func <= op.func;
      start_word <= op.word;
      start_rd <= op.rd;
      start_tag <= op.tag;
      start_a <= op.a;
      start_b <= op.b;
      if (record_starts) begin
        start_log.push_back(cycle + 1);
      end
    end else begin
      start_a <= {$urandom, $urandom};
      start_b <= {$urandom, $urandom};
    end

    // residues arrive one cycle after the start
    res_a <= residue(start_a);
    res_b <= residue(start_b);
    res_a_low <= residue({32'd0, start_a[31:0]});
    res_b_low <= residue({32'd0, start_b[31:0]});

    if (rst_n && result_valid) begin
      if (inflight.size() == 0) begin
        $display("ERROR cycle %0d: result with nothing in flight", cycle);
        errors++;
      end else if (inflight[0].valid_cycle < 0) begin
        inflight[0].valid_cycle = cycle;
      end
    end

    if (rst_n && result_take && inflight.size() > 0) begin
      op = inflight.pop_front();
      checked++;
      if (result_rd != op.rd || result_tag != op.tag) begin
        $display("ERROR cycle %0d: rd/tag %0d/%0d, expected %0d/%0d", cycle, result_rd, result_tag, op.rd, op.tag);
        errors++;
      end
      // a fault after the check must leave the result residue at the right value, so that the
      // residue regenerated from the written data disagrees with it
      if (op.fault && op.fault_after_check) begin
        if (result_residue == residue(op.expected) && result_residue != residue(result_data) && !result_error) begin
          faults_seen++;
        end else begin
          $display("ERROR cycle %0d: fault after the check not seen at write-back, func %0d word %0d residue %0d of %0d", cycle, op.func, op.word, result_residue, residue(result_data));
          errors++;
        end
      end else if (op.fault) begin
        if (result_error) begin
          faults_seen++;
        end else begin
          $display("ERROR cycle %0d: injected fault not flagged, func %0d word %0d", cycle, op.func, op.word);
          errors++;
        end
      end else if (result_data != op.expected || result_error) begin
        $display("ERROR cycle %0d: func %0d word %0d a %h b %h: result %h error %0d, expected %h", cycle, op.func, op.word, op.a, op.b, result_data, result_error, op.expected);
        errors++;
      end else if (result_residue != residue(op.expected)) begin
        $display("ERROR cycle %0d: func %0d word %0d a %h b %h: result residue %0d, expected %0d", cycle, op.func, op.word, op.a, op.b, result_residue, residue(op.expected));
        errors++;
      end else begin
        residue_checked[op.func][op.word]++;
      end
      if (op.func[2]) begin
        div_latency.push_back(op.valid_cycle - op.start_cycle);
      end else begin
        mul_latency.push_back(op.valid_cycle - op.start_cycle);
      end
    end
  end

  // stimulus
  logic [63:0] corner [$];
  logic [2:0]  forms_func [13];
  logic        forms_word [13];

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((pending.size() > 0 || inflight.size() > 0) && guard < 2000000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 2000000) begin
      $display("ERROR: operations did not finish, %0d pending, %0d in flight", pending.size(), inflight.size());
      errors++;
    end
    repeat (2) @(negedge clk);
  endtask

  function automatic logic [63:0] random_operand();
    logic [63:0] value;
    value = {$urandom, $urandom};
    case ($urandom % 6)
      0: value = value >> ($urandom % 64);
      1: value = corner[$urandom % corner.size()];
      2: value = -(value >> ($urandom % 64));
      3: value = extend(value[31:0] >> ($urandom % 32));
      default: value = value;
    endcase
    return value;
  endfunction

  // flip bits of an internal net for one cycle
  logic [63:0]   forced_operand;
  logic [SPAN-1:0] forced_sum;
  logic [63:0]   forced_high;
  logic [63:0]   forced_remainder;
  logic [63:0]   forced_low;

  task automatic wait_start();
    while (!start_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic fault_run(input int kind);
    operation_t op;
    case (kind)
      0: op = make_operation(MDU_MULH, 1'b0, 64'h0123_4567_89ab_cdef, 64'd3);
      1: op = make_operation(MDU_MULHSU, 1'b0, 64'hfedc_ba98_7654_3210, 64'h0000_0000_1234_5679);
      2: op = make_operation(MDU_MUL, 1'b0, 64'h7654_3210_fedc_ba98, 64'hffff_ffff_ffff_fffd);
      3: op = make_operation(MDU_DIV, 1'b0, 64'h8765_4321_0fed_cba9, 64'd7);
      4: op = make_operation(MDU_REMU, 1'b1, 64'h0000_0000_fedc_ba98, 64'd7);
      5: op = make_operation(MDU_DIVU, 1'b0, 64'd256, 64'd3);
      6: op = make_operation(MDU_MULHU, 1'b0, 64'hfedc_ba98_7654_3210, 64'h0123_4567_89ab_cdef);
      default: op = make_operation(MDU_MUL, 1'b1, 64'h0000_0000_0001_2345, 64'h0000_0000_0000_6789);
    endcase
    op.fault = 1'b1;
    op.fault_after_check = (kind >= 6);
    pending.push_back(op);
    @(negedge clk);
    wait_start();
    case (kind)
      // operand register input in the start cycle
      0: begin
        forced_operand = dut.load_a ^ 64'h0000_0100_0000_0000;
        force dut.load_a = forced_operand;
        @(negedge clk);
        release dut.load_a;
      end
      // carry-save sum in the second pass
      1: begin
        repeat (2) @(negedge clk);
        forced_sum = dut.mul_sum ^ (SPAN'(1) << (W + 9));
        force dut.mul_sum = forced_sum;
        @(negedge clk);
        release dut.mul_sum;
      end
      // final add of the high half
      2: begin
        while (!dut.done_valid) begin
          @(negedge clk);
        end
        forced_high = dut.high_sum ^ 64'h0000_0000_0004_0000;
        force dut.high_sum = forced_high;
        @(negedge clk);
        release dut.high_sum;
      end
      // remainder late in the division
      3: begin
        while (!(dut.div_step && dut.op_count > 8'd110)) begin
          @(negedge clk);
        end
        forced_remainder = dut.div_remainder ^ 64'd2;
        force dut.div_remainder = forced_remainder;
        @(negedge clk);
        release dut.div_remainder;
      end
      // quotient after its sign correction
      4: begin
        while (!dut.done_valid) begin
          @(negedge clk);
        end
        forced_low = dut.low_result ^ 64'h0000_0000_0010_0000;
        force dut.low_result = forced_low;
        @(negedge clk);
        release dut.low_result;
      end
      // quotient bit 6 of 256 / 3 = 85 lost in its step; N = DQ + R still holds
      5: begin
        while (dut.op_count != 8'd116) begin
          @(negedge clk);
        end
        if (dut.div_bit !== 1'b1) begin
          $display("ERROR: quotient bit to be cleared is not set");
          errors++;
        end
        force dut.div_bit = 1'b0;
        @(negedge clk);
        release dut.div_bit;
      end
      // result selection, after the check
      6: begin
        while (!dut.slot_leave) begin
          @(negedge clk);
        end
        force dut.high_bits = ~dut.high_bits;
        @(negedge clk);
        release dut.high_bits;
      end
      // sign extension of a W result, after the check
      default: begin
        while (!dut.slot_leave) begin
          @(negedge clk);
        end
        forced_low = dut.slot_result ^ 64'h0000_0100_0000_0000;
        force dut.slot_result = forced_low;
        @(negedge clk);
        release dut.slot_result;
      end
    endcase
    wait_idle();
  endtask

  task automatic expect_fires(input int product, input int division, input string what);
    if (fires_product != product || fires_division != division || inject_arm_product || inject_arm_division) begin
      $display("ERROR: %s: fires %0d and %0d, expected %0d and %0d, arm bits %b%b", what, fires_product, fires_division,
               product, division, inject_arm_product, inject_arm_division);
      errors++;
    end
  endtask

  // a fired point flags its operation unless the mask is zero; the other kind leaves the arm bit
  task automatic injection_run();
    operation_t op;
    inject_mask = 4'h9;
    inject_arm_product = 1'b1;
    pending.push_back(make_operation(MDU_DIV, 1'b0, 64'h8765_4321_0fed_cba9, 64'd7));
    wait_idle();
    op = make_operation(MDU_MULH, 1'b0, 64'hfedc_ba98_7654_3210, 64'h0123_4567_89ab_cdef);
    op.fault = 1'b1;
    pending.push_back(op);
    wait_idle();
    expect_fires(1, 0, "product point");

    inject_mask = 4'h1;
    inject_arm_division = 1'b1;
    pending.push_back(make_operation(MDU_MUL, 1'b1, 64'd12345, 64'd678));
    wait_idle();
    op = make_operation(MDU_REMU, 1'b1, 64'h0000_0000_fedc_ba98, 64'd7);
    op.fault = 1'b1;
    pending.push_back(op);
    wait_idle();
    expect_fires(1, 1, "division point");

    inject_mask = 4'h0;
    inject_arm_product = 1'b1;
    inject_arm_division = 1'b1;
    pending.push_back(make_operation(MDU_MUL, 1'b0, 64'd99, 64'd101));
    pending.push_back(make_operation(MDU_DIV, 1'b0, 64'd1000, 64'd7));
    wait_idle();
    expect_fires(2, 2, "zero mask");
  endtask

  initial begin
    int interval;
    int bad_interval;
    int negation_errors;
    int negation_checked;
    logic [15:0] group_value [4];
    logic [63:0] negation_divisor [4];

    cycle = 0;
    errors = 0;
    checked = 0;
    faults_seen = 0;
    serial = 0;
    take_prompt = 1'b1;
    take_wait = 0;
    valid_age = 0;
    take_percent = 100;
    dispatch_percent = 100;
    record_starts = 1'b0;
    record_pattern = 1'b0;
    expect_ready = 1'b0;
    force_start = 1'b0;
    expect_low = 1'b0;
    ready_next_early = 0;
    ready_pattern = "";
    ready_next_pattern = "";
    start_valid = 1'b0;
    start_func = 3'd0;
    start_word = 1'b0;
    start_rd = 5'd0;
    start_tag = 6'd0;
    start_a = 64'd0;
    start_b = 64'd0;
    rst_n = 1'b0;

    corner = '{64'd0, 64'd1, 64'd2, 64'd3, 64'd7, 64'd15, 64'd16,
               64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_fffe, 64'hffff_ffff_ffff_fffd, 64'hffff_ffff_ffff_fff1,
               64'h8000_0000_0000_0000, 64'h7fff_ffff_ffff_ffff, 64'h8000_0000_0000_0001,
               64'h0000_0000_8000_0000, 64'h0000_0000_7fff_ffff, 64'h0000_0000_ffff_ffff,
               64'hffff_ffff_8000_0000, 64'hffff_ffff_0000_0000, 64'h0000_0001_0000_0000,
               64'h5555_5555_5555_5555, 64'haaaa_aaaa_aaaa_aaaa, 64'h0000_0001_ffff_ffff};
    group_value = '{16'h0000, 16'h0001, 16'h8000, 16'hffff};
    negation_divisor = '{64'd1, 64'hffff_ffff_ffff_ffff, 64'd3, 64'hffff_ffff_ffff_fff9};
    forms_func = '{MDU_MUL, MDU_MULH, MDU_MULHSU, MDU_MULHU, MDU_DIV, MDU_DIVU, MDU_REM, MDU_REMU,
                   MDU_MUL, MDU_DIV, MDU_DIVU, MDU_REM, MDU_REMU};
    forms_word = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                   1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // latency with an idle unit and prompt write-back
    pending.push_back(make_operation(MDU_MULH, 1'b0, 64'hffff_ffff_ffff_ffff, 64'd1));
    wait_idle();
    pending.push_back(make_operation(MDU_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff));
    wait_idle();
    $display("latency start to result_valid: multiply %0d cycles, divide %0d cycles", mul_latency[0], div_latency[0]);
    if (mul_latency[0] > MUL_LIMIT || div_latency[0] > DIV_LIMIT) begin
      $display("ERROR: latency above %0d / %0d", MUL_LIMIT, DIV_LIMIT);
      errors++;
    end

    // multiply stream, one start every 64/W cycles
    record_starts = 1'b1;
    record_pattern = 1'b1;
    for (int index = 0; index < 24; index++) begin
      pending.push_back(make_operation(forms_func[index % 4], 1'b0, {$urandom, $urandom}, {$urandom, $urandom}));
    end
    wait_idle();
    record_starts = 1'b0;
    record_pattern = 1'b0;
    bad_interval = 0;
    for (int index = 1; index < start_log.size(); index++) begin
      interval = start_log[index] - start_log[index-1];
      if (interval != PASSES) begin
        bad_interval++;
      end
    end
    $display("multiply stream: %0d starts, interval %0d cycles (%0d off), pass width %0d", start_log.size(), start_log[1] - start_log[0], bad_interval, W);
    $display("ready      per cycle from the first dispatch (S = start cycle): %s", ready_pattern.substr(0, 3 * PASSES + 1));
    $display("ready_next per cycle from the first dispatch:                   %s", ready_next_pattern.substr(0, 3 * PASSES + 1));
    if (bad_interval != 0) begin
      errors++;
    end

    // the same stream with each result taken in its second valid cycle
    start_log.delete();
    record_starts = 1'b1;
    take_wait = 1;
    for (int index = 0; index < 24; index++) begin
      pending.push_back(make_operation(forms_func[index % 4], 1'b0, {$urandom, $urandom}, {$urandom, $urandom}));
    end
    wait_idle();
    record_starts = 1'b0;
    take_wait = 0;
    mul_latency.delete();
    div_latency.delete();
    bad_interval = 0;
    for (int index = 1; index < start_log.size(); index++) begin
      if (start_log[index] - start_log[index-1] != PASSES) begin
        bad_interval++;
      end
    end
    $display("multiply stream, write-back one cycle later: %0d starts in %0d cycles, %0d intervals above %0d", start_log.size(), start_log[start_log.size()-1] - start_log[0] + PASSES, bad_interval, PASSES);

    // every form against the corner operands
    for (int form = 0; form < 13; form++) begin
      foreach (corner[first]) begin
        foreach (corner[second]) begin
          pending.push_back(make_operation(forms_func[form], forms_word[form], corner[first], corner[second]));
        end
      end
    end
    wait_idle();
    $display("corner operands: %0d results checked", checked);

    // dividend negation: every group of the dividend zero, one, most negative or all ones, so
    // that each group's carry in is taken with every mix of zero and nonzero groups below it.
    // A word form's dividend is its low word, under a random upper word.
    negation_errors = errors;
    negation_checked = checked;
    for (int pattern = 0; pattern < 256; pattern++) begin
      logic [63:0] dividend;
      for (int group = 0; group < 4; group++) begin
        dividend[16*group +: 16] = group_value[(pattern >> (2 * group)) % 4];
      end
      foreach (negation_divisor[index]) begin
        for (int form = 4; form < 8; form++) begin
          pending.push_back(make_operation(forms_func[form], 1'b0, dividend, negation_divisor[index]));
          if (pattern < 16) begin
            pending.push_back(make_operation(forms_func[form], 1'b1, {$urandom, dividend[31:0]}, negation_divisor[index]));
          end
        end
      end
    end
    wait_idle();
    $display("dividend negation corners: %0d results checked, %0d errors", checked - negation_checked, errors - negation_errors);

    // with prompt write-back no operation may exceed its latency limit
    foreach (mul_latency[index]) begin
      if (mul_latency[index] > MUL_LIMIT) begin
        $display("ERROR: multiply latency %0d above %0d", mul_latency[index], MUL_LIMIT);
        errors++;
      end
    end
    foreach (div_latency[index]) begin
      if (div_latency[index] > DIV_LIMIT) begin
        $display("ERROR: divide latency %0d above %0d", div_latency[index], DIV_LIMIT);
        errors++;
      end
    end
    $display("latency with prompt write-back: %0d multiplies, %0d divides within %0d / %0d cycles", mul_latency.size(), div_latency.size(), MUL_LIMIT, DIV_LIMIT);

    // random operands, random write-back delay and dispatch gaps
    take_prompt = 1'b0;
    take_percent = 40;
    dispatch_percent = 70;
    for (int index = 0; index < 4000; index++) begin
      int form;
      form = $urandom % 13;
      pending.push_back(make_operation(forms_func[form], forms_word[form], random_operand(), random_operand()));
    end
    wait_idle();

    // multiplies with slow write-back must stall, not lose results
    take_percent = 10;
    dispatch_percent = 100;
    for (int index = 0; index < 400; index++) begin
      pending.push_back(make_operation(forms_func[index % 4], 1'b0, random_operand(), random_operand()));
    end
    wait_idle();
    $display("random operands: %0d results checked in all", checked);

    // reset in mid-traffic, then a start in the first cycle after it
    take_prompt = 1'b0;
    take_percent = 30;
    for (int round = 0; round < 40; round++) begin
      for (int index = 0; index < 6; index++) begin
        int form;
        form = $urandom % 13;
        pending.push_back(make_operation(forms_func[form], forms_word[form], random_operand(), random_operand()));
      end
      repeat ($urandom % 150) @(negedge clk);
      rst_n = 1'b0;
      pending.delete();
      inflight.delete();
      repeat (1 + $urandom % 2) @(negedge clk);
      pending.push_back(make_operation(forms_func[round % 13], forms_word[round % 13], random_operand(), random_operand()));
      force_start = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_idle();
    end
    $display("reset rounds: 40, %0d results checked in all", checked);

    // injected faults
    take_prompt = 1'b1;
    dispatch_percent = 100;
    for (int kind = 0; kind < FAULT_KINDS; kind++) begin
      fault_run(kind);
    end
    pending.push_back(make_operation(MDU_MULH, 1'b0, 64'h0123_4567_89ab_cdef, 64'd3));
    wait_idle();
    injection_run();
    $display("injected faults: %0d of %0d flagged, with %0d from the check injection points", faults_seen,
             FAULT_KINDS + INJECTIONS, INJECTIONS);
    $display("ready_next low before a cycle with ready high: %0d cycles", ready_next_early);

    // every form must have had its result residue checked
    for (int form = 0; form < 13; form++) begin
      $display("result residue checked: func %0d word %0d, %0d results", forms_func[form], forms_word[form], residue_checked[forms_func[form]][forms_word[form]]);
      if (residue_checked[forms_func[form]][forms_word[form]] == 0) begin
        errors++;
      end
    end

    if (errors == 0 && faults_seen == FAULT_KINDS + INJECTIONS) begin
      $display("UNIT PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("UNIT FAIL");
    end
    $finish(0);
  end

  initial begin
    #50000000;
    $display("ERROR: time limit");
    $display("UNIT FAIL");
    $finish(0);
  end

endmodule
