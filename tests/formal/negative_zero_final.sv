module negative_zero_final (
  input  logic [79:0] sum_in,
  input  logic [79:0] carry_in,
  input  logic        chain,
  output logic [79:0] total
);

  // the final add of exu_mdu at 16-bit passes, built the same way so that the proofs compare
  // like with like: four sections of 20 bits, each for both carries in, selected by the carry into it
  logic [3:0] section_carry;

  assign section_carry[0] = chain;

  for (genvar section = 0; section < 4; section++) begin : g_section
    logic [19:0] sum_zero;
    logic [19:0] sum_one;
    logic        carry_zero;
    logic        carry_one;

    exu_adder #(.WIDTH(20)) u_zero (
      .a         (sum_in[20*section +: 20]),
      .b         (carry_in[20*section +: 20]),
      .carry_in  (1'b0),
      .sum       (sum_zero),
      .carry_out (carry_zero)
    );

    exu_adder #(.WIDTH(20)) u_one (
      .a         (sum_in[20*section +: 20]),
      .b         (carry_in[20*section +: 20]),
      .carry_in  (1'b1),
      .sum       (sum_one),
      .carry_out (carry_one)
    );

    if (section < 3) begin : g_carry
      assign section_carry[section+1] = carry_zero || (carry_one && section_carry[section]);
    end

    assign total[20*section +: 20] = section_carry[section] ? sum_one : sum_zero;
  end

endmodule
