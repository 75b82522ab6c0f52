module exu_residue #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] data,
  output logic [3:0]       residue,
  output logic [3:0]       residue_raw
);

  localparam int NIBBLES = (WIDTH + 3) / 4;

  // heap-ordered tree: leaves from NIBBLES-1, root at 0
  logic [3:0] node [2*NIBBLES-1];
  logic [4*NIBBLES-1:0] padded;

  assign padded = {{(4*NIBBLES-WIDTH){1'b0}}, data};

  for (genvar leaf = 0; leaf < NIBBLES; leaf++) begin : g_leaf
    assign node[NIBBLES-1+leaf] = padded[4*leaf +: 4];
  end

  // end-around-carry add, the carry out of bit 3 entering bit 0 in the same prefix; 15 stands for zero
  for (genvar inner = 0; inner < NIBBLES - 1; inner++) begin : g_inner
    logic [3:0] bit_generate;
    logic [3:0] bit_propagate;
    logic       carry_out;
    logic [3:0] carry;

    assign bit_generate = node[2*inner+1] & node[2*inner+2];
    assign bit_propagate = node[2*inner+1] ^ node[2*inner+2];
    assign carry_out = bit_generate[3] | (bit_propagate[3] & bit_generate[2]) | (&bit_propagate[3:2] & bit_generate[1]) |
                       (&bit_propagate[3:1] & bit_generate[0]);
    assign carry[0] = carry_out;
    assign carry[1] = bit_generate[0] | (bit_propagate[0] & carry_out);
    assign carry[2] = bit_generate[1] | (bit_propagate[1] & bit_generate[0]) | (&bit_propagate[1:0] & carry_out);
    assign carry[3] = bit_generate[2] | (bit_propagate[2] & bit_generate[1]) | (&bit_propagate[2:1] & bit_generate[0]) |
                      (&bit_propagate[2:0] & carry_out);
    (* keep *) logic [3:0] sum;

    assign sum = bit_propagate ^ carry;
    assign node[inner] = sum;
  end

  assign residue_raw = node[0];
  assign residue = (node[0] == 4'hf) ? 4'h0 : node[0];

endmodule
