`timescale 1ns/1ps

package exu_runs_datapath_pkg;

  import exu_pkg::*;
  import exu_bench_pkg::*;
  import exu_run_pkg::*;
  import exu_model_pkg::alu_result;
  import exu_model_pkg::mdu_result;

  typedef struct {
    logic [5:0] op;
    logic use_imm;
    logic [31:0] a;
    logic [31:0] b;
    logic [63:0] expected;
  } word_corner_t;

  typedef struct {
    logic [5:0] op;
    logic word;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] expected;
  } wide_corner_t;

  localparam logic [31:0] ALL = 32'hffff_ffff;
  localparam logic [31:0] SYNDROME_WITHOUT_TAG = 32'h00ff_fe07;
  localparam logic [4:0] SHIFTED = 5'd20;

  // mod-15 residue as the specification defines it, kept apart from the model's
  function automatic logic [3:0] residue15(logic [63:0] data);
    int sum;
    sum = 0;
    for (int nibble = 0; nibble < 16; nibble++) begin
      sum += int'(data[4*nibble +: 4]);
    end
    return 4'(sum % 15);
  endfunction

  class datapath_tests extends bench_base;
    logic [63:0] value [32];
    bit written [32];
    bit timed;
    int timed_count;
    int checked;

    function new(virtual exu_bench_if vif, realtime period, realtime ring_period, longint seed, logic [3:0] node);
      super.new(vif, period, ring_period, seed, node);
      value = '{default: 64'd0};
      written = '{default: 1'b0};
      timed = 1'b0;
      timed_count = 0;
      checked = 0;
    endfunction

    function logic [31:0] syndrome(logic [2:0] status, logic [4:0] rd, logic [5:0] op, logic word, bit operand_a,
                                   bit operand_b, bit result);
      return {8'd0, result, operand_b, operand_a, word, op, rd, 6'd0, status};
    endfunction

    // the bench's reference against the model's, so that a case never rests on one of them alone
    function logic [63:0] reference(operation_t entry);
      logic [63:0] b;
      logic [63:0] bench;
      logic [63:0] model_result;
      b = entry.use_imm ? word_result(entry.imm) : value[entry.rs2];
      if (kind_of(entry.op, entry.word) == KIND_MDU) begin
        bench = expected_mdu(entry.op, entry.word, value[entry.rs1], b);
        model_result = mdu_result(entry.op, entry.word, value[entry.rs1], b);
      end else begin
        bench = expected_alu(entry.op, entry.word, value[entry.rs1], b);
        model_result = alu_result(entry.op, entry.word, value[entry.rs1], b);
      end
      if (bench !== model_result) begin
        fail($sformatf("%s on %h and %h: the bench reference gives %h, the model %h", describe(entry), value[entry.rs1], b,
                       bench, model_result));
      end
      return bench;
    endfunction

    task load(logic [4:0] rd, logic [63:0] data);
      push(load_value(rd, data, 2));
      value[rd] = data;
    endtask

    // an operation with the status that the case expects, in a timed block accepted in the cycle after
    // the one before
    task issue(operation_t entry, logic [2:0] status = ST_OK);
      logic [63:0] result;
      result = reference(entry);
      entry.expect_status = int'(status);
      if (timed) begin
        entry.mark = 1;
        timed_count++;
      end
      push(entry);
      if (entry.rd != 5'd0) begin
        value[entry.rd] = result;
        written[entry.rd] = 1'b1;
      end
    endtask

    // Every register written since the last settle leaves through a store, data and residue typed. The
    // first store waits three cycles, so that every store reads the stored copy and not a bypass.
    task store_written();
      operation_t entry;
      int gap;
      gap = 3;
      for (int index = 1; index < 32; index++) begin
        if (written[index]) begin
          entry = store_expect(5'(index), slot, value[index]);
          entry.gap = gap;
          gap = 0;
          entry.expect_residue = int'(residue15(value[index]));
          entry.expect_status = int'(ST_OK);
          push(entry);
          slot++;
          written[index] = 1'b0;
          checked++;
        end
      end
    endtask

    task begin_timed();
      wait_idle();
      core.mark_accepts[1].delete();
      timed = 1'b1;
      timed_count = 0;
    endtask

    // bypass distances hold only if the block went in back to back
    task settle();
      longint accepts[$];
      timed = 1'b0;
      store_written();
      wait_idle(60000);
      accepts = core.mark_accepts[1];
      if (accepts.size() != timed_count) begin
        fail($sformatf("%0d operations of the block accepted, %0d issued", accepts.size(), timed_count));
        return;
      end
      foreach (accepts[index]) begin
        if (accepts[index] != accepts[0] + index) begin
          fail($sformatf("operation %0d of the block accepted at edge %0d, not %0d", index, accepts[index],
                         accepts[0] + index));
          return;
        end
      end
      core.mark_accepts[1].delete();
      core.mark_completions[1].delete();
      timed_count = 0;
    endtask

    // Word form of one typed case: stored operands, then results read by the next operation (E1) and
    // by the one after it (E2), as rs1, as rs2 and as both, and by a word form of the same kind.
    task word_case(word_corner_t corner, logic [31:0] high_a, logic [31:0] high_b, logic [63:0] other);
      operation_t producer;
      load(5'd1, {high_a, corner.a});
      load(5'd2, {high_b, corner.b});
      load(5'd3, other);
      begin_timed();
      producer = corner.use_imm ? immediate_form(corner.op, 1'b1, 5'd4, 5'd1, corner.b) :
                                  register_form(corner.op, 1'b1, 5'd4, 5'd1, 5'd2);
      issue(producer);
      if (value[4] !== corner.expected) begin
        fail($sformatf("typed result %h of %s on %h and %h disagrees with the reference %h", corner.expected,
                       describe(producer), value[1], value[2], value[4]));
        return;
      end

      // read as rs1 at E1, as rs2 at E2
      producer.rd = 5'd5;
      issue(producer);
      issue(register_form(OP_ADD, 1'b0, 5'd6, 5'd5, 5'd3));
      issue(register_form(OP_SUB, 1'b0, 5'd7, 5'd3, 5'd5));

      // read as rs2 at E1, as rs1 at E2
      producer.rd = 5'd8;
      issue(producer);
      issue(register_form(OP_SUB, 1'b0, 5'd9, 5'd3, 5'd8));
      issue(register_form(OP_XOR, 1'b0, 5'd10, 5'd8, 5'd3));

      // both operands at E1, the sign of all 64 bits at E2
      producer.rd = 5'd11;
      issue(producer);
      issue(register_form(OP_ADD, 1'b0, 5'd12, 5'd11, 5'd11));
      issue(register_form(OP_SLT, 1'b0, 5'd13, 5'd11, 5'd0));

      // a word form of the same kind at E1, an unsigned compare at E2
      producer.rd = 5'd14;
      issue(producer);
      producer.rd = 5'd15;
      producer.rs1 = 5'd14;
      issue(producer);
      issue(register_form(OP_SLTU, 1'b0, 5'd16, 5'd3, 5'd14));
      settle();
    endtask

    task word_carries();
      word_corner_t corners[$];
      logic [31:0] highs [5][2];
      logic [31:0] high_a;
      logic [31:0] high_b;

      // ADDW: carries into bit 31 from the low bits, both signs
      corners.push_back('{OP_ADD, 1'b0, 32'h7fff_ffff, 32'h0000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h7000_0000, 32'h0000_0000, 64'h0000_0000_7000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h0fff_ffff, 32'h0000_0001, 64'h0000_0000_1000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h7800_0000, 32'h0800_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h4000_0000, 32'h4000_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'hffff_ffff, 32'h0000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'hffff_ffff, 32'hffff_ffff, 64'hffff_ffff_ffff_fffe});
      corners.push_back('{OP_ADD, 1'b0, 32'h8000_0000, 32'h8000_0000, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'hefff_ffff, 32'h0000_0001, 64'hffff_ffff_f000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h8fff_ffff, 32'h7000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h0fff_ffff, 32'h7000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h0000_0001, 32'h7fff_ffff, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h7fff_ffff, 32'h8000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h8000_0000, 32'hffff_ffff, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_ADD, 1'b0, 32'h0555_5555, 32'h0aaa_aaab, 64'h0000_0000_1000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h7555_5555, 32'h0aaa_aaab, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h3fff_ffff, 32'h4000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 32'h7fff_fffe, 32'h0000_0001, 64'h0000_0000_7fff_ffff});

      // SUBW: borrows likewise
      corners.push_back('{OP_SUB, 1'b0, 32'h8000_0000, 32'h0000_0001, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 32'h0000_0000, 32'h0000_0001, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 32'h1000_0000, 32'h0000_0001, 64'h0000_0000_0fff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 32'h7000_0000, 32'h0000_0000, 64'h0000_0000_7000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h8000_0000, 32'h0000_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h0000_0000, 32'h8000_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h7fff_ffff, 32'hffff_ffff, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h8000_0001, 32'h0000_0002, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 32'h0000_0001, 32'h0000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h0000_0000, 32'h7fff_ffff, 64'hffff_ffff_8000_0001});
      corners.push_back('{OP_SUB, 1'b0, 32'h7fff_ffff, 32'h7fff_ffff, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'h0000_0000, 32'h0000_0000, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_SUB, 1'b0, 32'hf000_0000, 32'h7000_0001, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 32'h1000_0000, 32'h1000_0001, 64'hffff_ffff_ffff_ffff});

      // ADDIW with negative immediates
      corners.push_back('{OP_ADD, 1'b1, 32'h8000_0000, 32'hffff_ffff, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_ADD, 1'b1, 32'h0000_0000, 32'hffff_ffff, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_ADD, 1'b1, 32'h1000_0000, 32'hffff_ffff, 64'h0000_0000_0fff_ffff});
      corners.push_back('{OP_ADD, 1'b1, 32'h8000_0001, 32'hffff_fffe, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_ADD, 1'b1, 32'h0000_0000, 32'h8000_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h8000_0000, 32'h8000_0000, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h7fff_ffff, 32'h0000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h0000_0001, 32'hffff_ffff, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h7fff_ffff, 32'hffff_f800, 64'h0000_0000_7fff_f7ff});
      corners.push_back('{OP_ADD, 1'b1, 32'h0000_07ff, 32'hffff_f801, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'hf000_0000, 32'h1000_0000, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h0fff_ffff, 32'h7000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'h7000_0000, 32'h0000_0000, 64'h0000_0000_7000_0000});
      corners.push_back('{OP_ADD, 1'b1, 32'hffff_ffff, 32'h8000_0001, 64'hffff_ffff_8000_0000});

      // upper halves that a word form must ignore: clean, a carry chain across all of bits 32 to 63,
      // and patterns whose own block carries differ from the word's sign
      highs = '{'{32'h0000_0000, 32'h0000_0000}, '{32'hdead_beef, 32'h2152_4110}, '{32'hffff_ffff, 32'h0000_0000},
                '{32'h8000_0000, 32'h8000_0001}, '{32'h0000_0001, 32'hffff_ffff}};

      begin_case("word_carries");
      foreach (corners[index]) begin
        for (int variant = 0; variant < 6; variant++) begin
          if (variant == 5) begin
            high_a = {32{corners[index].a[31]}};
            high_b = {32{corners[index].b[31]}};
          end else begin
            high_a = highs[variant][0];
            high_b = highs[variant][1];
          end
          word_case(corners[index], high_a, high_b, core.random.next());
          if (core.failed) begin
            return;
          end
        end
      end
    endtask

    // Full-width carries from bit 0 to each 4-bit block boundary, generated below a boundary and
    // crossing it, generated at a boundary and carried to bit 63, and borrows likewise.
    task block_carries();
      logic [63:0] below;
      logic [63:0] top;
      logic [63:0] boundary;
      wide_corner_t corners[$];
      begin_case("block_carries");
      for (int block = 1; block <= 16; block++) begin
        below = block == 16 ? ALL_ONES : (64'd1 << (4 * block)) - 64'd1;
        top = 64'd1 << (4 * block - 1);
        boundary = block == 16 ? 64'd0 : 64'd1 << (4 * block);
        load(5'd1, below);
        load(5'd2, top);
        load(5'd3, ~below);
        load(5'd4, boundary);
        load(5'd5, 64'd1);
        load(5'd6, core.random.next());
        begin_timed();
        issue(immediate_form(OP_ADD, 1'b0, 5'd7, 5'd1, 32'd1));
        issue(register_form(OP_ADD, 1'b0, 5'd8, 5'd7, 5'd1));
        issue(register_form(OP_ADD, 1'b0, 5'd9, 5'd2, 5'd2));
        issue(register_form(OP_ADD, 1'b0, 5'd10, 5'd3, 5'd4));
        issue(immediate_form(OP_ADD, 1'b0, 5'd11, 5'd4, 32'hffff_ffff));
        issue(register_form(OP_SUB, 1'b0, 5'd12, 5'd6, 5'd11));
        issue(register_form(OP_SUB, 1'b0, 5'd13, 5'd4, 5'd5));
        issue(register_form(OP_SUB, 1'b0, 5'd14, 5'd0, 5'd4));
        issue(register_form(OP_SUB, 1'b0, 5'd15, 5'd1, 5'd1));
        issue(register_form(OP_SUB, 1'b0, 5'd16, 5'd14, 5'd13));
        issue(register_form(OP_SLTU, 1'b0, 5'd17, 5'd11, 5'd4));
        issue(register_form(OP_SLTU, 1'b0, 5'd18, 5'd4, 5'd11));
        issue(register_form(OP_SLT, 1'b0, 5'd19, 5'd11, 5'd4));
        issue(register_form(OP_SLT, 1'b0, 5'd21, 5'd3, 5'd1));
        issue(register_form(OP_ADD, 1'b0, 5'd22, 5'd9, 5'd6));
        settle();
        if (core.failed) begin
          return;
        end
      end

      // the word boundary at bit 31 and 32 in full width, typed
      corners.push_back('{OP_ADD, 1'b0, 64'h0000_0000_8000_0000, 64'h0000_0000_8000_0000, 64'h0000_0001_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 64'h0000_0000_ffff_ffff, 64'h0000_0000_0000_0001, 64'h0000_0001_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 64'h0000_0000_7fff_ffff, 64'h0000_0000_0000_0001, 64'h0000_0000_8000_0000});
      corners.push_back('{OP_ADD, 1'b0, 64'hffff_ffff_7fff_ffff, 64'h0000_0000_8000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 64'h7fff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'h8000_0000_0000_0000});
      corners.push_back('{OP_ADD, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_SUB, 1'b0, 64'h0000_0001_0000_0000, 64'h0000_0000_0000_0001, 64'h0000_0000_ffff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 64'h0000_0001_0000_0000, 64'h0000_0000_8000_0000, 64'h0000_0000_8000_0000});
      corners.push_back('{OP_SUB, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0001, 64'h7fff_ffff_ffff_ffff});
      corners.push_back('{OP_SUB, 1'b0, 64'h0000_0000_0000_0000, 64'h0000_0000_8000_0000, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_SUB, 1'b0, 64'h0000_0000_8000_0000, 64'hffff_ffff_8000_0000, 64'h0000_0001_0000_0000});
      corners.push_back('{OP_SUB, 1'b0, 64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001});
      foreach (corners[index]) begin
        load(5'd1, corners[index].a);
        load(5'd2, corners[index].b);
        begin_timed();
        issue(register_form(corners[index].op, 1'b0, 5'd3, 5'd1, 5'd2));
        issue(register_form(OP_ADD, 1'b0, 5'd4, 5'd3, 5'd0));
        if (value[3] !== corners[index].expected) begin
          fail($sformatf("typed result %h of corner %0d disagrees with the reference %h", corners[index].expected, index,
                         value[3]));
          return;
        end
        settle();
      end
    endtask

    // operands equal above bit k, so that the compare rests on a carry from bit k to bit 63
    task compare_carries();
      int positions [16];
      logic [63:0] bases [3];
      logic [63:0] a;
      logic [63:0] b;
      begin_case("compare_carries");
      positions = '{0, 1, 3, 4, 15, 16, 27, 28, 31, 32, 47, 48, 59, 60, 62, 63};
      bases = '{64'd0, ALL_ONES, 64'h5a5a_a5a5_0f0f_f0f0};
      foreach (bases[base]) begin
        for (int first = 0; first < 16; first += 4) begin
          for (int index = 0; index < 4; index++) begin
            a = bases[base];
            b = bases[base] ^ (64'd1 << positions[first + index]);
            load(5'(1 + 2 * index), a);
            load(5'(2 + 2 * index), b);
          end
          begin_timed();
          for (int index = 0; index < 4; index++) begin
            issue(register_form(OP_SLT, 1'b0, 5'(9 + 4 * index), 5'(1 + 2 * index), 5'(2 + 2 * index)));
            issue(register_form(OP_SLT, 1'b0, 5'(10 + 4 * index), 5'(2 + 2 * index), 5'(1 + 2 * index)));
            issue(register_form(OP_SLTU, 1'b0, 5'(11 + 4 * index), 5'(1 + 2 * index), 5'(2 + 2 * index)));
            issue(register_form(OP_SLTU, 1'b0, 5'(12 + 4 * index), 5'(2 + 2 * index), 5'(1 + 2 * index)));
          end
          issue(register_form(OP_SLT, 1'b0, 5'd25, 5'd1, 5'd1));
          issue(register_form(OP_SLTU, 1'b0, 5'd26, 5'd2, 5'd2));
          settle();
          if (core.failed) begin
            return;
          end
        end
      end

      // immediates one away from the register, sign-extended to all 64 bits
      load(5'd1, 64'hffff_ffff_ffff_fffe);
      load(5'd2, ALL_ONES);
      load(5'd3, 64'hffff_ffff_8000_0000);
      load(5'd4, 64'h0000_0000_7fff_ffff);
      begin_timed();
      issue(immediate_form(OP_SLTU, 1'b0, 5'd9, 5'd1, 32'hffff_ffff));
      issue(immediate_form(OP_SLTU, 1'b0, 5'd10, 5'd2, 32'hffff_fffe));
      issue(immediate_form(OP_SLT, 1'b0, 5'd11, 5'd1, 32'hffff_ffff));
      issue(immediate_form(OP_SLT, 1'b0, 5'd12, 5'd3, 32'h8000_0001));
      issue(immediate_form(OP_SLTU, 1'b0, 5'd13, 5'd3, 32'h8000_0001));
      issue(immediate_form(OP_SLT, 1'b0, 5'd14, 5'd4, 32'h8000_0000));
      issue(immediate_form(OP_SLTU, 1'b0, 5'd15, 5'd4, 32'h8000_0000));
      issue(immediate_form(OP_SLTU, 1'b0, 5'd16, 5'd0, 32'h0000_0001));
      settle();
    endtask

    // shifted value in x20 read at every distance after an armed register-file write
    task shift_injection(operation_t shift, logic [3:0] mask, bit held, bit predicted);
      operation_t entry;
      logic [3:0] flip;
      logic [63:0] result;
      logic [31:0] arm;
      arm = INJECT_WRITE | (predicted ? INJECT_PREDICT : 32'd0) | 32'(mask);
      ring_write(ADDRESS_CLEAR, 32'h7);
      ring_write(ADDRESS_INJECT, arm);
      ring_expect(ADDRESS_INJECT, ALL, arm, "injection armed");
      flip = mask;
      shift.rd = SHIFTED;

      // the shift itself is clean unless its prediction is flipped too
      issue(shift, predicted && mask != 4'd0 ? ST_ALU : ST_OK);
      result = value[SHIFTED];
      written[SHIFTED] = 1'b0;

      // readers bypassed from E2 see the residue as formed (flipped as well when the prediction is)
      if (held) begin
        issue(register_form(OP_XOR, 1'b0, 5'd21, SHIFTED, 5'd3), predicted && mask != 4'd0 ? ST_OPERAND : ST_OK);
      end else begin
        issue(register_form(OP_ADD, 1'b0, 5'd24, 5'd4, 5'd5));
        issue(register_form(OP_SUB, 1'b0, 5'd21, 5'd3, SHIFTED), predicted && mask != 4'd0 ? ST_OPERAND : ST_OK);
      end

      // three edges after the shift's dispatch the write port gives the stored copy, later the register file
      if (held) begin
        issue(register_form(OP_ADD, 1'b0, 5'd22, 5'd3, SHIFTED), mask != 4'd0 ? ST_OPERAND : ST_OK);
      end else begin
        issue(register_form(OP_OR, 1'b0, 5'd22, SHIFTED, 5'd3), mask != 4'd0 ? ST_OPERAND : ST_OK);
      end
      written[22] = 1'b0;
      if (predicted && mask != 4'd0) begin
        written[21] = 1'b0;
      end
      entry = store_expect(SHIFTED, slot, result);
      slot++;
      entry.expect_residue = int'(residue15(result) ^ flip);
      entry.expect_status = int'(mask != 4'd0 ? ST_OPERAND : ST_OK);
      push(entry);
      wait_idle();

      // syndrome of the first report, counts and the arm bits
      if (predicted && mask != 4'd0) begin
        ring_expect(ADDRESS_SYNDROME, SYNDROME_WITHOUT_TAG, syndrome(ST_ALU, SHIFTED, shift.op, shift.word, 0, 0, 1),
                    "syndrome of the shift with its prediction flipped");
        ring_expect(ADDRESS_ALU, ALL, 32'd1, "alu count");
        ring_expect(ADDRESS_OPERAND, ALL, 32'd3, "operand count with the bypassed reader");
      end else if (mask != 4'd0) begin
        ring_expect(ADDRESS_SYNDROME, SYNDROME_WITHOUT_TAG,
                    held ? syndrome(ST_OPERAND, 5'd22, OP_ADD, 1'b0, 0, 1, 0) : syndrome(ST_OPERAND, 5'd22, OP_OR, 1'b0, 1, 0, 0),
                    "syndrome of the first stored-copy reader");
        ring_expect(ADDRESS_ALU, ALL, 32'd0, "alu count");
        ring_expect(ADDRESS_OPERAND, ALL, 32'd2, "operand count of the stored-copy readers");
      end else begin
        ring_expect(ADDRESS_STATUS, 32'h3, 32'h0, "no report after a zero mask");
      end
      ring_expect(ADDRESS_INJECT, INJECT_ARMS, 32'h0, "arm bits cleared by the shift's write");

      // clean copies again
      issue(immediate_form(OP_ADD, 1'b0, SHIFTED, 5'd0, 32'd5));
      issue(immediate_form(OP_ADD, 1'b0, 5'd21, 5'd0, 32'd6));
      issue(immediate_form(OP_ADD, 1'b0, 5'd22, 5'd0, 32'd7));
      store_written();
      wait_idle();
    endtask

    task shift_write_injection();
      logic [5:0] shifts [5];
      int amounts [2][4];
      logic [3:0] masks [8];
      operation_t shift;
      logic [31:0] amount;
      int count;
      begin_case("shift_write_injection");
      shifts = '{OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR};
      amounts = '{'{1, 17, 32, 63}, '{1, 13, 16, 31}};
      masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hf, 4'h5, 4'ha, 4'h6};
      load(5'd1, 64'hf7b3_d591_e6a2_c480);
      load(5'd2, 64'h8765_4321_9abc_def1);
      load(5'd3, core.random.next());
      load(5'd4, core.random.next());
      load(5'd5, core.random.next());
      load(5'd6, 64'h1234_5678_0000_0000);
      wait_idle();
      count = 0;
      for (int word = 0; word < 2; word++) begin
        foreach (shifts[index]) begin
          for (int choice = 0; choice < 4; choice += 2) begin
            amount = 32'(amounts[word][(index + choice) % 4]);
            if (count % 2 == 0) begin
              shift = immediate_form(shifts[index], word[0], SHIFTED, 5'(1 + count % 4 / 2),
                                     (word == 1 ? 32'hffff_ffe0 : 32'hffff_ffc0) | amount);
            end else begin
              load(5'd7, (word == 1 ? 64'hffff_ffff_ffff_ffe0 : 64'hffff_ffff_ffff_ffc0) | 64'(amount));
              wait_idle();
              shift = register_form(shifts[index], word[0], SHIFTED, 5'(1 + count % 4 / 2), 5'd7);
            end
            shift_injection(shift, masks[count % 8], count % 3 != 2, 1'b0);
            count++;
            if (core.failed) begin
              return;
            end
          end
        end
      end

      // a zero mask fires without a flip, and prediction and write armed together flip once
      shift_injection(immediate_form(OP_SRA, 1'b0, SHIFTED, 5'd1, 32'd7), 4'h0, 1'b1, 1'b0);
      shift_injection(immediate_form(OP_SRA, 1'b0, SHIFTED, 5'd1, 32'd45), 4'h9, 1'b1, 1'b1);
      shift_injection(immediate_form(OP_ROL, 1'b1, SHIFTED, 5'd2, 32'd5), 4'h3, 1'b0, 1'b1);

      // a shift to x0 writes nothing and leaves the arm for the next write
      ring_write(ADDRESS_CLEAR, 32'h7);
      ring_write(ADDRESS_INJECT, INJECT_WRITE | 32'hc);
      issue(immediate_form(OP_SRL, 1'b1, 5'd0, 5'd2, 32'd9));
      wait_idle();
      ring_expect(ADDRESS_INJECT, ALL, INJECT_WRITE | 32'hc, "arm left by a shift to x0");
      ring_write(ADDRESS_INJECT, 32'h0);
    endtask

    // every amount of every shift and rotate, written residue read back through stores
    task shift_residues();
      logic [5:0] shifts [5];
      logic [63:0] data;
      logic [31:0] amount_field;
      int amount_limit;
      begin_case("shift_residues");
      shifts = '{OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR};
      for (int index = 1; index < 9; index++) begin
        data = core.random.next();
        data[63] = index[0];
        data[31] = index[1];
        load(5'(index), data);
      end
      wait_idle();
      for (int word = 0; word < 2; word++) begin
        amount_limit = word == 1 ? 32 : 64;
        for (int first = 0; first < amount_limit; first += 2) begin
          foreach (shifts[index]) begin
            for (int amount = first; amount < first + 2; amount++) begin
              amount_field = core.random.next()[31:0];
              if (word == 1) begin
                amount_field[4:0] = 5'(amount);
              end else begin
                amount_field[5:0] = 6'(amount);
              end
              if ((amount + index) % 2 == 0) begin
                issue(immediate_form(shifts[index], word[0], 5'(9 + 2 * index + amount - first), 5'(1 + (amount + index) % 8),
                                     amount_field));
              end else begin
                issue(immediate_form(OP_ADD, 1'b0, 5'd19, 5'd0, amount_field));
                issue(register_form(shifts[index], word[0], 5'(9 + 2 * index + amount - first), 5'(1 + (amount + index) % 8),
                                    5'd19));
              end
            end
          end
          store_written();
          wait_idle();
          if (core.failed) begin
            return;
          end
        end
      end
    endtask

    task divide_case(wide_corner_t corner);
      operation_t entry;
      load(5'd1, corner.a);
      load(5'd2, corner.b);
      entry = register_form(corner.op, corner.word, 5'd3, 5'd1, 5'd2);
      issue(entry);
      if (value[3] !== corner.expected) begin
        fail($sformatf("typed result %h of %s on %h and %h disagrees with the reference %h", corner.expected,
                       describe(entry), corner.a, corner.b, value[3]));
      end
      store_written();
    endtask

    // Dividends whose negation carries from bit 0 to bit 63 or from the first nonzero 16-bit group up,
    // against typed values, then every group position against the references.
    task dividend_negation();
      wide_corner_t corners[$];
      logic [63:0] dividends[$];
      logic [63:0] divisors [6];
      logic [31:0] word_dividends [6];
      logic [31:0] word_divisors [4];
      logic [5:0] divides [4];
      logic [4:0] rd;
      begin_case("dividend_negation");
      corners.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h8000_0000_0000_0000});
      corners.push_back('{OP_REM, 1'b0, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0001, 64'hffff_ffff_ffff_ffff, 64'h7fff_ffff_ffff_ffff});
      corners.push_back('{OP_REM, 1'b0, 64'h8000_0000_0000_0001, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0001, 64'h0000_0000_0000_0001, 64'h8000_0000_0000_0001});
      corners.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0001, 64'h0000_0000_0000_0002, 64'hc000_0000_0000_0001});
      corners.push_back('{OP_REM, 1'b0, 64'h8000_0000_0000_0001, 64'h0000_0000_0000_0002, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_DIVU, 1'b0, 64'h8000_0000_0000_0001, 64'h0000_0000_0000_0002, 64'h4000_0000_0000_0000});
      corners.push_back('{OP_REMU, 1'b0, 64'h8000_0000_0000_0001, 64'h0000_0000_0000_0002, 64'h0000_0000_0000_0001});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_ffff_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_ffff_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0001_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_ffff_0000, 64'h0000_0000_0000_0003, 64'hffff_ffff_ffff_aaab});
      corners.push_back('{OP_REM, 1'b0, 64'hffff_ffff_ffff_0000, 64'h0000_0000_0000_0003, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0001_0000_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0007, 64'hffff_ffff_db6d_b6dc});
      corners.push_back('{OP_REM, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0007, 64'hffff_ffff_ffff_fffc});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0001_0000_0000_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'hffff_0000_0000_0000, 64'h0000_0000_0000_0002, 64'hffff_8000_0000_0000});
      corners.push_back('{OP_REM, 1'b0, 64'hffff_0000_0000_0000, 64'h0000_0000_0000_0003, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_DIVU, 1'b0, 64'hffff_0000_0000_0000, 64'h0000_0000_0001_0000, 64'h0000_ffff_0000_0000});
      corners.push_back('{OP_REMU, 1'b0, 64'hffff_0000_0000_0000, 64'h0000_0000_0000_0003, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_REM, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0000, 64'h8000_0000_0000_0000});
      corners.push_back('{OP_DIVU, 1'b0, 64'hffff_ffff_ffff_0000, 64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff});
      corners.push_back('{OP_REMU, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0000, 64'hffff_ffff_0000_0000});
      corners.push_back('{OP_DIV, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_ffff_ffff, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_REM, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_ffff_ffff, 64'h0000_0000_0000_0000});
      corners.push_back('{OP_DIV, 1'b1, 64'h0000_0000_8000_0001, 64'h0000_0000_ffff_ffff, 64'h0000_0000_7fff_ffff});
      corners.push_back('{OP_DIV, 1'b1, 64'h0000_0000_ffff_0000, 64'h0000_0000_ffff_ffff, 64'h0000_0000_0001_0000});
      corners.push_back('{OP_REMU, 1'b1, 64'h0000_0000_8000_0001, 64'h0000_0000_0000_0002, 64'h0000_0000_0000_0001});
      corners.push_back('{OP_DIVU, 1'b1, 64'h0000_0000_ffff_0000, 64'h0000_0000_0001_0000, 64'h0000_0000_0000_ffff});
      corners.push_back('{OP_DIVU, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_DIV, 1'b1, 64'h1234_5678_8000_0000, 64'habcd_ef01_ffff_ffff, 64'hffff_ffff_8000_0000});
      corners.push_back('{OP_REM, 1'b1, 64'h0000_0001_ffff_0000, 64'hffff_fffe_0000_0003, 64'hffff_ffff_ffff_ffff});
      foreach (corners[index]) begin
        divide_case(corners[index]);
      end
      wait_idle(60000);

      // lowest nonzero group g of a negative dividend: the sign bit with 1 or 0x8000 in group g, and -2^16g
      for (int group = 0; group < 4; group++) begin
        dividends.push_back(MOST_NEGATIVE | (64'd1 << (16 * group)));
        if (group < 3) begin
          dividends.push_back(MOST_NEGATIVE | (64'h8000 << (16 * group)));
        end
        dividends.push_back(~((64'd1 << (16 * group)) - 64'd1));
      end
      dividends.push_back(MOST_NEGATIVE);
      divisors = '{64'd1, ALL_ONES, 64'd3, -64'd7, 64'h0000_0000_0001_0000, 64'd0};
      divides = '{OP_DIV, OP_DIVU, OP_REM, OP_REMU};
      foreach (dividends[dividend]) begin
        load(5'd1, dividends[dividend]);
        foreach (divisors[divisor]) begin
          load(5'(2 + divisor), divisors[divisor]);
        end
        wait_idle();
        rd = 5'd8;
        foreach (divisors[divisor]) begin
          foreach (divides[index]) begin
            issue(register_form(divides[index], 1'b0, rd, 5'd1, 5'(2 + divisor)));
            rd++;
          end
        end
        store_written();
        wait_idle(60000);
        if (core.failed) begin
          return;
        end
      end

      // word forms, upper halves that they must ignore
      word_dividends = '{32'h8000_0000, 32'h8000_0001, 32'hffff_0000, 32'h8001_0000, 32'h8000_8000, 32'hffff_ffff};
      word_divisors = '{32'd1, ALL, 32'd3, 32'd0};
      foreach (word_dividends[dividend]) begin
        load(5'd1, {core.random.next()[63:32], word_dividends[dividend]});
        foreach (word_divisors[divisor]) begin
          load(5'(2 + divisor), {core.random.next()[63:32], word_divisors[divisor]});
        end
        wait_idle();
        rd = 5'd8;
        foreach (word_divisors[divisor]) begin
          foreach (divides[index]) begin
            issue(register_form(divides[index], 1'b1, rd, 5'd1, 5'(2 + divisor)));
            rd++;
          end
        end
        store_written();
        wait_idle(60000);
        if (core.failed) begin
          return;
        end
      end

      // dividends and divisors from the E1 bypass, the unit idle
      load(5'd1, 64'h0000_0000_0001_0000);
      load(5'd2, 64'h0000_0001_0000_0000);
      load(5'd7, ALL_ONES);
      begin_timed();
      issue(register_form(OP_SUB, 1'b0, 5'd3, 5'd0, 5'd1));
      issue(register_form(OP_DIV, 1'b0, 5'd4, 5'd3, 5'd1));
      settle();
      begin_timed();
      issue(register_form(OP_SUB, 1'b0, 5'd5, 5'd0, 5'd2));
      issue(register_form(OP_REM, 1'b0, 5'd6, 5'd5, 5'd3));
      settle();
      begin_timed();
      issue(immediate_form(OP_ADD, 1'b0, 5'd8, 5'd0, 32'hffff_ffff));
      issue(register_form(OP_DIV, 1'b0, 5'd9, 5'd5, 5'd8));
      settle();
      begin_timed();
      issue(immediate_form(OP_ADD, 1'b1, 5'd10, 5'd0, 32'h8000_0000));
      issue(register_form(OP_DIV, 1'b1, 5'd11, 5'd10, 5'd7));
      settle();
      begin_timed();
      issue(register_form(OP_SUB, 1'b0, 5'd12, 5'd0, 5'd2));
      issue(register_form(OP_DIVU, 1'b0, 5'd13, 5'd12, 5'd1));
      settle();
    endtask

    task datapath();
      start();
      word_carries();
      block_carries();
      compare_carries();
      shift_write_injection();
      shift_residues();
      dividend_negation();
      $display("- %0d results stored and checked, %0d edges", checked, core.cycle);
      finish_run();
    endtask
  endclass

endpackage
