module negative_zero_form #(
  parameter bit CANONICAL = 1'b0
) (
  input  logic [63:0]     multiplicand,
  input  logic            multiplicand_top,
  input  logic [3:0][7:0] select_one,
  input  logic [3:0][7:0] select_two,
  input  logic [3:0][7:0] select_negative,
  input  logic [66:0]     sum_in,
  input  logic [66:0]     carry_in,
  input  logic            chain,
  output logic [15:0]     resolved,
  output logic [67:0]     total,
  output logic [79:0]     final_total
);

  localparam int WIDTH = exu_pkg::MUL_PASS_WIDTH;
  localparam int SPAN = 67 + WIDTH;

  // the pass and final add split below are worked out for 16-bit passes
  if (WIDTH != 16) begin : g_pass_width
    $error("negative_zero_form is written for 16-bit multiplier passes");
  end

  // the canonical form of an input total: half of it in each word, its low bit as the chain
  logic [67:0] in_total;
  logic [66:0] pass_sum_in;
  logic [66:0] pass_carry_in;
  logic        pass_chain;

  exu_adder #(.WIDTH(67)) u_in (
    .a         (sum_in),
    .b         (carry_in),
    .carry_in  (chain),
    .sum       (in_total[66:0]),
    .carry_out (in_total[67])
  );

  assign pass_sum_in = CANONICAL ? in_total[67:1] : sum_in;
  assign pass_carry_in = CANONICAL ? in_total[67:1] : carry_in;
  assign pass_chain = CANONICAL ? in_total[0] : chain;

  logic [SPAN-1:0] pass_sum;
  logic [SPAN-1:0] pass_carry;
  logic            resolved_carry;

  exu_mdu_mul #(.WIDTH(WIDTH), .ACC(67), .GROUPS(4)) u_pass (
    .multiplicand     (multiplicand),
    .multiplicand_top (multiplicand_top),
    .select_one       (select_one),
    .select_two       (select_two),
    .select_negative  (select_negative),
    .sum_in           (pass_sum_in),
    .carry_in         (pass_carry_in),
    .sum_out          (pass_sum),
    .carry_out        (pass_carry)
  );

  // output total in the forms of negative_zero_lemma
  exu_adder #(.WIDTH(WIDTH)) u_resolve (
    .a         (pass_sum[WIDTH-1:0]),
    .b         (pass_carry[WIDTH-1:0]),
    .carry_in  (pass_chain),
    .sum       (resolved),
    .carry_out (resolved_carry)
  );

  exu_adder #(.WIDTH(67)) u_total (
    .a         (pass_sum[SPAN-1:WIDTH]),
    .b         (pass_carry[SPAN-1:WIDTH]),
    .carry_in  (resolved_carry),
    .sum       (total[66:0]),
    .carry_out (total[67])
  );

  negative_zero_final u_final (
    .sum_in   (pass_sum[79:0]),
    .carry_in (pass_carry[79:0]),
    .chain    (pass_chain),
    .total    (final_total)
  );

endmodule
