`timescale 1ns/1ps

package exu_bench_stimulus_pkg;

  import exu_pkg::*;
  import exu_bench_pkg::*;

  typedef struct {
    logic [5:0] tag;
    logic [63:0] data;
    longint due;
    bit stray;
  } load_return_t;

  // load-store unit
  class lsu_neighbour;
    random_source random;
    lsu_config_t settings;
    load_return_t returns[$];
    longint credit_due[$];
    bit offering;
    load_return_t offer;

    function new(random_source random);
      this.random = random;
      settings.latency_min = 1;
      settings.latency_max = 6;
      settings.credit_mode = CREDIT_AT_REQUEST;
      settings.credit_delay_max = 4;
      settings.offer_percent = 100;
      settings.stray_percent = 0;
      reset();
    endfunction

    // reset with the core domain
    function void reset();
      returns.delete();
      credit_due.delete();
      offering = 1'b0;
    endfunction

    function void request(longint cycle, bit store, logic [5:0] tag, logic [63:0] data, int latency);
      load_return_t entry;
      int delay;
      delay = latency >= 0 ? latency : random.span(settings.latency_min, settings.latency_max);
      if (!store) begin
        entry.tag = tag;
        entry.data = data;
        entry.due = cycle + longint'(delay);
        entry.stray = 1'b0;
        returns.push_back(entry);
      end

      // credit timing
      case (settings.credit_mode)
        CREDIT_AT_REQUEST: credit_due.push_back(cycle);
        CREDIT_AT_RETURN: credit_due.push_back(cycle + longint'(store ? random.span(0, 3) : delay));
        CREDIT_LATE: credit_due.push_back(cycle + longint'(settings.credit_delay_max));
        default: credit_due.push_back(cycle + longint'(random.span(0, settings.credit_delay_max)));
      endcase
    endfunction

    // return matching no load
    function void stray(logic [5:0] tag, logic [63:0] data, longint cycle);
      load_return_t entry;
      entry.tag = tag;
      entry.data = data;
      entry.due = cycle;
      entry.stray = 1'b1;
      returns.push_back(entry);
    endfunction

    // extra credit pulse
    function void extra_credit(longint cycle);
      credit_due.push_back(cycle);
    endfunction

    function void accepted();
      offering = 1'b0;
    endfunction

    function bit idle();
      return returns.size() == 0 && credit_due.size() == 0 && !offering;
    endfunction

    function bit stray_waiting();
      foreach (returns[index]) begin
        if (returns[index].stray) begin
          return 1'b1;
        end
      end
      return offering && offer.stray;
    endfunction

    function void drive(longint cycle, output logic credit, output logic valid, output logic [5:0] tag,
                        output logic [63:0] data);
      int due[$];

      // one credit pulse per cycle
      credit = 1'b0;
      foreach (credit_due[index]) begin
        if (!credit && credit_due[index] <= cycle) begin
          credit = 1'b1;
          credit_due.delete(index);
          break;
        end
      end

      // any due return, out of order
      if (!offering && random.chance(settings.offer_percent)) begin
        foreach (returns[index]) begin
          if (returns[index].due <= cycle) begin
            due.push_back(index);
          end
        end
        if (due.size() > 0) begin
          offer = returns[due[random.below(due.size())]];
          foreach (returns[index]) begin
            if (returns[index].tag == offer.tag && returns[index].due == offer.due) begin
              returns.delete(index);
              break;
            end
          end
          offering = 1'b1;
        end
      end

      valid = offering;
      if (offering) begin
        tag = offer.tag;
        data = offer.data;
      end else begin
        tag = 6'(random.next());
        data = random.next();
      end
    endfunction
  endclass

  // random operations
  class random_program;
    random_source random;
    mix_config_t mix;
    logic [4:0] last_rd;
    int burst_left;
    int since_burst;
    bit burst_member[32];

    function new(random_source random);
      this.random = random;
      mix.alu = 55;
      mix.load = 14;
      mix.store = 10;
      mix.multiply = 8;
      mix.divide = 2;
      mix.illegal = 2;
      mix.chain_percent = 40;
      mix.immediate_percent = 30;
      mix.word_percent = 30;
      mix.zero_percent = 5;
      mix.gap_percent = 15;
      mix.gap_max = 3;
      mix.burst_every = 0;
      mix.burst_length = 0;
      last_rd = 5'd1;
      burst_left = 0;
      since_burst = 0;
      burst_member = '{default: 1'b0};
    endfunction

    // busy[0] stands for an outstanding load or multiply/divide result to x0
    function logic [4:0] source(bit busy[32]);
      logic [4:0] candidate;
      if (random.chance(mix.zero_percent)) begin
        return 5'd0;
      end
      if (last_rd != 5'd0 && !busy[last_rd] && !burst_member[last_rd] && random.chance(mix.chain_percent)) begin
        return last_rd;
      end
      repeat (16) begin
        candidate = 5'(random.span(1, 31));
        if (!busy[candidate] && !burst_member[candidate]) begin
          return candidate;
        end
      end
      return 5'd0;
    endfunction

    function logic [4:0] destination(bit busy[32], bit allow_zero);
      logic [4:0] candidate;
      if (allow_zero && random.chance(mix.zero_percent)) begin
        return 5'd0;
      end
      repeat (16) begin
        candidate = 5'(random.span(1, 31));
        if (!busy[candidate] && !burst_member[candidate]) begin
          return candidate;
        end
      end
      for (int index = 1; index < 32; index++) begin
        if (!busy[index] && !burst_member[index]) begin
          return 5'(index);
        end
      end
      return 5'd0;
    endfunction

    function logic [31:0] immediate();
      case (random.below(4))
        0: return 32'(random.span(0, 70));
        1: return 32'(-random.span(1, 70));
        default: return random.next()[31:0];
      endcase
    endfunction

    function operation_t alu_operation(bit busy[32]);
      logic [5:0] codes [12];
      operation_t entry;
      logic [5:0] op;
      logic word;
      codes = '{OP_ADD, OP_SUB, OP_SLL, OP_SLT, OP_SLTU, OP_XOR, OP_SRL, OP_SRA, OP_OR, OP_AND, OP_ROL, OP_ROR};
      op = codes[random.below(12)];
      word = defined_operation(op, 1'b1) && random.chance(mix.word_percent);
      entry = operation(op, word, random.chance(mix.immediate_percent), source(busy), source(busy), 5'd0, immediate());
      entry.rd = destination(busy, 1'b1);
      return entry;
    endfunction

    function operation_t memory_operation(bit busy[32], bit store);
      logic [5:0] loads [7];
      operation_t entry;
      loads = '{OP_LB, OP_LH, OP_LW, OP_LD, OP_LBU, OP_LHU, OP_LWU};
      if (store) begin
        entry = operation(6'h18 + 6'(random.below(4)), 1'b0, random.chance(50), source(busy), source(busy), 5'd0,
                          immediate());
        entry.rd = 5'(random.below(32));
        return entry;
      end
      entry = operation(loads[random.below(7)], 1'b0, random.chance(50), source(busy), 5'(random.below(32)), 5'd0,
                        immediate());
      entry.rd = destination(busy, !busy[0]);
      return entry;
    endfunction

    function operation_t multiply_divide_operation(bit busy[32], bit divide);
      operation_t entry;
      logic [5:0] op;
      logic word;
      if (divide) begin
        op = 6'h24 + 6'(random.below(4));
        word = random.chance(mix.word_percent);
      end else begin
        op = 6'h20 + 6'(random.below(4));
        word = op == OP_MUL && random.chance(mix.word_percent);
      end
      entry = operation(op, word, random.chance(mix.immediate_percent / 3), source(busy), source(busy), 5'd0,
                        immediate());
      entry.rd = destination(busy, !busy[0]);
      return entry;
    endfunction

    function operation_t illegal_operation();
      logic [5:0] codes [10];
      operation_t entry;
      codes = '{6'h0c, 6'h0f, 6'h17, 6'h1c, 6'h1f, 6'h28, 6'h2f, 6'h30, 6'h3f, 6'h03};
      entry = operation(codes[random.below(10)], 1'b0, random.chance(50), 5'(random.below(32)),
                        5'(random.below(32)), 5'(random.below(32)), random.next()[31:0]);
      if (entry.op == 6'h03) begin
        entry.word = 1'b1;
      end
      entry.expect_status = int'(ST_ILLEGAL);
      return entry;
    endfunction

    function operation_t next(bit busy[32]);
      operation_t entry;
      int pick;

      // bursts of independent loads
      if (mix.burst_every > 0) begin
        since_burst++;
        if (burst_left == 0 && since_burst >= mix.burst_every) begin
          burst_left = mix.burst_length;
          since_burst = 0;
          burst_member = '{default: 1'b0};
        end
      end
      if (burst_left > 0) begin
        entry = operation(OP_LD, 1'b0, 1'b0, source(busy), 5'd0, destination(busy, 1'b0), immediate());
        burst_member[entry.rd] = 1'b1;
        burst_left--;
        if (burst_left == 0) begin
          burst_member = '{default: 1'b0};
        end
        return entry;
      end

      pick = random.below(mix.alu + mix.load + mix.store + mix.multiply + mix.divide + mix.illegal);
      if (pick < mix.alu) begin
        entry = alu_operation(busy);
      end else if (pick < mix.alu + mix.load) begin
        entry = memory_operation(busy, 1'b0);
      end else if (pick < mix.alu + mix.load + mix.store) begin
        entry = memory_operation(busy, 1'b1);
      end else if (pick < mix.alu + mix.load + mix.store + mix.multiply) begin
        entry = multiply_divide_operation(busy, 1'b0);
      end else if (pick < mix.alu + mix.load + mix.store + mix.multiply + mix.divide) begin
        entry = multiply_divide_operation(busy, 1'b1);
      end else begin
        entry = illegal_operation();
      end

      if (random.chance(mix.gap_percent)) begin
        entry.gap = random.span(1, mix.gap_max);
      end
      if (writes_destination(entry.op, entry.word, entry.rd)) begin
        last_rd = entry.rd;
      end
      return entry;
    endfunction
  endclass

endpackage
