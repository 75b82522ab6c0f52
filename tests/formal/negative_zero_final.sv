module negative_zero_final (
  input  logic [79:0] sum_in,
  input  logic [79:0] carry_in,
  input  logic        chain,
  output logic [79:0] total
);

  // the final add of exu_mdu at 16-bit passes, built the same way so that the proofs compare
  // like with like: the high 40 bits for both carries in, selected by the low 40 bits' carry out
  logic [39:0] low;
  logic        carry;
  logic [39:0] high_zero;
  logic [39:0] high_one;

  exu_adder #(.WIDTH(40)) u_low (
    .a         (sum_in[39:0]),
    .b         (carry_in[39:0]),
    .carry_in  (chain),
    .sum       (low),
    .carry_out (carry)
  );

  exu_adder #(.WIDTH(40)) u_high_zero (
    .a         (sum_in[79:40]),
    .b         (carry_in[79:40]),
    .carry_in  (1'b0),
    .sum       (high_zero),
    .carry_out ()
  );

  exu_adder #(.WIDTH(40)) u_high_one (
    .a         (sum_in[79:40]),
    .b         (carry_in[79:40]),
    .carry_in  (1'b1),
    .sum       (high_one),
    .carry_out ()
  );

  assign total = {carry ? high_one : high_zero, low};

endmodule
