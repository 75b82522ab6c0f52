module negative_zero_lemma (
  input  logic [63:0] multiplicand,
  input  logic        multiplicand_top,
  input  logic [7:0]  select_one,
  input  logic [7:0]  select_two,
  input  logic [7:0]  select_negative,
  input  logic        negative_zero,
  input  logic [66:0] sum_in,
  input  logic [66:0] carry_in,
  input  logic        chain,
  output logic        differ
);

  localparam int WIDTH = exu_pkg::MUL_PASS_WIDTH;
  localparam int SPAN = 67 + WIDTH;

  // the pass and final add split below are worked out for 16-bit passes
  if (WIDTH != 16) begin : g_pass_width
    $error("negative_zero_lemma is written for 16-bit multiplier passes");
  end

  // digit 0 is 111 when negative_zero is set: no multiple, negative only in the mutated copy.
  // Every group copy holds the same selects.
  logic [7:0]      gold_one;
  logic [7:0]      gold_two;
  logic [7:0]      gold_negative;
  logic [7:0]      gate_negative;

  assign gold_one = {select_one[7:1], select_one[0] && !negative_zero};
  assign gold_two = {select_two[7:1], select_two[0] && !negative_zero};
  assign gold_negative = {select_negative[7:1], select_negative[0] && !negative_zero};
  assign gate_negative = {select_negative[7:1], select_negative[0] || negative_zero};

  // passes
  logic [SPAN-1:0] gold_sum;
  logic [SPAN-1:0] gold_carry;
  logic [SPAN-1:0] gate_sum;
  logic [SPAN-1:0] gate_carry;

  exu_mdu_mul #(.WIDTH(WIDTH), .ACC(67), .GROUPS(4)) u_gold (
    .multiplicand     (multiplicand),
    .multiplicand_top (multiplicand_top),
    .select_one       ({4{gold_one}}),
    .select_two       ({4{gold_two}}),
    .select_negative  ({4{gold_negative}}),
    .sum_in           (sum_in),
    .carry_in         (carry_in),
    .sum_out          (gold_sum),
    .carry_out        (gold_carry)
  );

  exu_mdu_mul #(.WIDTH(WIDTH), .ACC(67), .GROUPS(4)) u_gate (
    .multiplicand     (multiplicand),
    .multiplicand_top (multiplicand_top),
    .select_one       ({4{gold_one}}),
    .select_two       ({4{gold_two}}),
    .select_negative  ({4{gate_negative}}),
    .sum_in           (sum_in),
    .carry_in         (carry_in),
    .sum_out          (gate_sum),
    .carry_out        (gate_carry)
  );

  // the output total in the three forms that the slice reads: the low bits resolved one pass
  // later, the next pass's input total, and the final add
  logic [WIDTH-1:0] gold_resolved;
  logic [WIDTH-1:0] gate_resolved;
  logic             gold_resolved_carry;
  logic             gate_resolved_carry;
  logic [67:0]      gold_out_total;
  logic [67:0]      gate_out_total;
  logic [79:0]      gold_final;
  logic [79:0]      gate_final;

  exu_adder #(.WIDTH(WIDTH)) u_gold_resolve (
    .a         (gold_sum[WIDTH-1:0]),
    .b         (gold_carry[WIDTH-1:0]),
    .carry_in  (chain),
    .sum       (gold_resolved),
    .carry_out (gold_resolved_carry)
  );

  exu_adder #(.WIDTH(WIDTH)) u_gate_resolve (
    .a         (gate_sum[WIDTH-1:0]),
    .b         (gate_carry[WIDTH-1:0]),
    .carry_in  (chain),
    .sum       (gate_resolved),
    .carry_out (gate_resolved_carry)
  );

  exu_adder #(.WIDTH(67)) u_gold_out (
    .a         (gold_sum[SPAN-1:WIDTH]),
    .b         (gold_carry[SPAN-1:WIDTH]),
    .carry_in  (gold_resolved_carry),
    .sum       (gold_out_total[66:0]),
    .carry_out (gold_out_total[67])
  );

  exu_adder #(.WIDTH(67)) u_gate_out (
    .a         (gate_sum[SPAN-1:WIDTH]),
    .b         (gate_carry[SPAN-1:WIDTH]),
    .carry_in  (gate_resolved_carry),
    .sum       (gate_out_total[66:0]),
    .carry_out (gate_out_total[67])
  );

  negative_zero_final u_gold_final (
    .sum_in   (gold_sum[79:0]),
    .carry_in (gold_carry[79:0]),
    .chain    (chain),
    .total    (gold_final)
  );

  negative_zero_final u_gate_final (
    .sum_in   (gate_sum[79:0]),
    .carry_in (gate_carry[79:0]),
    .chain    (chain),
    .total    (gate_final)
  );

  assign differ = gold_resolved != gate_resolved || gold_out_total != gate_out_total || gold_final != gate_final;

endmodule
