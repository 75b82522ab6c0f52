module exu_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // written as a parallel prefix (Kogge-Stone) because synthesis maps a plain + to a ripple
  // chain under the area script
  localparam int LEVELS = $clog2(WIDTH) + 1;

  logic [WIDTH-1:0] generate_level [LEVELS];
  logic [WIDTH-1:0] propagate_level [LEVELS];
  logic [WIDTH:0]   carry;

  always_comb begin
    generate_level[0] = a & b;
    generate_level[0][0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    propagate_level[0] = a ^ b;
    for (int level = 1; level < LEVELS; level++) begin
      for (int index = 0; index < WIDTH; index++) begin
        if (index >= (1 << (level - 1))) begin
          generate_level[level][index] = generate_level[level-1][index] | (propagate_level[level-1][index] & generate_level[level-1][index - (1 << (level - 1))]);
          propagate_level[level][index] = propagate_level[level-1][index] & propagate_level[level-1][index - (1 << (level - 1))];
        end else begin
          generate_level[level][index] = generate_level[level-1][index];
          propagate_level[level][index] = propagate_level[level-1][index];
        end
      end
    end
  end

  assign carry = {generate_level[LEVELS-1], carry_in};
  assign sum = (a ^ b) ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
