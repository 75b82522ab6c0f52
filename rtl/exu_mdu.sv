module exu_mdu (
  input  logic        clk,
  input  logic        rst_n,

  // start of an operation
  input  logic        start_valid,
  input  logic [2:0]  start_func,
  input  logic        start_word,
  input  logic [4:0]  start_rd,
  input  logic [5:0]  start_tag,
  input  logic [63:0] start_a,
  input  logic [63:0] start_b,

  // operand residues, one cycle after the start
  input  logic [3:0]  res_a,
  input  logic [3:0]  res_b,
  input  logic [3:0]  res_a_low,
  input  logic [3:0]  res_b_low,

  // dispatch
  output logic        ready,
  output logic        ready_next,

  // write-back
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic [4:0]  result_rd,
  output logic [5:0]  result_tag,
  output logic        result_error,
  input  logic        result_take
);

  localparam int PASS_WIDTH = exu_pkg::MUL_PASS_WIDTH;
  localparam int PASSES = 64 / PASS_WIDTH;
  localparam int ACC = 66;
  localparam int SPAN = ACC + PASS_WIDTH;
  localparam logic [6:0] LAST_PASS = 7'(PASSES - 1);
  localparam logic [6:0] LAST_STEP = 7'd64;

  // start decode, W forms take operands extended from bit 31
  logic        start_mulw;
  logic        start_divide_signed;
  logic        start_a_signed;
  logic        start_b_signed;
  logic [63:0] load_a;
  logic [63:0] load_b;

  assign start_mulw = (start_func == exu_pkg::MDU_MUL) && start_word;
  assign start_divide_signed = (start_func == exu_pkg::MDU_DIV) || (start_func == exu_pkg::MDU_REM);
  assign start_b_signed = (start_func == exu_pkg::MDU_MULH) || start_mulw || start_divide_signed;
  assign start_a_signed = start_b_signed || (start_func == exu_pkg::MDU_MULHSU);
  assign load_a = start_word ? {{32{start_a_signed && start_a[31]}}, start_a[31:0]} : start_a;
  assign load_b = start_word ? {{32{start_b_signed && start_b[31]}}, start_b[31:0]} : start_b;

  // operation stage
  logic        op_busy;
  logic [6:0]  op_count;
  logic [2:0]  op_func;
  logic        op_word;
  logic [4:0]  op_rd;
  logic [5:0]  op_tag;
  logic        op_a_signed;
  logic        op_b_signed;
  logic [63:0] operand_a;
  logic [63:0] operand_b;

  logic        op_divide;
  logic [6:0]  last_count;
  logic        op_first;
  logic        op_last;
  logic        op_advance;
  logic        op_complete;
  logic        mul_pass;
  logic        div_prep;
  logic        div_step;
  logic        accumulator_free;

  assign op_divide = op_func[2];
  assign last_count = op_divide ? LAST_STEP : LAST_PASS;
  assign op_first = (op_count == 7'd0);
  assign op_last = (op_count == last_count);

  // the first cycle of an operation overwrites the accumulator
  assign op_advance = op_busy && (!op_first || accumulator_free);
  assign op_complete = op_advance && op_last;
  assign mul_pass = op_advance && !op_divide;
  assign div_prep = op_advance && op_divide && op_first;
  assign div_step = op_advance && op_divide && !op_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
    end else if (start_valid) begin
      op_busy <= 1'b1;
    end else if (op_complete) begin
      op_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      op_count <= 7'd0;
      op_func <= start_func;
      op_word <= start_word;
      op_rd <= start_rd;
      op_tag <= start_tag;
      op_a_signed <= start_a_signed;
      op_b_signed <= start_b_signed;
    end else if (op_advance && !op_last) begin
      op_count <= op_count + 7'd1;
    end
  end

  // predicted terms from the operand residues
  logic       res_pending;
  logic       term_a_sign;
  logic       term_b_sign;
  logic [3:0] term_a_input;
  logic [3:0] term_b_input;
  logic [3:0] term_a_value;
  logic [3:0] term_b_value;
  logic [3:0] term_a;
  logic [3:0] term_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pending <= 1'b0;
    end else begin
      res_pending <= start_valid;
    end
  end

  assign term_a_sign = op_a_signed && operand_a[63];
  assign term_b_sign = op_b_signed && operand_b[63];
  assign term_a_input = op_word ? res_a_low : res_a;
  assign term_b_input = op_word ? res_b_low : res_b;

  exu_residue #(.WIDTH(8)) u_term_a (
    .data        ({term_a_sign ? 4'he : 4'h0, term_a_input}),
    .residue     (term_a_value),
    .residue_raw ()
  );

  exu_residue #(.WIDTH(8)) u_term_b (
    .data        ({term_b_sign ? 4'he : 4'h0, term_b_input}),
    .residue     (term_b_value),
    .residue_raw ()
  );

  always_ff @(posedge clk) begin
    if (res_pending) begin
      term_a <= term_a_value;
      term_b <= term_b_value;
    end
  end

  // multiplier pass
  logic [ACC-1:0]        accumulator_sum;
  logic [ACC-1:0]        accumulator_carry;
  logic                  pass_carry;
  logic [63:0]           low;

  logic [ACC-1:0]        pass_constant;
  logic [ACC-1:0]        pass_sum_in;
  logic [ACC-1:0]        pass_carry_in;
  logic                  multiplicand_top;
  logic                  negate_top_row;
  logic [SPAN-1:0]       mul_sum;
  logic [SPAN-1:0]       mul_carry;
  logic [PASS_WIDTH-1:0] pass_low;
  logic                  pass_carry_out;

  // each row is kept nonnegative by adding 2^64 at its weight, which sums to -2^64 mod 2^128
  // over all rows, so the first pass preloads 2^64 and the +1 of a negated top row at bit 63
  assign pass_constant = {1'b0, 1'b1, op_b_signed && operand_b[63], 63'd0};
  assign pass_sum_in = op_first ? pass_constant : accumulator_sum;
  assign pass_carry_in = op_first ? '0 : accumulator_carry;
  assign multiplicand_top = op_a_signed && operand_a[63];
  assign negate_top_row = op_b_signed && (op_count == LAST_PASS);

  exu_mdu_mul #(
    .WIDTH (PASS_WIDTH),
    .ACC   (ACC)
  ) u_mul (
    .multiplicand     (operand_a),
    .multiplicand_top (multiplicand_top),
    .multiplier       (operand_b[PASS_WIDTH-1:0]),
    .negate_top_row   (negate_top_row),
    .sum_in           (pass_sum_in),
    .carry_in         (pass_carry_in),
    .sum_out          (mul_sum),
    .carry_out        (mul_carry)
  );

  // low bits leaving the pass
  assign {pass_carry_out, pass_low} = mul_sum[PASS_WIDTH-1:0] + mul_carry[PASS_WIDTH-1:0] + PASS_WIDTH'(pass_carry && !op_first);

  // divider step
  logic        div_add_one;
  logic        div_negate_n;
  logic        div_zero;
  logic        div_overflow;
  logic        prep_negate_n;
  logic        prep_negate_d;
  logic        prep_zero;
  logic        prep_overflow;
  logic [63:0] div_dividend;
  logic [64:0] div_partial;
  logic [65:0] div_trial;
  logic        div_bit;
  logic [63:0] div_remainder;

  assign prep_negate_n = op_a_signed && operand_a[63];
  assign prep_negate_d = op_b_signed && operand_b[63];
  assign prep_zero = (operand_b == 64'd0);
  assign prep_overflow = op_a_signed && (&operand_b) && (op_word ? (operand_a[31:0] == 32'h8000_0000) : (operand_a == {1'b1, 63'd0}));
  assign div_dividend = (operand_a ^ {64{prep_negate_n}}) + 64'(prep_negate_n);

  // remainder minus the divisor magnitude, with a carry out when the difference is not negative
  assign div_partial = {accumulator_sum[63:0], operand_a[63]};
  assign div_trial = {1'b0, div_partial} + {2'b01, operand_b} + 66'(div_add_one);
  assign div_bit = div_trial[65];
  assign div_remainder = div_bit ? div_trial[63:0] : div_partial[63:0];

  always_ff @(posedge clk) begin
    if (div_prep) begin
      div_add_one <= !prep_negate_d;
      div_negate_n <= prep_negate_n;
      div_zero <= prep_zero;
      div_overflow <= prep_overflow;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (start_valid) begin
      operand_a <= load_a;
    end else if (div_prep) begin
      operand_a <= div_dividend;
    end else if (div_step) begin
      operand_a <= {operand_a[62:0], 1'b0};
    end
  end

  // divisor kept inverted when positive, so that each step adds it
  always_ff @(posedge clk) begin
    if (start_valid) begin
      operand_b <= load_b;
    end else if (mul_pass) begin
      operand_b <= operand_b >> PASS_WIDTH;
    end else if (div_prep) begin
      operand_b <= operand_b ^ {64{!prep_negate_d}};
    end
  end

  // accumulator, low product and quotient
  always_ff @(posedge clk) begin
    if (mul_pass) begin
      accumulator_sum <= mul_sum[SPAN-1:PASS_WIDTH];
      accumulator_carry <= mul_carry[SPAN-1:PASS_WIDTH];
      pass_carry <= pass_carry_out;
      low <= {pass_low, low[63:PASS_WIDTH]};
    end else if (div_prep) begin
      accumulator_sum <= '0;
      accumulator_carry <= '0;
      pass_carry <= 1'b0;
    end else if (div_step) begin
      accumulator_sum <= {2'b00, div_remainder};
      low <= {low[62:0], div_bit};
    end
  end

  // done stage, the accumulator holding a finished product or quotient and remainder
  logic       done_valid;
  logic       done_move;
  logic [2:0] done_func;
  logic       done_word;
  logic [4:0] done_rd;
  logic [5:0] done_tag;
  logic       done_signed;
  logic [3:0] done_term_a;
  logic [3:0] done_term_b;
  logic       done_overflow;
  logic       done_negate_q;
  logic       done_negate_r;
  logic       done_divide;
  logic       slot_free;

  assign done_divide = done_func[2];
  assign done_move = done_valid && slot_free;
  assign accumulator_free = !done_valid || slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (op_complete) begin
      done_valid <= 1'b1;
    end else if (done_move) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_complete) begin
      done_func <= op_func;
      done_word <= op_word;
      done_rd <= op_rd;
      done_tag <= op_tag;
      done_signed <= op_a_signed;
      done_term_a <= term_a;
      done_term_b <= term_b;
      done_overflow <= op_divide && div_overflow;
      done_negate_q <= op_divide && (div_negate_n == div_add_one) && !div_zero;
      done_negate_r <= op_divide && div_negate_n;
    end
  end

  // final carry-propagate add and sign of quotient and remainder
  logic [63:0] high_sum;
  logic [63:0] low_result;
  logic [3:0]  expected_product;
  logic [3:0]  expected;
  logic [3:0]  factor;

  assign high_sum = (accumulator_sum[63:0] ^ {64{done_negate_r}}) + accumulator_carry[63:0] + 64'(pass_carry || done_negate_r);
  assign low_result = (low ^ {64{done_negate_q}}) + 64'(done_negate_q);

  // a times b mod 15 as a sum of copies of a rotated by the set bits of b
  exu_residue #(.WIDTH(16)) u_expected (
    .data        ({done_term_b[3] ? {done_term_a[0], done_term_a[3:1]} : 4'h0,
                   done_term_b[2] ? {done_term_a[1:0], done_term_a[3:2]} : 4'h0,
                   done_term_b[1] ? {done_term_a[2:0], done_term_a[3]} : 4'h0,
                   done_term_b[0] ? done_term_a : 4'h0}),
    .residue     (expected_product),
    .residue_raw ()
  );

  assign expected = done_divide ? done_term_a : expected_product;
  assign factor = done_divide ? done_term_b : 4'd1;

  // check slot with the product register, group residues and comparison
  logic         slot_valid;
  logic [1:0]   slot_phase;
  logic [127:0] product;
  logic [2:0]   slot_func;
  logic         slot_word;
  logic [4:0]   slot_rd;
  logic [5:0]   slot_tag;
  logic         slot_signed;
  logic         slot_overflow;
  logic [3:0]   slot_expected;
  logic [3:0]   slot_factor;
  logic         slot_divide;
  logic         slot_last;
  logic         slot_leave;
  logic         result_free;

  assign slot_divide = slot_func[2];
  assign slot_last = slot_divide ? (slot_phase == 2'd3) : (slot_phase == 2'd2);
  assign result_free = !result_valid || result_take;
  assign slot_leave = slot_valid && slot_last && result_free;
  assign slot_free = !slot_valid || slot_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (done_move) begin
      slot_valid <= 1'b1;
    end else if (slot_leave) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_move) begin
      slot_phase <= 2'd1;
    end else if (slot_valid && !slot_last) begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_move) begin
      product <= {high_sum, done_divide ? low_result : low};
      slot_func <= done_func;
      slot_word <= done_word;
      slot_rd <= done_rd;
      slot_tag <= done_tag;
      slot_signed <= done_signed;
      slot_overflow <= done_overflow;
      slot_expected <= expected;
      slot_factor <= factor;
    end
  end

  // phase 1, residues of the 32-bit groups and the sign and prediction terms
  logic [3:0] group_raw [4];
  logic [3:0] group_residue [4];
  logic       sign_high;
  logic       sign_low;
  logic [3:0] fold_raw;
  logic [3:0] fold;

  for (genvar index = 0; index < 4; index++) begin : g_group
    exu_residue #(.WIDTH(32)) u_group (
      .data        (product[32*index +: 32]),
      .residue     (),
      .residue_raw (group_raw[index])
    );
  end

  assign sign_high = slot_signed && (slot_divide && slot_word ? product[95] : product[127]);
  assign sign_low = slot_divide && slot_signed && (slot_word ? product[31] : product[63]);

  exu_residue #(.WIDTH(16)) u_fold (
    .data        ({sign_high ? 4'he : 4'h0, slot_overflow ? 4'he : 4'h0, ~slot_expected, sign_low ? ~slot_factor : 4'h0}),
    .residue     (),
    .residue_raw (fold_raw)
  );

  // phase 2 of a divide, quotient residue and remainder side
  logic [3:0] quotient_residue;
  logic [3:0] remainder_side;

  exu_residue #(.WIDTH(8)) u_quotient (
    .data        ({group_residue[1], group_residue[0]}),
    .residue     (),
    .residue_raw (quotient_residue)
  );

  exu_residue #(.WIDTH(12)) u_remainder (
    .data        ({fold, group_residue[3], group_residue[2]}),
    .residue     (),
    .residue_raw (remainder_side)
  );

  always_ff @(posedge clk) begin
    if (slot_valid && slot_phase == 2'd1) begin
      group_residue[0] <= group_raw[0];
      group_residue[1] <= group_raw[1];
      group_residue[2] <= group_raw[2];
      group_residue[3] <= group_raw[3];
      fold <= fold_raw;
    end else if (slot_valid && slot_divide && slot_phase == 2'd2) begin
      group_residue[0] <= quotient_residue;
      group_residue[2] <= remainder_side;
    end
  end

  // multiply check |Phi| + |Plo| - sP - (|A|-sA)(|B|-sB)
  logic [3:0] mul_check;

  exu_residue #(.WIDTH(20)) u_mul_check (
    .data        ({fold, group_residue[3], group_residue[2], group_residue[1], group_residue[0]}),
    .residue     (mul_check),
    .residue_raw ()
  );

  // divide check in phase 3, (|D|-sD)(|Q|-sQ) + |R| - sR - ovf - (|N|-sN)
  logic [3:0] div_check;

  exu_residue #(.WIDTH(20)) u_div_check (
    .data        ({group_residue[2],
                   slot_factor[3] ? {group_residue[0][0], group_residue[0][3:1]} : 4'h0,
                   slot_factor[2] ? {group_residue[0][1:0], group_residue[0][3:2]} : 4'h0,
                   slot_factor[1] ? {group_residue[0][2:0], group_residue[0][3]} : 4'h0,
                   slot_factor[0] ? group_residue[0] : 4'h0}),
    .residue     (div_check),
    .residue_raw ()
  );

  // result selection
  logic        select_high;
  logic [63:0] chosen;
  logic [63:0] slot_result;
  logic        slot_error;

  assign select_high = (slot_func != exu_pkg::MDU_MUL) && (slot_func != exu_pkg::MDU_DIV) && (slot_func != exu_pkg::MDU_DIVU);
  assign chosen = select_high ? product[127:64] : product[63:0];
  assign slot_result = slot_word ? {{32{chosen[31]}}, chosen[31:0]} : chosen;
  assign slot_error = slot_divide ? (div_check != 4'd0) : (mul_check != 4'd0);

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_error <= 1'b0;
    end else if (slot_leave) begin
      result_valid <= 1'b1;
      result_error <= slot_error;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_leave) begin
      result_data <= slot_result;
      result_rd <= slot_rd;
      result_tag <= slot_tag;
    end
  end

  // dispatch handshake from state alone, which does not yet include an operation in its start cycle
  logic slot_free_sure;
  logic accumulator_free_sure;
  logic count_next_last;
  logic count_two_before;

  assign slot_free_sure = !slot_valid || (slot_last && !result_valid);
  assign accumulator_free_sure = !done_valid || slot_free_sure;
  assign count_next_last = (op_count + 7'd1 == last_count);
  assign count_two_before = (op_count + 7'd2 == last_count);
  assign ready = !op_busy || op_last || (count_next_last && (!op_first || accumulator_free_sure));
  assign ready_next = !op_busy || op_last || ((count_next_last || count_two_before) && (!op_first || accumulator_free_sure));

endmodule
