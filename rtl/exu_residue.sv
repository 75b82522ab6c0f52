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

  // end-around-carry add: 15 stands for zero
  for (genvar inner = 0; inner < NIBBLES - 1; inner++) begin : g_inner
    logic [4:0] sum;
    assign sum = node[2*inner+1] + node[2*inner+2];
    assign node[inner] = sum[3:0] + {3'b000, sum[4]};
  end

  assign residue_raw = node[0];
  assign residue = (node[0] == 4'hf) ? 4'h0 : node[0];

endmodule
