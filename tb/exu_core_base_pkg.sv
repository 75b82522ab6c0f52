`timescale 1ns/1ps

package exu_core_base_pkg;

  import exu_pkg::*;
  import exu_model_pkg::*;
  import exu_bench_pkg::*;
  import exu_bench_stimulus_pkg::*;

  // accepted operation, edges counted at sampling
  class flight;
    operation_t entry;
    kind_t kind;
    logic [5:0] tag;
    longint accept_edge;
    longint dispatch_edge;
    longint request_edge;
    longint complete_edge;
    longint return_edge;
    longint wake_sample;
    flight previous_result;
    longint idle_pass_edge;
    bit dispatch_known;
    bit held;
    bit requested;
    bit returned;
    bit woken;
    bit known_address;
    bit known_data;
    int return_order;
  endclass

  typedef struct packed {
    logic iss_valid;
    logic [5:0] iss_op;
    logic iss_word;
    logic iss_use_imm;
    logic [4:0] iss_rs1;
    logic [4:0] iss_rs2;
    logic [4:0] iss_rd;
    logic [31:0] iss_imm;
    logic [5:0] iss_tag;
    logic lsu_req_credit;
    logic lsu_rsp_valid;
    logic [5:0] lsu_rsp_tag;
    logic [63:0] lsu_rsp_data;
  } core_drive_t;

  // neighbour state and drives
  class core_state;
    exu_model model;
    exu_slot_model slots;
    bit slots_started;
    core_sample_t sample;
    core_sample_t middle;
    core_sample_t early;
    random_source random;
    lsu_neighbour lsu;
    random_program generator;
    core_drive_t drive;

    bit failed;
    string case_name;
    longint cycle;
    bit in_reset;
    int init_edges;
    bit issue_ready_seen;
    bit return_ready_seen;
    int ready_after;
    realtime busy_change_time;

    // issue block
    operation_t planned[$];
    int random_left;
    bit offering;
    operation_t offer;
    logic [5:0] offer_tag;
    bit reserved[64];
    int stray_percent;

    // operations in flight
    flight by_tag[64];
    flight active[$];
    flight memory_waiting[$];
    flight memory_sent[$];
    flight previous;
    int credits;
    int table_used;
    longint writer_dispatch[32];
    longint wake_edge[32];
    int return_count;
    longint last_return_edge;
    longint hold_edge;
    flight last_result;
    longint stray_edges[$];
    longint unexplained_lows[$];

    // request fields after the first request since reset
    bit request_seen;
    request_fields_t held_request;

    // error output
    int alarm_unsure;
    longint alarm_quiet_edge;

    // figures
    longint mark_accepts[8][$];
    longint mark_completions[8][$];
    longint mark_passes[8][$];
    longint mark_returns[8][$];
    int completions;
    int accepted_count;
    int held_count;
    int waited_count;
    int table_full_edges;
    int requests;
    int wakes;
    int returns;
    int wake_edge_accepts;
    int result_accepted;
    int result_completed;
    int result_discarded;
    int longest_result_wait;
    int bubbles;
    int idle_passes;

    function new(exu_model model, longint seed);
      this.model = model;
      slots = new();
      sample = '0;
      middle = '0;
      random = new(seed);
      lsu = new(random);
      generator = new(random);
      failed = 1'b0;
      case_name = "start";
      cycle = 0;
      in_reset = 1'b0;
      init_edges = 0;
      issue_ready_seen = 1'b0;
      return_ready_seen = 1'b0;
      ready_after = 0;
      busy_change_time = 0;
      alarm_unsure = 0;
      alarm_quiet_edge = 0;
      stray_percent = 0;
      completions = 0;
      accepted_count = 0;
      held_count = 0;
      waited_count = 0;
      table_full_edges = 0;
      requests = 0;
      wakes = 0;
      returns = 0;
      wake_edge_accepts = 0;
      result_accepted = 0;
      result_completed = 0;
      result_discarded = 0;
      longest_result_wait = 0;
      bubbles = 0;
      idle_passes = 0;
      early = '0;
      drive = '0;
      reset_state();
    endfunction

    function string summary();
      string counts;
      counts = $sformatf("%0d accepted, %0d held, %0d waited, %0d completed, %0d requests, %0d returns, %0d wake-ups",
                         accepted_count, held_count, waited_count, completions, requests, returns, wakes);
      counts = $sformatf("%s, %0d multiply/divide accepted, %0d completed, %0d discarded by reset, %0d passes timed from an idle unit, longest wait for a write-back %0d cycles",
                         counts, result_accepted, result_completed, result_discarded, idle_passes, longest_result_wait);
      counts = $sformatf("%s, %0d write-back bubbles, %0d accepted at the wake-up edge of an operand, %0d cycles with a full load table, iss_ready %0d edges after rst_n rose",
                         counts, bubbles, wake_edge_accepts, table_full_edges, ready_after);
      return $sformatf("%s, %0d multiply/divide passes later than the edge after their result, the longest %0d edges after it, %0d in the slot of a multiply/divide operation, load passes at most %0d edges after the return",
                       counts, slots.passes_delayed, slots.longest_result_wait, slots.joined_passes, slots.longest_return_wait);
    endfunction

    function void fail(string reason);
      if (!failed) begin
        $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", case_name, reason, cycle, $realtime);
        failed = 1'b1;
        $finish;
      end
    endfunction

    // neighbours reset with the slice
    function void reset_state();
      model.core_reset();
      slots.reset();
      slots_started = 1'b0;
      foreach (active[index]) begin
        if (active[index].kind == KIND_MDU) begin
          result_discarded++;
        end
      end
      foreach (by_tag[index]) begin
        by_tag[index] = null;
      end
      active.delete();
      memory_waiting.delete();
      memory_sent.delete();
      previous = null;
      credits = 4;
      table_used = 0;
      foreach (writer_dispatch[index]) begin
        writer_dispatch[index] = -16;
        wake_edge[index] = -16;
      end
      return_count = 0;
      last_return_edge = -16;
      hold_edge = -1;
      last_result = null;
      stray_edges.delete();
      unexplained_lows.delete();
      request_seen = 1'b0;
      planned.delete();
      random_left = 0;
      offering = 1'b0;
      reserved = '{default: 1'b0};
      lsu.reset();
    endfunction

    function bit core_busy();
      return in_reset || !issue_ready_seen;
    endfunction

    function bit core_initializing();
      return !in_reset && !issue_ready_seen;
    endfunction

    function bit idle();
      return planned.size() == 0 && random_left == 0 && !offering && active.size() == 0 && lsu.idle();
    endfunction

    function void push(operation_t entry);
      planned.push_back(entry);
    endfunction

    // result not yet woken
    function bit result_outstanding(logic [4:0] number);
      foreach (active[index]) begin
        if ((active[index].kind == KIND_LOAD || active[index].kind == KIND_MDU) && !active[index].woken &&
            active[index].entry.rd == number) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit touches_pending(operation_t entry);
      if (reads_first(entry.op, entry.word) && entry.rs1 != 5'd0 && result_outstanding(entry.rs1)) begin
        return 1'b1;
      end
      if (reads_second(entry.op, entry.word, entry.use_imm) && entry.rs2 != 5'd0 && result_outstanding(entry.rs2)) begin
        return 1'b1;
      end
      return writes_destination(entry.op, entry.word, entry.rd) && result_outstanding(entry.rd);
    endfunction

    function void busy_map(output bit busy[32]);
      for (int index = 0; index < 32; index++) begin
        busy[index] = result_outstanding(5'(index));
      end
    endfunction

    // readers one or two edges behind are bypassed
    function bit stored_copy(logic [4:0] number, longint reader_dispatch);
      longint distance;
      if (number == 5'd0) begin
        return 1'b1;
      end
      distance = reader_dispatch - writer_dispatch[number];
      return !(distance == 1 || distance == 2);
    endfunction

    function int free_tag();
      int start;
      int tag;
      start = random.below(64);
      for (int step = 0; step < 64; step++) begin
        tag = (start + step) % 64;
        if (by_tag[tag] == null && !reserved[tag]) begin
          return tag;
        end
      end
      return -1;
    endfunction

    // every load returned
    function bit returns_done();
      foreach (active[index]) begin
        if (active[index].kind == KIND_LOAD && !active[index].returned) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void drive_issue();
      bit busy[32];
      int tag;
      if (!offering) begin
        if (planned.size() == 0 && random_left > 0) begin
          busy_map(busy);
          planned.push_back(generator.next(busy));
          random_left--;
        end
        if (planned.size() > 0) begin
          tag = free_tag();
          if (planned[0].gap > 0) begin
            planned[0].gap = planned[0].gap - 1;
          end else if ((planned[0].breach || !touches_pending(planned[0])) &&
                       (planned[0].after_return < 0 || (returns_done() && cycle - last_return_edge >= planned[0].after_return)) &&
                       tag >= 0) begin
            offer = planned.pop_front();
            offer_tag = 6'(tag);
            offering = 1'b1;
          end
        end
      end

      // fields change while iss_valid is low
      drive.iss_valid = offering;
      if (offering) begin
        drive.iss_op = offer.op;
        drive.iss_word = offer.word;
        drive.iss_use_imm = offer.use_imm;
        drive.iss_rs1 = offer.rs1;
        drive.iss_rs2 = offer.rs2;
        drive.iss_rd = offer.rd;
        drive.iss_imm = offer.imm;
        drive.iss_tag = offer_tag;
      end else begin
        drive.iss_op = 6'(random.next());
        drive.iss_word = random.next()[0];
        drive.iss_use_imm = random.next()[0];
        drive.iss_rs1 = 5'(random.next());
        drive.iss_rs2 = 5'(random.next());
        drive.iss_rd = 5'(random.next());
        drive.iss_imm = random.next()[31:0];
        drive.iss_tag = 6'(random.next());
      end
    endfunction

    // stray return with a reserved tag
    function void offer_stray(logic [63:0] data);
      int tag;
      tag = free_tag();
      if (tag < 0 || lsu.stray_waiting()) begin
        return;
      end
      reserved[tag] = 1'b1;
      lsu.stray(6'(tag), data, cycle);
    endfunction

    function void drive_lsu();
      logic credit;
      logic valid;
      logic [5:0] tag;
      logic [63:0] data;
      if (stray_percent > 0 && random.chance(stray_percent)) begin
        offer_stray(random.next());
      end
      lsu.drive(cycle, credit, valid, tag, data);
      drive.lsu_req_credit = credit;
      drive.lsu_rsp_valid = valid;
      drive.lsu_rsp_tag = tag;
      drive.lsu_rsp_data = data;
    endfunction

    function void drive_idle();
      drive = '0;
      drive.iss_op = 6'(random.next());
      drive.iss_imm = random.next()[31:0];
      drive.lsu_rsp_data = random.next();
    endfunction
  endclass

endpackage
