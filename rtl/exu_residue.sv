module exu_residue #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  output logic [3:0]       residue,
  output logic [3:0]       residue_raw
);

  localparam int NIBBLES = (WIDTH + 3) / 4;

  // terms left after each level of 3:2 compression
  function automatic int terms_at(input int level);
    int terms;
    terms = NIBBLES;
    for (int step = 0; step < level; step++) begin
      terms = terms - terms / 3;
    end
    return terms;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (terms_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [4*NIBBLES-1:0] padded;
  logic [7:0]           last_terms;

  assign padded = {{(4*NIBBLES-WIDTH){1'b0}}, data};

  // carry-save levels modulo 15: three nibbles give their sum bits and their carries, and a carry's
  // weight of 2 is a left rotation, so no carry leaves the nibble
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = terms_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [4*NIBBLES-1:0] terms;
    logic [4*NIBBLES-1:0] next_terms;

    if (level == 0) begin : g_leaves
      assign terms = padded;
    end else begin : g_inner
      assign terms = g_level[level-1].next_terms;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [3:0] first;
      logic [3:0] second;
      logic [3:0] third;
      logic [3:0] carry;

      assign first = terms[4*(3*group) +: 4];
      assign second = terms[4*(3*group+1) +: 4];
      assign third = terms[4*(3*group+2) +: 4];
      assign carry = (first & second) | (first & third) | (second & third);
      assign next_terms[4*(2*group) +: 4] = first ^ second ^ third;
      assign next_terms[4*(2*group+1) +: 4] = {carry[2:0], carry[3]};
    end

    if (COUNT > 3 * GROUPS) begin : g_pass
      assign next_terms[4*(2*GROUPS) +: 4*(COUNT-3*GROUPS)] = terms[4*(3*GROUPS) +: 4*(COUNT-3*GROUPS)];
    end

    if (NIBBLES > COUNT - GROUPS) begin : g_unused
      assign next_terms[4*NIBBLES-1:4*(COUNT-GROUPS)] = '0;
    end
  end

  if (NIBBLES == 1) begin : g_one_term
    assign last_terms = {4'd0, padded};
  end else if (LEVELS == 0) begin : g_no_level
    assign last_terms = padded[7:0];
  end else begin : g_last
    assign last_terms = g_level[LEVELS-1].next_terms[7:0];
  end

  // end-around-carry add of the last two terms, the carry out of bit 3 entering bit 0 in the same
  // prefix; 15 stands for zero
  if (NIBBLES == 1) begin : g_single
    assign residue_raw = last_terms[3:0];
  end else begin : g_add
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] bit_generate;
    logic [3:0] bit_propagate;
    logic       carry_out;
    logic [3:0] carry;

    assign first = last_terms[3:0];
    assign second = last_terms[7:4];
    assign bit_generate = first & second;
    assign bit_propagate = first ^ second;
    assign carry_out = bit_generate[3] | (bit_propagate[3] & bit_generate[2]) | (&bit_propagate[3:2] & bit_generate[1]) |
                       (&bit_propagate[3:1] & bit_generate[0]);
    assign carry[0] = carry_out;
    assign carry[1] = bit_generate[0] | (bit_propagate[0] & carry_out);
    assign carry[2] = bit_generate[1] | (bit_propagate[1] & bit_generate[0]) | (&bit_propagate[1:0] & carry_out);
    assign carry[3] = bit_generate[2] | (bit_propagate[2] & bit_generate[1]) | (&bit_propagate[2:1] & bit_generate[0]) |
                      (&bit_propagate[2:0] & carry_out);
    assign residue_raw = bit_propagate ^ carry;
  end

  assign residue = (residue_raw == 4'hf) ? 4'h0 : residue_raw;

endmodule
