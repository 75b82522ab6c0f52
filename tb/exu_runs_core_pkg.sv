`timescale 1ns/1ps

package exu_runs_core_pkg;

  import exu_pkg::*;
  import exu_bench_pkg::*;
  import exu_run_pkg::*;
  import exu_model_pkg::mdu_result;

  typedef struct {
    logic [5:0] op;
    logic word;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] expected;
  } mdu_corner_t;

  class core_tests extends bench_base;
    int result_index;
    int owed_cases;
    int free_cases;

    function new(virtual exu_bench_if vif, realtime period, realtime ring_period, longint seed, logic [3:0] node);
      super.new(vif, period, ring_period, seed, node);
      result_index = 0;
      owed_cases = 0;
      free_cases = 0;
    endfunction

    // results rotate over x27 to x31
    function logic [4:0] next_result();
      result_index++;
      return 5'(27 + result_index % 5);
    endfunction

    function void clear_marks();
      for (int mark = 5; mark < 8; mark++) begin
        core.mark_accepts[mark].delete();
        core.mark_completions[mark].delete();
        core.mark_passes[mark].delete();
        core.mark_returns[mark].delete();
      end
    endfunction

    // multiply/divide write-back passes (marks 6 and 7) after edge first and before edge last
    function int passes_between(longint first, longint last);
      int count;
      count = 0;
      for (int mark = 6; mark < 8; mark++) begin
        foreach (core.mark_passes[mark][index]) begin
          if (core.mark_passes[mark][index] > first && core.mark_passes[mark][index] < last) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Slot of a load return accepted at edge return_edge behind count back-to-back multiplies, the first
    // accepted at edge first_accept (specification, Dispatch, Write-back passes, and Multiply and divide).
    // Multiply j is dispatched at first_accept + 1 + j*P and its result enters the result register P + 4
    // edges later. A result takes the first slot without another operation after that edge, also the
    // slot of a multiply, and goes before a waiting return unless the return is owed. A result's pass in a
    // slot without an operation while the return waits makes the return owed, and an owed return takes
    // the next slot without an operation, with no result pass before it.
    function longint stream_return_slot(longint first_accept, int count, longint return_edge, output int passes_before,
                                        output bit owed);
      int passes;
      int next_result;
      longint first_dispatch;
      bit operation_slot;
      bit result_waits;
      passes = 64 / MUL_PASS_WIDTH;
      first_dispatch = first_accept + 1;
      passes_before = 0;
      owed = 1'b0;

      // results whose pass is dispatched by the return's edge
      next_result = 0;
      while (next_result < count && first_dispatch + longint'(next_result * passes + passes + 4) + 1 <= return_edge) begin
        next_result++;
      end

      for (longint slot = return_edge + 1; slot < return_edge + 4 * passes; slot++) begin
        operation_slot = slot >= first_dispatch && (slot - first_dispatch) % passes == 0 &&
                         (slot - first_dispatch) / passes < count;
        result_waits = next_result < count &&
                       first_dispatch + longint'(next_result * passes + passes + 4) <= slot - 1;
        if (result_waits && !owed) begin
          next_result++;
          passes_before++;
          owed = !operation_slot;
          continue;
        end
        if (!operation_slot) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // the return's pass against the slot the specification gives, and at most one result pass before it
    function void check_stream_return(int count);
      longint first_accept;
      longint return_edge;
      longint pass_edge;
      longint expected;
      int expected_passes;
      int seen_passes;
      bit owed;
      if (core.mark_accepts[6].size() != count || core.mark_returns[5].size() != 1 || core.mark_passes[5].size() != 1) begin
        fail($sformatf("%0d multiplies accepted, %0d returns and %0d load passes seen, expected %0d, 1 and 1",
                       core.mark_accepts[6].size(), core.mark_returns[5].size(), core.mark_passes[5].size(), count));
        return;
      end
      first_accept = core.mark_accepts[6][0];
      return_edge = core.mark_returns[5][0];
      pass_edge = core.mark_passes[5][0];
      if (return_edge < first_accept + 64 / MUL_PASS_WIDTH + 5 || return_edge > core.mark_accepts[6][count - 1]) begin
        fail($sformatf("case set-up: return accepted at edge %0d, outside the steady stream of multiplies from edge %0d",
                       return_edge, first_accept));
        return;
      end
      expected = stream_return_slot(first_accept, count, return_edge, expected_passes, owed);
      seen_passes = passes_between(return_edge, pass_edge);
      if (seen_passes > 1) begin
        fail($sformatf("return accepted at edge %0d waited for %0d multiply/divide passes, dispatched at edge %0d; at most one may go before it",
                       return_edge, seen_passes, pass_edge));
        return;
      end
      if (pass_edge != expected || seen_passes != expected_passes) begin
        fail($sformatf("return accepted at edge %0d (multiplies from edge %0d) dispatched at edge %0d after %0d multiply passes, expected edge %0d after %0d (%s)",
                       return_edge, first_accept, pass_edge, seen_passes, expected, expected_passes, owed ? "owed" : "not owed"));
        return;
      end
      if (owed) begin
        owed_cases++;
      end else begin
        free_cases++;
      end
    endfunction

    // Under additions in every cycle a waiting pass lowers iss_ready for one cycle, the register then empties
    // and the next slot but one is free, so while a pass waits every other slot is free. The divide accepted at
    // edge d has its result ready at r = d + 136 and takes the bubble at r + 3. The return accepted at r + 2 waits
    // with it, loses that bubble and is owed the next free slot, r + 5. The multiply dispatched at d + 131, as the
    // divide's last cycle starts, leaves its check stage at d + 135 + P at the earliest and not before the divide's
    // pass, so with P = 4 its result is ready at r + 3. It waits behind the owed return and takes r + 7.
    function void check_divide_then_multiply();
      longint divide_accept;
      longint ready_edge;
      longint multiply_ready;
      if (core.mark_accepts[7].size() != 1 || core.mark_passes[7].size() != 1 || core.mark_passes[6].size() != 1 ||
          core.mark_returns[5].size() != 1 || core.mark_passes[5].size() != 1) begin
        fail("the divide, the multiply or the load did not complete once each");
        return;
      end
      divide_accept = core.mark_accepts[7][0];
      ready_edge = divide_accept + 136;
      multiply_ready = divide_accept + 135 + longint'(64 / MUL_PASS_WIDTH);
      if (multiply_ready < ready_edge + 3) begin
        multiply_ready = ready_edge + 3;
      end
      if (core.mark_returns[5][0] != ready_edge + 2) begin
        fail($sformatf("case set-up: return accepted at edge %0d, not %0d", core.mark_returns[5][0], ready_edge + 2));
        return;
      end
      if (core.mark_passes[7][0] != ready_edge + 3) begin
        fail($sformatf("divide accepted at edge %0d: pass at edge %0d, not %0d", divide_accept, core.mark_passes[7][0],
                       ready_edge + 3));
        return;
      end
      if (core.mark_passes[5][0] != ready_edge + 5 || passes_between(core.mark_returns[5][0], core.mark_passes[5][0]) != 1) begin
        fail($sformatf("return owed since the divide's pass at edge %0d dispatched at edge %0d, not %0d, after %0d multiply/divide passes, not 1 (multiply's pass at edge %0d)",
                       ready_edge + 3, core.mark_passes[5][0], ready_edge + 5,
                       passes_between(core.mark_returns[5][0], core.mark_passes[5][0]), core.mark_passes[6][0]));
        return;
      end
      if (multiply_ready <= ready_edge + 4 && core.mark_passes[6][0] != ready_edge + 7) begin
        fail($sformatf("multiply ready from edge %0d: pass at edge %0d, not %0d behind the owed return", multiply_ready,
                       core.mark_passes[6][0], ready_edge + 7));
        return;
      end
      if (multiply_ready <= ready_edge + 4) begin
        owed_cases++;
      end
    endfunction

    // Multiply accepted at m with the unit idle, result ready at r = m + 5 + P, additions in every cycle, the
    // return accepted at a = r + offset. The first of the two to wait lowers iss_ready for one cycle and leaves a
    // bubble at b = min(a + 2, r + 3). Both wait there, the result goes first and the return is owed. iss_ready
    // falls again at b, so the next free slot, b + 2, is the return's.
    function void check_return_meets_result(int offset);
      longint ready_edge;
      longint return_edge;
      longint bubble;
      if (core.mark_accepts[6].size() != 1 || core.mark_passes[6].size() != 1 || core.mark_returns[5].size() != 1 ||
          core.mark_passes[5].size() != 1) begin
        fail("the multiply or the load did not complete once each");
        return;
      end
      ready_edge = core.mark_accepts[6][0] + 5 + longint'(64 / MUL_PASS_WIDTH);
      return_edge = core.mark_returns[5][0];
      if (return_edge != ready_edge + offset) begin
        fail($sformatf("case set-up: return accepted at edge %0d, not %0d", return_edge, ready_edge + offset));
        return;
      end
      bubble = return_edge + 2 < ready_edge + 3 ? return_edge + 2 : ready_edge + 3;
      if (core.mark_passes[6][0] != bubble || core.mark_passes[5][0] != bubble + 2) begin
        fail($sformatf("result ready at edge %0d and return accepted at edge %0d: passes at edges %0d and %0d, expected %0d and %0d",
                       ready_edge, return_edge, core.mark_passes[6][0], core.mark_passes[5][0], bubble, bubble + 2));
        return;
      end
      owed_cases++;
    endfunction

    task workload();
      logic [5:0] stream [5];
      operation_t entry;
      logic [4:0] source;
      longint accepts[$];
      longint finishes[$];
      real ops_per_cycle;
      real interval;
      int expected_interval;
      start();
      load_random_registers();

      // dependent add, subtract and logic stream
      begin_case("dependent_alu_stream");
      stream = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR};
      source = 5'd7;
      for (int index = 0; index < 200; index++) begin
        entry = register_form(stream[index % 5], 1'b0, index % 2 == 0 ? 5'd5 : 5'd6, source, 5'(8 + index % 8));
        entry.mark = 1;
        push(entry);
        source = entry.rd;
      end
      wait_idle();
      accepts = core.mark_accepts[1];
      finishes = core.mark_completions[1];
      ops_per_cycle = real'(finishes.size()) / real'(finishes[finishes.size() - 1] - finishes[0] + 1);
      $display("FIGURE alu_ops_per_cycle %0.3f", ops_per_cycle);
      foreach (accepts[index]) begin
        if (accepts[index] != accepts[0] + index) begin
          fail($sformatf("dependent stream operation %0d accepted at edge %0d, not one per cycle", index, accepts[index]));
          return;
        end
      end

      // independent multiplies back to back
      begin_case("multiply_stream");
      for (int index = 0; index < 16; index++) begin
        entry = register_form(OP_MUL, 1'b0, 5'(16 + index), 5'(1 + index % 4), 5'(8 + index % 6));
        entry.mark = 2;
        push(entry);
      end
      wait_idle();
      accepts = core.mark_accepts[2];
      finishes = core.mark_completions[2];
      interval = real'(finishes[finishes.size() - 1] - finishes[0]) / real'(finishes.size() - 1);
      $display("FIGURE mul_interval_cycles %0.2f", interval);
      $display("FIGURE mul_pass_width %0d", MUL_PASS_WIDTH);
      expected_interval = 64 / MUL_PASS_WIDTH;

      // both levels at the specification's width of 16, a multiply every four cycles
      if (MUL_PASS_WIDTH != 16 || interval != 4.0) begin
        fail($sformatf("pass width %0d and multiply interval %0.2f cycles, the specification's are 16 and 4", MUL_PASS_WIDTH,
                       interval));
        return;
      end

      // the second multiply enters the register while the first starts, then one every interval
      if (accepts[1] - accepts[0] != 1) begin
        fail($sformatf("second multiply accepted %0d cycles after the first, not 1", accepts[1] - accepts[0]));
        return;
      end
      for (int index = 2; index < accepts.size(); index++) begin
        if (accepts[index] - accepts[index - 1] != expected_interval) begin
          fail($sformatf("multiply %0d accepted %0d cycles after the one before, not %0d (accepted at %p, completed at %p)",
                         index, accepts[index] - accepts[index - 1], expected_interval, accepts, finishes));
          return;
        end
      end
      for (int index = 1; index < finishes.size(); index++) begin
        if (finishes[index] - finishes[index - 1] != expected_interval) begin
          fail($sformatf("multiply %0d completed %0d cycles after the one before, not %0d", index,
                         finishes[index] - finishes[index - 1], expected_interval));
          return;
        end
      end

      // mixed traffic for activity
      begin_case("mixed_traffic");
      core.random_left = 1200;
      wait_idle(40000);
      finish_run();
    endtask

    task random_run(int seed);
      case (seed)
        1: begin
          core.lsu.settings.latency_min = 1;
          core.lsu.settings.latency_max = 6;
          core.lsu.settings.credit_mode = CREDIT_AT_RETURN;
        end
        2: begin
          core.lsu.settings.latency_min = 1;
          core.lsu.settings.latency_max = 15;
          core.lsu.settings.credit_mode = CREDIT_DELAYED;
          core.lsu.settings.credit_delay_max = 8;
          core.lsu.settings.offer_percent = 60;
          core.stray_percent = 1;
          core.generator.mix.word_percent = 50;
          core.generator.mix.zero_percent = 10;
          core.generator.mix.gap_percent = 30;
        end
        default: begin
          core.lsu.settings.latency_min = 12;
          core.lsu.settings.latency_max = 20;
          core.lsu.settings.credit_mode = CREDIT_AT_REQUEST;
          core.generator.mix.burst_every = 25;
          core.generator.mix.burst_length = 7;
        end
      endcase
      start();
      load_random_registers();
      begin_case(seed == 3 ? "long_latency_loads" : "random_mix");
      core.random_left = 1200;
      wait_idle(60000);
      if (seed == 3 && core.table_full_edges == 0) begin
        fail("the outstanding-load table never filled");
        return;
      end
      finish_run();
    endtask

    task corners();
      logic [63:0] bank [32];
      logic [5:0] multiplies [5];
      logic [5:0] divides [4];
      logic [5:0] shifts [5];
      int amounts [8];
      int pairs [12][2];
      int value_registers [4];
      int dividends [8];
      mdu_corner_t negations[$];
      logic [63:0] a;
      logic [63:0] b;
      logic [31:0] imm;
      start();

      // operand bank
      bank = '{default: 64'd0};
      bank[1] = 64'h8000_0000_0000_0002;
      bank[2] = 64'hfedc_ba98_7654_3211;
      bank[3] = 64'd2;
      bank[4] = ALL_ONES;
      bank[5] = 64'h0000_0000_8000_0001;
      bank[6] = MOST_NEGATIVE;
      bank[7] = 64'd1;
      bank[8] = -64'd2;
      bank[9] = 64'd3;
      bank[10] = MOST_POSITIVE;
      amounts = '{0, 1, 2, 3, 4, 31, 32, 63};
      for (int index = 0; index < 8; index++) begin
        bank[11 + index] = 64'ha5a5_1234_0000_0000 | (64'(index) << 9) | 64'(amounts[index]);
      end
      bank[19] = 64'd7;
      bank[20] = -64'd7;
      bank[21] = 64'h1234_5678_ffff_fff9;
      bank[22] = 64'habcd_0000_0000_0002;
      bank[23] = 64'h0000_0001_8000_0000;
      bank[24] = 64'h0000_0000_ffff_ffff;
      load_registers(bank);

      // multiply signs
      begin_case("multiply_signs");
      multiplies = '{OP_MUL, OP_MULH, OP_MULHSU, OP_MULHU, OP_MUL};
      pairs = '{'{4, 7}, '{7, 4}, '{8, 9}, '{9, 8}, '{4, 4}, '{6, 4}, '{4, 6}, '{6, 6}, '{10, 10}, '{10, 6}, '{2, 1}, '{5, 8}};
      foreach (pairs[pair]) begin
        for (int index = 0; index < 5; index++) begin
          check_result(register_form(multiplies[index], index == 4, 5'd0, 5'(pairs[pair][0]), 5'(pairs[pair][1])),
                       next_result(), expected_mdu(multiplies[index], index == 4, bank[pairs[pair][0]],
                                                   bank[pairs[pair][1]]));
        end
      end
      begin_case("multiply_random_signs");
      for (int trial = 0; trial < 6; trial++) begin
        a = core.random.next();
        b = core.random.next();
        a[63] = trial[0];
        b[63] = trial[1];
        push(load_value(5'd25, a, 2));
        push(load_value(5'd26, b, 2));
        for (int index = 0; index < 5; index++) begin
          check_result(register_form(multiplies[index], index == 4, 5'd0, 5'd25, 5'd26), next_result(),
                       expected_mdu(multiplies[index], index == 4, a, b));
        end
      end

      // shift and rotate amounts
      begin_case("shift_amounts");
      shifts = '{OP_SLL, OP_SRL, OP_SRA, OP_ROL, OP_ROR};
      value_registers = '{1, 2, 3, 5};
      for (int word = 0; word < 2; word++) begin
        foreach (shifts[shift]) begin
          foreach (amounts[index]) begin
            imm = 32'h0000_0a40 | 32'(amounts[index]);
            foreach (value_registers[value]) begin
              check_result(immediate_form(shifts[shift], word[0], 5'd0, 5'(value_registers[value]), imm), next_result(),
                           expected_alu(shifts[shift], word[0], bank[value_registers[value]], word_result(imm)));
            end
            for (int value = 0; value < 2; value++) begin
              check_result(register_form(shifts[shift], word[0], 5'd0, 5'(value_registers[value]), 5'(11 + index)),
                           next_result(), expected_alu(shifts[shift], word[0], bank[value_registers[value]],
                                                       bank[11 + index]));
            end
          end
        end
      end

      // set-less-than limits
      begin_case("compare_corners");
      pairs = '{'{6, 10}, '{10, 6}, '{4, 0}, '{0, 4}, '{7, 7}, '{4, 7}, '{7, 4}, '{6, 0}, '{8, 4}, '{4, 8}, '{2, 1}, '{1, 2}};
      foreach (pairs[pair]) begin
        check_result(register_form(OP_SLT, 1'b0, 5'd0, 5'(pairs[pair][0]), 5'(pairs[pair][1])), next_result(),
                     expected_alu(OP_SLT, 1'b0, bank[pairs[pair][0]], bank[pairs[pair][1]]));
        check_result(register_form(OP_SLTU, 1'b0, 5'd0, 5'(pairs[pair][0]), 5'(pairs[pair][1])), next_result(),
                     expected_alu(OP_SLTU, 1'b0, bank[pairs[pair][0]], bank[pairs[pair][1]]));
      end
      value_registers = '{4, 6, 7, 10};
      foreach (value_registers[value]) begin
        foreach (shifts[index]) begin
          imm = index == 0 ? 32'hffff_ffff : index == 1 ? 32'd0 : index == 2 ? 32'h7fff_ffff : index == 3 ? 32'h8000_0000 :
                32'd1;
          check_result(immediate_form(OP_SLT, 1'b0, 5'd0, 5'(value_registers[value]), imm), next_result(),
                       expected_alu(OP_SLT, 1'b0, bank[value_registers[value]], word_result(imm)));
          check_result(immediate_form(OP_SLTU, 1'b0, 5'd0, 5'(value_registers[value]), imm), next_result(),
                       expected_alu(OP_SLTU, 1'b0, bank[value_registers[value]], word_result(imm)));
        end
      end

      // divide signs, by zero and overflow
      begin_case("divide_corners");
      divides = '{OP_DIV, OP_DIVU, OP_REM, OP_REMU};
      pairs = '{'{19, 3}, '{20, 3}, '{19, 8}, '{20, 8}, '{19, 0}, '{20, 0}, '{6, 4}, '{10, 6}, '{23, 24}, '{21, 22},
                '{24, 24}, '{0, 0}};
      foreach (pairs[pair]) begin
        for (int word = 0; word < 2; word++) begin
          if ((pair == 6 || pair == 7) && word == 1) begin
            continue;
          end
          if ((pair >= 8) && word == 0) begin
            continue;
          end
          foreach (divides[index]) begin
            check_result(register_form(divides[index], word[0], 5'd0, 5'(pairs[pair][0]), 5'(pairs[pair][1])),
                         next_result(), expected_mdu(divides[index], word[0], bank[pairs[pair][0]],
                                                     bank[pairs[pair][1]]));
          end
        end
      end
      wait_idle(60000);

      // every form by zero, also a W divisor with only its upper word set and a zero immediate
      begin_case("divide_by_zero");
      bank[11] = 64'h0000_0001_0000_0000;
      bank[12] = 64'hffff_ffff_8000_0000;
      bank[13] = 64'h0000_0000_8000_0000;
      bank[14] = 64'hffff_ffff_ffff_fffe;
      bank[15] = MOST_NEGATIVE + 64'd1;
      for (int index = 11; index < 16; index++) begin
        push(load_value(5'(index), bank[index], 2));
      end
      dividends = '{19, 20, 0, 6, 4, 10, 23, 12};
      foreach (dividends[dividend]) begin
        for (int word = 0; word < 2; word++) begin
          foreach (divides[index]) begin
            check_result(register_form(divides[index], word[0], 5'd0, 5'(dividends[dividend]), 5'd0), next_result(),
                         expected_mdu(divides[index], word[0], bank[dividends[dividend]], 64'd0));
            if (word == 1) begin
              check_result(register_form(divides[index], 1'b1, 5'd0, 5'(dividends[dividend]), 5'd11), next_result(),
                           expected_mdu(divides[index], 1'b1, bank[dividends[dividend]], bank[11]));
            end
          end
        end
      end
      for (int word = 0; word < 2; word++) begin
        foreach (divides[index]) begin
          check_result(immediate_form(divides[index], word[0], 5'd0, 5'd20, 32'd0), next_result(),
                       expected_mdu(divides[index], word[0], bank[20], 64'd0));
        end
      end

      wait_idle(60000);

      // most negative by -1, and its neighbours, in every form
      begin_case("divide_overflow");
      pairs = '{'{6, 4}, '{12, 4}, '{13, 4}, '{23, 24}, '{6, 7}, '{6, 14}, '{15, 4}, '{12, 14}, '{4, 4}, '{6, 6}, '{13, 24},
                '{12, 7}};
      foreach (pairs[pair]) begin
        for (int word = 0; word < 2; word++) begin
          foreach (divides[index]) begin
            check_result(register_form(divides[index], word[0], 5'd0, 5'(pairs[pair][0]), 5'(pairs[pair][1])),
                         next_result(), expected_mdu(divides[index], word[0], bank[pairs[pair][0]],
                                                     bank[pairs[pair][1]]));
          end
        end
      end
      for (int word = 0; word < 2; word++) begin
        foreach (divides[index]) begin
          check_result(immediate_form(divides[index], word[0], 5'd0, word == 0 ? 5'd6 : 5'd13, 32'hffff_ffff),
                       next_result(), expected_mdu(divides[index], word[0], bank[word == 0 ? 6 : 13], ALL_ONES));
        end
      end
      wait_idle(60000);

      // The last step's trial subtraction kills a carry that the bits below generate and propagate. In the
      // first pair every bit above bit 44 propagates, so a carry wrongly passed there sets the quotient
      // bit. In the second the low 33-bit half of the two-cycle step kills at bit 14 (bit 11 generates,
      // 12 and 13 propagate, 15 to 17 propagate) and the subtraction succeeds, so a carry wrongly passed
      // around bit 14 in the prefix tree shows in the remainder.
      begin_case("divide_killed_carry");
      for (int pair = 0; pair < 2; pair++) begin
        a = pair == 0 ? 64'h0000_0c00_0000_0000 : 64'h0000_0000_0008_0800;
        b = pair == 0 ? 64'h0000_1800_0000_0000 : 64'h0000_0000_0004_4000;
        push(load_value(5'd25, a, 2));
        push(load_value(5'd26, b, 2));
        foreach (divides[index]) begin
          check_result(register_form(divides[index], 1'b0, 5'd0, 5'd25, 5'd26), next_result(),
                       expected_mdu(divides[index], 1'b0, a, b));
          check_result(register_form(divides[index], 1'b1, 5'd0, 5'd25, 5'd26), next_result(),
                       expected_mdu(divides[index], 1'b1, a, b));
        end
      end
      wait_idle(60000);

      // results whose sign step meets zero low bits, against typed values and the model
      begin_case("negation_corners");
      // sign of a zero product
      negations.push_back('{OP_MULH, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MUL, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULH, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULH, 1'b0, 64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MUL, 1'b1, 64'hffff_ffff_ffff_0000, 64'h0000_0000_0001_0000, 64'h0000_0000_0000_0000});

      // product of -2^64
      negations.push_back('{OP_MULH, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0001_0000_0000, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MUL, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0001_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0001_0000_0000, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MULHU, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0001_0000_0000, 64'h0000_0000_ffff_ffff});
      negations.push_back('{OP_MULH, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0002, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MUL, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0002, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0002, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MULH, 1'b0, 64'hffff_ffff_0000_0000, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0001});

      // minus one
      negations.push_back('{OP_MUL, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MULH, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MULHSU, 1'b0, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MUL, 1'b1, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_ffff});
      negations.push_back('{OP_MUL, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_8000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_ffff});

      // zero magnitude
      negations.push_back('{OP_MULHSU, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'h0000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_MULHSU, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000});

      // quotient and remainder with zero low bits
      negations.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_0000_0000});
      negations.push_back('{OP_REM, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0000_0000_0001, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'hffff_ffff_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0001_0000_0000});
      negations.push_back('{OP_REM, 1'b0, 64'hffff_ffff_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_REM, 1'b0, 64'hffff_ffff_0000_0000, 64'h0000_0002_0000_0000, 64'hffff_ffff_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'h0000_0001_0000_0000, 64'hffff_ffff_ffff_ffff, 64'hffff_ffff_0000_0000});
      negations.push_back('{OP_REM, 1'b0, 64'hffff_fffe_0000_0000, 64'h0000_0003_0000_0000, 64'hffff_fffe_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'hffff_fffe_0000_0000, 64'h0000_0003_0000_0000, 64'h0000_0000_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0001, 64'h8000_0000_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0000_0000_0002, 64'hc000_0000_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_fffe, 64'h4000_0000_0000_0000});
      negations.push_back('{OP_DIV, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0001_0000_0000, 64'hffff_ffff_8000_0000});
      negations.push_back('{OP_REM, 1'b0, 64'h8000_0000_0000_0000, 64'h6000_0000_0000_0000, 64'he000_0000_0000_0000});
      negations.push_back('{OP_DIVU, 1'b0, 64'h8000_0000_0000_0000, 64'h0000_0001_0000_0000, 64'h0000_0000_8000_0000});
      negations.push_back('{OP_REMU, 1'b0, 64'h8000_0000_0000_0000, 64'h6000_0000_0000_0000, 64'h2000_0000_0000_0000});

      // word forms
      negations.push_back('{OP_DIV, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_8000_0000});
      negations.push_back('{OP_DIV, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_0000_0002, 64'hffff_ffff_c000_0000});
      negations.push_back('{OP_DIV, 1'b1, 64'h0000_0000_ffff_0000, 64'h0000_0000_0000_0001, 64'hffff_ffff_ffff_0000});
      negations.push_back('{OP_DIV, 1'b1, 64'h0000_0000_ffff_0000, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_0001_0000});
      negations.push_back('{OP_REM, 1'b1, 64'h0000_0000_ffff_0000, 64'h0000_0000_0002_0000, 64'hffff_ffff_ffff_0000});
      negations.push_back('{OP_REM, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_6000_0000, 64'hffff_ffff_e000_0000});
      negations.push_back('{OP_DIVU, 1'b1, 64'h0000_0000_8000_0000, 64'h0000_0000_0001_0000, 64'h0000_0000_0000_8000});
      negations.push_back('{OP_DIV, 1'b1, 64'h0000_0000_0001_0000, 64'h0000_0000_ffff_ffff, 64'hffff_ffff_ffff_0000});
      negations.push_back('{OP_REM, 1'b1, 64'h1234_5678_ffff_0000, 64'h0000_0000_0002_0000, 64'hffff_ffff_ffff_0000});
      foreach (negations[index]) begin
        if (negations[index].expected !== expected_mdu(negations[index].op, negations[index].word, negations[index].a,
                                                       negations[index].b) ||
            negations[index].expected !== mdu_result(negations[index].op, negations[index].word, negations[index].a,
                                                     negations[index].b)) begin
          fail($sformatf("corner %0d: typed result %h disagrees with the bench reference %h or the model %h", index,
                         negations[index].expected, expected_mdu(negations[index].op, negations[index].word,
                         negations[index].a, negations[index].b), mdu_result(negations[index].op, negations[index].word,
                         negations[index].a, negations[index].b)));
          return;
        end
        push(load_value(5'd25, negations[index].a, 2));
        push(load_value(5'd26, negations[index].b, 2));
        check_result(register_form(negations[index].op, negations[index].word, 5'd0, 5'd25, 5'd26), next_result(),
                     negations[index].expected);
      end
      wait_idle(60000);
      finish_run();
    endtask

    // iss_valid high in every cycle while multiply/divide results wait for the write port
    task sustained();
      operation_t entry;
      longint accepts[$];
      longint finishes[$];
      longint first_edge;
      longint expected;
      int passes;
      logic [5:0] forms [10];
      logic [4:0] destination;
      start();
      load_random_registers();
      passes = 64 / MUL_PASS_WIDTH;

      // the multiply's result is ready at edge 5 + passes; the additions accepted then and one edge later are
      // dispatched first, no addition is accepted at edge 7 + passes, and the pass takes that bubble at 8 + passes
      begin_case("additions_over_multiply");
      entry = register_form(OP_MUL, 1'b0, 5'd16, 5'd1, 5'd2);
      entry.mark = 3;
      push(entry);
      for (int index = 0; index < 24; index++) begin
        entry = register_form(OP_ADD, 1'b0, 5'(26 + index % 6), 5'(1 + index % 8), 5'(8 - index % 8));
        entry.mark = 4;
        push(entry);
      end
      wait_idle();
      first_edge = core.mark_accepts[3][0];
      accepts = core.mark_accepts[4];
      finishes = core.mark_completions[3];
      foreach (accepts[index]) begin
        expected = first_edge + 1 + index;
        if (expected >= first_edge + 7 + passes) begin
          expected++;
        end
        if (accepts[index] != expected) begin
          fail($sformatf("addition %0d accepted at edge %0d, not %0d, behind a multiply accepted at edge %0d", index,
                         accepts[index], expected, first_edge));
          return;
        end
      end
      if (finishes[0] - 1 != first_edge + 13 + passes) begin
        fail($sformatf("multiply accepted at edge %0d completed from edge %0d, not %0d", first_edge, finishes[0] - 1,
                       first_edge + 13 + passes));
        return;
      end

      // back-to-back multiply/divide operations of every form with independent additions between them
      begin_case("multiply_divide_patterns");
      forms = '{OP_MUL, OP_MULH, OP_MULHSU, OP_MULHU, OP_MUL, OP_DIV, OP_DIVU, OP_REM, OP_REMU, OP_MUL};
      destination = 5'd16;
      for (int index = 0; index < 60; index++) begin
        repeat (index % 3 == 0 ? 2 : 1) begin
          push(register_form(forms[index % 10], index % 7 == 3 && forms[index % 10] != OP_MULH &&
                             forms[index % 10] != OP_MULHSU && forms[index % 10] != OP_MULHU, destination,
                             5'(1 + index % 8), 5'(1 + (index + 3) % 8)));
          destination = destination == 5'd25 ? 5'd16 : destination + 5'd1;
        end
        repeat (index % 4) begin
          push(register_form(OP_XOR, 1'b0, 5'(26 + index % 6), 5'(1 + index % 8), 5'(8 - index % 8)));
        end
      end
      wait_idle(60000);

      // a load return behind back-to-back multiplies, at every phase of the stream
      begin_case("load_return_under_multiplies");
      owed_cases = 0;
      free_cases = 0;
      for (int latency = 8; latency < 8 + passes; latency++) begin
        clear_marks();
        entry = load_value(5'd12, 64'h0123_4567_89ab_cdef, latency);
        entry.mark = 5;
        push(entry);
        destination = 5'd16;
        for (int index = 0; index < 12; index++) begin
          entry = register_form(OP_MUL, 1'b0, destination, 5'(1 + index % 8), 5'(1 + (index + 5) % 8));
          entry.mark = 6;
          push(entry);
          destination = destination == 5'd25 ? 5'd16 : destination + 5'd1;
        end
        wait_idle();
        check_stream_return(12);
        if (core.failed) begin
          return;
        end
      end
      if (owed_cases == 0 || free_cases == 0) begin
        fail($sformatf("the return was owed in %0d phases and not owed in %0d, each needs one", owed_cases, free_cases));
        return;
      end

      // the return lost the bubble to a divide, and the multiply behind it is ready at the next slot
      begin_case("owed_return_before_next_result");
      clear_marks();
      entry = load_value(5'd12, 64'hfedc_ba98_7654_3210, 133);
      entry.mark = 5;
      push(entry);
      entry = register_form(OP_DIV, 1'b0, 5'd16, 5'd1, 5'd2);
      entry.mark = 7;
      push(entry);
      entry = register_form(OP_MUL, 1'b0, 5'd17, 5'd3, 5'd4);
      entry.mark = 6;
      push(entry);
      for (int index = 0; index < 30; index++) begin
        push(register_form(OP_ADD, 1'b0, 5'(26 + index % 6), 5'(1 + index % 8), 5'(8 - index % 8)));
      end
      wait_idle();
      check_divide_then_multiply();
      if (core.failed) begin
        return;
      end

      // one multiply under additions, the return accepted from one edge before its result to two after it
      begin_case("return_meets_result_under_additions");
      for (int offset = -1; offset <= 2; offset++) begin
        clear_marks();
        entry = load_value(5'd12, 64'h0f0f_0f0f_f0f0_f0f0, passes + offset);
        entry.mark = 5;
        push(entry);
        entry = register_form(OP_MUL, 1'b0, 5'd16, 5'd5, 5'd6);
        entry.mark = 6;
        push(entry);
        for (int index = 0; index < 20; index++) begin
          push(register_form(OP_ADD, 1'b0, 5'(26 + index % 6), 5'(1 + index % 8), 5'(8 - index % 8)));
        end
        wait_idle();
        check_return_meets_result(offset);
        if (core.failed) begin
          return;
        end
      end
      $display("- load return under back-to-back multiplies: owed in %0d phases, not owed in %0d, pass at most %0d edges after the return",
               owed_cases, free_cases, core.slots.longest_return_wait);

      // random operations without gaps, a third of them multiply/divide
      begin_case("random_without_gaps");
      core.lsu.settings.latency_min = 1;
      core.lsu.settings.latency_max = 8;
      core.generator.mix.alu = 50;
      core.generator.mix.load = 12;
      core.generator.mix.store = 8;
      core.generator.mix.multiply = 24;
      core.generator.mix.divide = 4;
      core.generator.mix.illegal = 2;
      core.generator.mix.gap_percent = 0;
      core.random_left = 1500;
      wait_idle(60000);
      finish_run();
    endtask

    task hazards();
      operation_t entry;
      int holds;
      int accepts;
      int waits;
      logic [4:0] previous;
      logic [5:0] illegal_codes [13];
      logic [5:0] wordless [10];
      start();
      load_random_registers();

      // held dependent chains
      begin_case("held_chains");
      holds = core.held_count;
      push(immediate_form(OP_SLL, 1'b0, 5'd5, 5'd1, 32'd3));
      push(register_form(OP_SRL, 1'b0, 5'd6, 5'd5, 5'd2));
      push(immediate_form(OP_SRA, 1'b0, 5'd7, 5'd6, 32'd5));
      push(register_form(OP_SLT, 1'b0, 5'd8, 5'd7, 5'd3));
      push(register_form(OP_SLTU, 1'b0, 5'd9, 5'd3, 5'd8));
      push(register_form(OP_ROL, 1'b0, 5'd10, 5'd9, 5'd4));
      push(immediate_form(OP_ROR, 1'b1, 5'd11, 5'd10, 32'd7));
      push(register_form(OP_SLL, 1'b1, 5'd12, 5'd11, 5'd4));
      push(immediate_form(OP_SRA, 1'b1, 5'd13, 5'd12, 32'd2));
      push(register_form(OP_ADD, 1'b0, 5'd14, 5'd13, 5'd1));
      push(register_form(OP_SLT, 1'b0, 5'd15, 5'd14, 5'd1));
      push(store_register(5'd15, 100));
      push(immediate_form(OP_SRL, 1'b0, 5'd16, 5'd2, 32'd1));
      push(operation(OP_LD, 1'b0, 1'b0, 5'd16, 5'd0, 5'd17, 32'd8));
      push(register_form(OP_SLTU, 1'b0, 5'd18, 5'd1, 5'd2));
      push(register_form(OP_MUL, 1'b0, 5'd19, 5'd18, 5'd3));
      push(register_form(OP_SLT, 1'b0, 5'd20, 5'd1, 5'd2));
      push(register_form(OP_SLT, 1'b0, 5'd21, 5'd3, 5'd4));
      push(register_form(OP_ADD, 1'b0, 5'd22, 5'd20, 5'd21));
      push(immediate_form(OP_SLL, 1'b0, 5'd0, 5'd1, 32'd2));
      push(register_form(OP_ADD, 1'b0, 5'd23, 5'd0, 5'd1));
      push(immediate_form(OP_SLL, 1'b0, 5'd24, 5'd1, 32'd1));
      push(operation(OP_ADD, 1'b0, 1'b1, 5'd2, 5'd24, 5'd25, 32'd9));
      previous = 5'd1;
      for (int index = 0; index < 8; index++) begin
        push(register_form(index % 2 == 0 ? OP_SLT : OP_SLTU, 1'b0, 5'(26 + index % 2), previous, 5'(3 + index)));
        previous = 5'(26 + index % 2);
      end
      wait_idle();
      if (core.held_count - holds < 9) begin
        fail($sformatf("only %0d operations were held behind a shift or set-less-than", core.held_count - holds));
        return;
      end
      store_out();

      // bypass distances 1 to 4
      begin_case("bypass_distances");
      for (int producer = 0; producer < 4; producer++) begin
        for (int distance = 1; distance <= 4; distance++) begin
          for (int position = 0; position < 2; position++) begin
            push(register_form(producer == 0 ? OP_ADD : producer == 1 ? OP_XOR : producer == 2 ? OP_SLL : OP_SLTU,
                               1'b0, 5'd5, 5'd1, 5'd2));
            for (int filler = 1; filler < distance; filler++) begin
              push(register_form(OP_ADD, 1'b0, 5'(20 + filler), 5'd3, 5'd4));
            end
            push(position == 0 ? register_form(OP_SUB, 1'b0, 5'd6, 5'd5, 5'd7) :
                                 register_form(OP_SUB, 1'b0, 5'd6, 5'd7, 5'd5));
            push(store_register(5'd6, 200));
          end
          entry = register_form(OP_OR, 1'b0, 5'd8, 5'd5, 5'd6);
          entry.gap = distance - 1;
          push(register_form(OP_AND, 1'b0, 5'd5, 5'd2, 5'd3));
          push(entry);
          push(store_register(5'd8, 201));
        end
      end
      wait_idle();

      // reader at the wake-up edge
      begin_case("wake_edge_reader");
      accepts = core.wake_edge_accepts;
      for (int delay = 0; delay < 3; delay++) begin
        for (int latency = 2; latency < 5; latency++) begin
          push(load_value(5'd9, core.random.next(), latency));
          entry = register_form(OP_XOR, 1'b0, 5'd10, 5'd9, 5'd1);
          entry.breach = 1'b1;
          entry.after_return = delay;
          push(entry);
          wait_idle();
          push(immediate_form(OP_ADD, 1'b0, 5'd10, 5'd1, 32'd5));
          wait_idle();
        end
      end
      if (core.wake_edge_accepts == accepts) begin
        fail("no operation was accepted at the wake-up edge of its operand");
        return;
      end

      // write-backs meeting a stream
      begin_case("write_back_meets_stream");
      push(load_value(5'd11, core.random.next(), 3));
      push(load_value(5'd12, core.random.next(), 7));
      push(register_form(OP_MUL, 1'b0, 5'd13, 5'd1, 5'd2));
      push(load_value(5'd14, core.random.next(), 12));
      push(register_form(OP_DIV, 1'b0, 5'd15, 5'd1, 5'd3));
      for (int index = 0; index < 60; index++) begin
        push(register_form(index % 3 == 0 ? OP_ADD : index % 3 == 1 ? OP_XOR : OP_SUB, 1'b0,
                           index % 2 == 0 ? 5'd16 : 5'd17, index == 0 ? 5'd1 : index % 2 == 0 ? 5'd17 : 5'd16, 5'd4));
      end
      wait_idle();

      // load and multiply waiting together
      begin_case("load_and_multiply_waiting");
      for (int latency = 1; latency <= 10; latency++) begin
        push(register_form(OP_MUL, 1'b0, 5'd18, 5'd1, 5'd2));
        push(load_value(5'd19, core.random.next(), latency));
        for (int index = 0; index < 12; index++) begin
          push(register_form(OP_ADD, 1'b0, 5'(20 + index % 4), 5'd3, 5'd4));
        end
      end
      wait_idle();
      store_out();

      // pending-register breaches
      begin_case("pending_breach");
      push(load_value(5'd20, core.random.next(), 20));
      entry = register_form(OP_ADD, 1'b0, 5'd21, 5'd20, 5'd1);
      entry.breach = 1'b1;
      entry.expect_status = int'(ST_INTERFACE);
      push(entry);
      entry = register_form(OP_ADD, 1'b0, 5'd20, 5'd1, 5'd2);
      entry.breach = 1'b1;
      entry.expect_status = int'(ST_INTERFACE);
      push(entry);
      entry = store_register(5'd20, 300);
      entry.breach = 1'b1;
      entry.expect_status = int'(ST_INTERFACE);
      push(entry);
      push(register_form(OP_MUL, 1'b0, 5'd22, 5'd1, 5'd2));
      entry = register_form(OP_XOR, 1'b0, 5'd23, 5'd1, 5'd22);
      entry.breach = 1'b1;
      entry.expect_status = int'(ST_INTERFACE);
      push(entry);
      push(load_value(5'd24, core.random.next(), 20));
      entry = operation(6'h0d, 1'b0, 1'b0, 5'd24, 5'd24, 5'd24, 32'd0);
      entry.breach = 1'b1;
      entry.expect_status = int'(ST_ILLEGAL);
      push(entry);
      wait_idle();
      push(immediate_form(OP_ADD, 1'b0, 5'd20, 5'd1, 32'd11));
      push(immediate_form(OP_ADD, 1'b0, 5'd21, 5'd2, 32'd12));
      push(immediate_form(OP_ADD, 1'b0, 5'd23, 5'd3, 32'd13));

      // illegal operations have no effect
      begin_case("illegal_operations");
      illegal_codes = '{6'h0c, 6'h0e, 6'h0f, 6'h17, 6'h1c, 6'h1d, 6'h1e, 6'h1f, 6'h28, 6'h2f, 6'h30, 6'h38, 6'h3f};
      wordless = '{OP_SLT, OP_SLTU, OP_XOR, OP_OR, OP_AND, OP_LD, OP_SD, OP_MULH, OP_MULHSU, OP_MULHU};
      foreach (illegal_codes[index]) begin
        entry = operation(illegal_codes[index], index[0], index[1], 5'd1, 5'd2, 5'd25, 32'h0000_0040);
        entry.expect_status = int'(ST_ILLEGAL);
        push(entry);
      end
      foreach (wordless[index]) begin
        entry = operation(wordless[index], 1'b1, 1'b0, 5'd1, 5'd2, 5'd25, 32'h0000_0040);
        entry.expect_status = int'(ST_ILLEGAL);
        push(entry);
      end
      wait_idle();

      // stray return and extra credit
      begin_case("stray_return_and_credits");
      core.offer_stray(core.random.next());
      wait_idle();
      core.lsu.extra_credit(core.cycle);
      wait_idle();
      core.lsu.settings.credit_mode = CREDIT_DELAYED;
      core.lsu.settings.credit_delay_max = 12;
      for (int index = 0; index < 8; index++) begin
        push(store_register(5'(1 + index), 400 + index));
      end
      wait_idle();

      // pulses with four credits held are lost, so the fifth store waits for a returned credit
      begin_case("credit_saturation");
      waits = core.waited_count;
      for (int index = 0; index < 3; index++) begin
        core.lsu.extra_credit(core.cycle);
      end
      wait_idle();
      core.lsu.settings.credit_mode = CREDIT_LATE;
      core.lsu.settings.credit_delay_max = 30;
      for (int index = 0; index < 6; index++) begin
        push(store_register(5'(1 + index), 500 + index));
      end
      wait_idle();
      if (core.waited_count == waits) begin
        fail("no store waited for a credit after the extra pulses");
        return;
      end
      core.lsu.settings.credit_mode = CREDIT_AT_REQUEST;
      finish_run();
    endtask
  endclass

endpackage
