module exu_mdu_mul #(
  parameter int WIDTH = 16,
  parameter int ACC = 67,
  parameter int GROUPS = 4
) (
  input  logic [63:0]                     multiplicand,
  input  logic                            multiplicand_top,
  input  logic [GROUPS-1:0][WIDTH/2-1:0]  select_one,
  input  logic [GROUPS-1:0][WIDTH/2-1:0]  select_two,
  input  logic [GROUPS-1:0][WIDTH/2-1:0]  select_negative,
  input  logic [ACC-1:0]       sum_in,
  input  logic [ACC-1:0]       carry_in,
  output logic [ACC+WIDTH-1:0] sum_out,
  output logic [ACC+WIDTH-1:0] carry_out
);

  localparam int SPAN = ACC + WIDTH;
  localparam int DIGITS = WIDTH / 2;
  localparam int TERMS = DIGITS + 3;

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
  logic [65:0]     single;
  logic [65:0]     double;

  assign node[0] = SPAN'(sum_in);
  assign node[1] = SPAN'(carry_in);

  assign single = {multiplicand_top, multiplicand_top, multiplicand};
  assign double = {multiplicand_top, multiplicand, 1'b0};

  // one radix-4 row per digit at bit 2*digit+1. The row's sign bit is inverted and a one is set
  // above it, so every row is nonnegative and the added constants cancel over the rows of a
  // product. The +1 of a negative row goes into the free bits below the next row. Each
  // multiplicand bit takes the selects of its own 16-bit group.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [65:0]     one;
    logic [65:0]     two;
    logic [65:0]     negative;
    logic [65:0]     signed_row;
    logic [ACC-1:0]  pattern;
    logic [SPAN-1:0] round;

    for (genvar bit_index = 0; bit_index < 66; bit_index++) begin : g_bit
      localparam int OWN = bit_index < 64 ? bit_index * GROUPS / 64 : GROUPS - 1;

      assign one[bit_index] = select_one[OWN][digit];
      assign two[bit_index] = select_two[OWN][digit];
      assign negative[bit_index] = select_negative[OWN][digit];
    end

    assign signed_row = ((single & one) | (double & two)) ^ negative;
    assign pattern = ACC'({1'b1, ~signed_row[65], signed_row[64:0]});

    if (digit == 0) begin : g_first
      assign round = '0;
    end else begin : g_next
      assign round = SPAN'(select_negative[0][digit-1]) << (2 * digit - 1);
    end

    assign node[2+digit] = (SPAN'(pattern) << (2 * digit + 1)) | round;
  end

  assign node[2+DIGITS] = SPAN'(select_negative[0][DIGITS-1]) << (WIDTH - 1);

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
