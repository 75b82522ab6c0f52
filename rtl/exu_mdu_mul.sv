module exu_mdu_mul #(
  parameter int WIDTH = 16,
  parameter int ACC = 66
) (
  input  logic [63:0]          multiplicand,
  input  logic                 multiplicand_top,
  input  logic [WIDTH-1:0]     multiplier,
  input  logic                 negate_top_row,
  input  logic [ACC-1:0]       sum_in,
  input  logic [ACC-1:0]       carry_in,
  output logic [ACC+WIDTH-1:0] sum_out,
  output logic [ACC+WIDTH-1:0] carry_out
);

  localparam int SPAN = ACC + WIDTH;
  localparam int TERMS = WIDTH + 2;

  // terms left after a number of 3:2 levels
  function automatic int terms_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (terms_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // first node of a level in the flat node array
  function automatic int level_base(input int levels);
    int base;
    base = 0;
    for (int level = 0; level < levels; level++) begin
      base = base + terms_after(level);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS) + 2;

  logic [SPAN-1:0] node [NODES];

  assign node[0] = SPAN'(sum_in);
  assign node[1] = SPAN'(carry_in);

  // one 65-bit row per multiplier bit, its sign bit inverted to keep it nonnegative.
  // the caller adds the constant this leaves in the first pass.
  for (genvar row = 0; row < WIDTH; row++) begin : g_row
    logic        negate;
    logic [63:0] bits;
    logic        top;

    assign negate = (row == WIDTH - 1) && negate_top_row;
    assign bits = (multiplicand ^ {64{negate}}) & {64{multiplier[row]}};
    assign top = ~((multiplicand_top ^ negate) & multiplier[row]);
    assign node[2+row] = SPAN'({top, bits}) << row;
  end

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = terms_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SPAN-1:0] first;
      logic [SPAN-1:0] second;
      logic [SPAN-1:0] third;

      assign first = node[BASE+3*group];
      assign second = node[BASE+3*group+1];
      assign third = node[BASE+3*group+2];
      assign node[NEXT+2*group] = first ^ second ^ third;
      assign node[NEXT+2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign node[NEXT+rest-GROUPS] = node[BASE+rest];
    end
  end

  assign sum_out = node[NODES-2];
  assign carry_out = node[NODES-1];

endmodule
