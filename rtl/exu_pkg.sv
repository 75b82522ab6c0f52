package exu_pkg;

  // multiplier pass width: 64 / MUL_PASS_WIDTH passes per product
  localparam int MUL_PASS_WIDTH = 16;

  localparam int XLEN = 64;
  localparam int RES_W = 4;
  localparam int TAG_W = 6;

  // iss_op: bits 5:4 select the group
  localparam logic [1:0] GROUP_ALU = 2'b00;
  localparam logic [1:0] GROUP_MEM = 2'b01;
  localparam logic [1:0] GROUP_MDU = 2'b10;

  // alu group
  localparam logic [5:0] OP_ADD = 6'h00;
  localparam logic [5:0] OP_SUB = 6'h01;
  localparam logic [5:0] OP_SLL = 6'h02;
  localparam logic [5:0] OP_SLT = 6'h03;
  localparam logic [5:0] OP_SLTU = 6'h04;
  localparam logic [5:0] OP_XOR = 6'h05;
  localparam logic [5:0] OP_SRL = 6'h06;
  localparam logic [5:0] OP_SRA = 6'h07;
  localparam logic [5:0] OP_OR = 6'h08;
  localparam logic [5:0] OP_AND = 6'h09;
  localparam logic [5:0] OP_ROL = 6'h0a;
  localparam logic [5:0] OP_ROR = 6'h0b;

  // memory group: bit 3 store, bit 2 unsigned, bits 1:0 size
  localparam logic [5:0] OP_LB = 6'h10;
  localparam logic [5:0] OP_LH = 6'h11;
  localparam logic [5:0] OP_LW = 6'h12;
  localparam logic [5:0] OP_LD = 6'h13;
  localparam logic [5:0] OP_LBU = 6'h14;
  localparam logic [5:0] OP_LHU = 6'h15;
  localparam logic [5:0] OP_LWU = 6'h16;
  localparam logic [5:0] OP_SB = 6'h18;
  localparam logic [5:0] OP_SH = 6'h19;
  localparam logic [5:0] OP_SW = 6'h1a;
  localparam logic [5:0] OP_SD = 6'h1b;

  // multiply and divide group: bits 2:0 give the function
  localparam logic [5:0] OP_MUL = 6'h20;
  localparam logic [5:0] OP_MULH = 6'h21;
  localparam logic [5:0] OP_MULHSU = 6'h22;
  localparam logic [5:0] OP_MULHU = 6'h23;
  localparam logic [5:0] OP_DIV = 6'h24;
  localparam logic [5:0] OP_DIVU = 6'h25;
  localparam logic [5:0] OP_REM = 6'h26;
  localparam logic [5:0] OP_REMU = 6'h27;

  localparam logic [2:0] MDU_MUL = 3'd0;
  localparam logic [2:0] MDU_MULH = 3'd1;
  localparam logic [2:0] MDU_MULHSU = 3'd2;
  localparam logic [2:0] MDU_MULHU = 3'd3;
  localparam logic [2:0] MDU_DIV = 3'd4;
  localparam logic [2:0] MDU_DIVU = 3'd5;
  localparam logic [2:0] MDU_REM = 3'd6;
  localparam logic [2:0] MDU_REMU = 3'd7;

  // cmt_status classes
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_OPERAND = 3'd1;
  localparam logic [2:0] ST_ALU = 3'd2;
  localparam logic [2:0] ST_MDU = 3'd3;
  localparam logic [2:0] ST_INTERFACE = 3'd4;
  localparam logic [2:0] ST_ILLEGAL = 3'd5;

  function automatic logic op_legal(input logic [5:0] op, input logic word);
    logic legal;
    logic has_word;
    legal = 1'b0;
    has_word = 1'b0;
    case (op)
      OP_ADD, OP_SUB, OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR: begin
        legal = 1'b1;
        has_word = 1'b1;
      end
      OP_SLT, OP_SLTU, OP_XOR, OP_OR, OP_AND: legal = 1'b1;
      OP_LB, OP_LH, OP_LW, OP_LD, OP_LBU, OP_LHU, OP_LWU: legal = 1'b1;
      OP_SB, OP_SH, OP_SW, OP_SD: legal = 1'b1;
      OP_MUL, OP_DIV, OP_DIVU, OP_REM, OP_REMU: begin
        legal = 1'b1;
        has_word = 1'b1;
      end
      OP_MULH, OP_MULHSU, OP_MULHU: legal = 1'b1;
      default: legal = 1'b0;
    endcase
    return legal && (has_word || !word);
  endfunction

  // end-around-carry addition modulo 15, 15 standing for zero. The carry out of bit 3 is formed
  // from the operands alone and enters bit 0 in the same prefix, so no second add follows the first.
  function automatic logic [3:0] add15(input logic [3:0] x, input logic [3:0] y);
    logic [3:0] bit_generate;
    logic [3:0] bit_propagate;
    logic       carry_out;
    logic [3:0] carry;
    bit_generate = x & y;
    bit_propagate = x ^ y;
    carry_out = bit_generate[3] | (bit_propagate[3] & bit_generate[2]) | (&bit_propagate[3:2] & bit_generate[1]) |
                (&bit_propagate[3:1] & bit_generate[0]);
    carry[0] = carry_out;
    carry[1] = bit_generate[0] | (bit_propagate[0] & carry_out);
    carry[2] = bit_generate[1] | (bit_propagate[1] & bit_generate[0]) | (&bit_propagate[1:0] & carry_out);
    carry[3] = bit_generate[2] | (bit_propagate[2] & bit_generate[1]) | (&bit_propagate[2:1] & bit_generate[0]) |
               (&bit_propagate[2:0] & carry_out);
    return bit_propagate ^ carry;
  endfunction

endpackage
