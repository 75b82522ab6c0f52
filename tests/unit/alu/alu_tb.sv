`timescale 1ns / 1ps

module alu_tb;

  import exu_pkg::*;

  localparam int RANDOM_OPERATIONS = 400000;

  logic        clk = 1'b0;
  logic        d_valid = 1'b0;
  logic        d_wb = 1'b0;
  logic [5:0]  d_op = 6'd0;
  logic        d_word = 1'b0;
  logic        d_free = 1'b0;
  logic [5:0]  d_free_op = 6'd0;
  logic        d_free_word = 1'b0;
  logic [63:0] a_used = 64'd0;
  logic [63:0] b_used = 64'd0;
  logic [63:0] pass_data = 64'd0;
  logic        e2_valid = 1'b0;
  logic [63:0] e1_result;
  logic        e1_carry;
  logic        e1_carry_low;
  logic [63:0] e2_result;

  exu_alu dut (
    .clk          (clk),
    .d_valid      (d_valid),
    .d_wb         (d_wb),
    .d_op         (d_op),
    .d_word       (d_word),
    .d_free       (d_free),
    .d_free_op    (d_free_op),
    .d_free_word  (d_free_word),
    .a_used       (a_used),
    .b_used       (b_used),
    .pass_data    (pass_data),
    .e1_result    (e1_result),
    .e1_carry     (e1_carry),
    .e1_carry_low (e1_carry_low),
    .e2_valid     (e2_valid),
    .e2_result    (e2_result)
  );

  always #5 clk = !clk;

  typedef struct {
    logic        wb;
    logic [5:0]  op;
    logic        word;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] pass;
  } operation_t;

  // architectural result of one operation
  function automatic logic [63:0] expected_result(operation_t operation);
    logic [63:0] sum;
    logic [31:0] low;
    logic [5:0]  amount;
    logic [63:0] value;
    if (operation.wb) begin
      return operation.pass;
    end
    amount = operation.word ? {1'b0, operation.b[4:0]} : operation.b[5:0];
    case (operation.op)
      OP_ADD: sum = operation.a + operation.b;
      OP_SUB: sum = operation.a - operation.b;
      OP_XOR: return operation.a ^ operation.b;
      OP_OR: return operation.a | operation.b;
      OP_AND: return operation.a & operation.b;
      OP_SLT: return {63'd0, $signed(operation.a) < $signed(operation.b)};
      OP_SLTU: return {63'd0, operation.a < operation.b};
      OP_SLL: begin
        value = operation.a << amount;
        low = operation.a[31:0] << amount;
      end
      OP_SRL: begin
        value = operation.a >> amount;
        low = operation.a[31:0] >> amount;
      end
      OP_SRA: begin
        value = $unsigned($signed(operation.a) >>> amount);
        low = $unsigned($signed(operation.a[31:0]) >>> amount);
      end
      OP_ROL: begin
        value = (operation.a << amount) | (operation.a >> (7'd64 - amount));
        low = (operation.a[31:0] << amount) | (operation.a[31:0] >> (6'd32 - amount));
      end
      OP_ROR: begin
        value = (operation.a >> amount) | (operation.a << (7'd64 - amount));
        low = (operation.a[31:0] >> amount) | (operation.a[31:0] << (6'd32 - amount));
      end
      default: begin
        if (operation.op[5:4] == GROUP_MEM) begin
          sum = operation.a + operation.b;
        end else begin
          return 64'd0;
        end
      end
    endcase
    case (operation.op)
      OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR: begin
        return operation.word ? {{32{low[31]}}, low} : value;
      end
      default: begin
        return operation.word ? {{32{sum[31]}}, sum[31:0]} : sum;
      end
    endcase
  endfunction

  // add, subtract, logic and address results are the first result as well
  function automatic logic early(operation_t operation);
    return operation.wb || !((operation.op[5:4] == GROUP_ALU) && (operation.op inside {OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR, OP_SLT, OP_SLTU}));
  endfunction

  // carries out of bits 63 and 31 of A + B, or A + not B + 1 for subtract and compare
  function automatic logic [1:0] expected_carries(operation_t operation);
    logic        invert;
    logic [63:0] b_in;
    logic [64:0] full;
    logic [32:0] low;
    invert = !operation.wb && (operation.op inside {OP_SUB, OP_SLT, OP_SLTU});
    b_in = invert ? ~operation.b : operation.b;
    full = {1'b0, operation.a} + {1'b0, b_in} + 65'(invert);
    low = {1'b0, operation.a[31:0]} + {1'b0, b_in[31:0]} + 33'(invert);
    return {full[64], low[32]};
  endfunction

  // operands: random, long carry chains, word boundaries
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic operation_t random_operation();
    operation_t operation;
    int         kind;
    logic [5:0] alu_ops [12] = '{OP_ADD, OP_SUB, OP_SLL, OP_SLT, OP_SLTU, OP_XOR, OP_SRL, OP_SRA, OP_OR, OP_AND, OP_ROL, OP_ROR};
    logic [5:0] memory_ops [11] = '{OP_LB, OP_LH, OP_LW, OP_LD, OP_LBU, OP_LHU, OP_LWU, OP_SB, OP_SH, OP_SW, OP_SD};
    operation.wb = ($urandom_range(15) == 0);
    operation.word = 1'b0;
    kind = $urandom_range(9);
    if (kind < 6) begin
      operation.op = alu_ops[$urandom_range(11)];
      if (operation.op inside {OP_ADD, OP_SUB, OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR}) begin
        operation.word = $urandom_range(1);
      end
    end else if (kind < 8) begin
      operation.op = memory_ops[$urandom_range(10)];
    end else begin
      operation.op = {2'b10, 1'b0, 3'($urandom_range(7))};
    end
    operation.a = random_word();
    case ($urandom_range(5))
      0: operation.b = random_word();
      1: operation.b = ~operation.a ^ (64'd1 << $urandom_range(63));
      2: operation.b = operation.a ^ (64'd1 << $urandom_range(63));
      3: operation.b = 64'($signed(32'($urandom())));
      4: operation.b = 64'($urandom_range(70));
      default: operation.b = -operation.a + 64'($signed(8'($urandom())));
    endcase
    if ($urandom_range(3) == 0) begin
      operation.a = operation.a & ~(64'hFFFF_FFFF_FFFF_FFFF << $urandom_range(63));
    end
    operation.pass = random_word();
    return operation;
  endfunction

  function automatic operation_t make(logic [5:0] op, logic word, logic [63:0] a, logic [63:0] b);
    operation_t operation;
    operation.wb = 1'b0;
    operation.op = op;
    operation.word = word;
    operation.a = a;
    operation.b = b;
    operation.pass = 64'd0;
    return operation;
  endfunction

  operation_t operations [$];
  int         errors = 0;
  int         checked = 0;

  // word forms whose carry into bit 31 comes from the low bits, both signs
  initial begin
    operations.push_back(make(OP_ADD, 1'b1, 64'h0000_0000_7FFF_FFFF, 64'd1));
    operations.push_back(make(OP_ADD, 1'b1, 64'h0000_0000_7000_0000, 64'd0));
    operations.push_back(make(OP_ADD, 1'b1, 64'h0000_0000_0FFF_FFFF, 64'd1));
    operations.push_back(make(OP_ADD, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1));
    operations.push_back(make(OP_ADD, 1'b1, 64'h1234_5678_FFFF_FFFF, 64'hFFFF_FFFF_8000_0000));
    operations.push_back(make(OP_ADD, 1'b1, 64'h0000_0000_7FFF_FFF0, 64'h0000_0000_0000_0010));
    operations.push_back(make(OP_SUB, 1'b1, 64'h0000_0000_8000_0000, 64'd1));
    operations.push_back(make(OP_SUB, 1'b1, 64'h0000_0000_0000_0000, 64'd1));
    operations.push_back(make(OP_SUB, 1'b1, 64'hFFFF_FFFF_8000_0000, 64'h0000_0000_0000_0001));
    operations.push_back(make(OP_SUB, 1'b1, 64'h0000_0000_7FFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF));
    operations.push_back(make(OP_ADD, 1'b1, 64'h0000_0000_7FFF_FFFF, 64'hFFFF_FFFF_FFFF_F801));
    operations.push_back(make(OP_ADD, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1));
    operations.push_back(make(OP_SUB, 1'b0, 64'd0, 64'd1));
    operations.push_back(make(OP_SUB, 1'b0, 64'h8000_0000_0000_0000, 64'd1));
    operations.push_back(make(OP_SLT, 1'b0, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF));
    operations.push_back(make(OP_SLTU, 1'b0, 64'h7FFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000));
    operations.push_back(make(OP_LD, 1'b0, 64'h0000_0000_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_F800));
    for (int index = 0; index < RANDOM_OPERATIONS; index++) begin
      operations.push_back(random_operation());
    end
  end

  // one operation dispatched per cycle: D, then E1 with its operands, then E2 with the
  // first result, then the second result
  initial begin
    operation_t in_d;
    operation_t in_e1;
    operation_t in_e2;
    operation_t in_w;
    logic       d_full = 1'b0;
    logic       e1_full = 1'b0;
    logic       e2_full = 1'b0;
    logic       w_full = 1'b0;
    logic [1:0] carries;
    in_d.a = 64'd0;
    in_d.b = 64'd0;
    in_d.pass = 64'd0;
    while (operations.size() > 0 || d_full || e1_full || e2_full) begin
      @(negedge clk);
      in_w = in_e2;
      w_full = e2_full;
      in_e2 = in_e1;
      e2_full = e1_full;
      in_e1 = in_d;
      e1_full = d_full;

      if (w_full) begin
        checked++;
        if (e2_result !== expected_result(in_w)) begin
          errors++;
          if (errors <= 10) begin
            $display("miss e2 op %h word %b wb %b a %h b %h: %h, expected %h", in_w.op, in_w.word, in_w.wb, in_w.a, in_w.b, e2_result, expected_result(in_w));
          end
        end
      end

      if (e2_full) begin
        carries = expected_carries(in_e2);
        if ({e1_carry, e1_carry_low} !== carries || (early(in_e2) && e1_result !== expected_result(in_e2))) begin
          errors++;
          if (errors <= 10) begin
            $display("miss e1 op %h word %b wb %b a %h b %h: %h carries %b%b, expected %h %b", in_e2.op, in_e2.word, in_e2.wb, in_e2.a, in_e2.b, e1_result, e1_carry, e1_carry_low, expected_result(in_e2), carries);
          end
        end
      end

      // an empty slot now and then, whose operands no reader may see
      if (operations.size() > 0 && $urandom_range(7) != 0) begin
        in_d = operations.pop_front();
        d_full = 1'b1;
      end else begin
        in_d.a = random_word();
        in_d.b = random_word();
        in_d.pass = random_word();
        d_full = 1'b0;
      end

      d_valid = d_full;
      d_wb = in_d.wb;
      d_op = in_d.op;
      d_word = in_d.word;
      // the operation register as dispatch shows it: an ALU or memory operation in the slot is the
      // register's, free; beside a write-back pass the register holds a multiply/divide operation
      // (free, waiting for the unit or dispatched with the pass) or nothing free; an empty slot
      // leaves any operation there
      if (d_full && !in_d.wb) begin
        d_free = 1'b1;
        d_free_op = in_d.op;
        d_free_word = in_d.word;
      end else if (d_full) begin
        d_free = $urandom_range(1);
        d_free_op = {GROUP_MDU, 4'($urandom_range(15))};
        d_free_word = $urandom_range(1);
      end else begin
        d_free = $urandom_range(1);
        d_free_op = 6'($urandom_range(63));
        d_free_word = $urandom_range(1);
      end
      a_used = in_e1.a;
      b_used = in_e1.b;
      pass_data = in_e1.pass;
      e2_valid = e2_full;
    end
    if (errors == 0 && checked > RANDOM_OPERATIONS) begin
      $display("UNIT alu %0d operations", checked);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d of %0d", errors, checked);
    end
    $finish;
  end

endmodule
