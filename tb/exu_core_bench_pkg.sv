`timescale 1ns/1ps

package exu_core_bench_pkg;

  import exu_pkg::*;
  import exu_model_pkg::*;
  import exu_bench_pkg::*;
  import exu_bench_stimulus_pkg::*;
  import exu_core_base_pkg::*;

  // neighbour checks on clk
  class core_bench extends core_state;

    function new(exu_model model, longint seed);
      super.new(model, seed);
    endfunction

    function void clock_edge(core_sample_t now);
      sample = now;
      if (failed) begin
        return;
      end
      cycle++;
      model.set_edge(cycle);

      // core reset
      if (sample.rst_n !== 1'b1) begin
        if (cycle > 2) begin
          check_reset_outputs();
        end
        if (!in_reset) begin
          reset_state();
          busy_change_time = $realtime;
        end
        in_reset = 1'b1;
        init_edges = 0;
        issue_ready_seen = 1'b0;
        return_ready_seen = 1'b0;
        drive_idle();
        return;
      end
      if (in_reset) begin
        busy_change_time = $realtime;
      end
      in_reset = 1'b0;
      init_edges++;
      check_initialization();

      if (sample.scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %02h", sample.scan_out));
      end
      if (alarm_unsure == 0 && sample.ring_rst_n === 1'b1 && cycle >= alarm_quiet_edge && sample.err_alarm !== model.alarm()) begin
        fail($sformatf("err_alarm is %b, the model has %b", sample.err_alarm, model.alarm()));
      end
      if (hold_edge == cycle && sample.iss_ready === 1'b1) begin
        fail("iss_ready is high in the cycle after a held acceptance");
      end

      // a wake-up counts before an acceptance
      if (sample.iss_wake_valid === 1'b1) begin
        take_wake(sample.iss_wake_rd);
      end
      if (sample.cmt_valid === 1'b1) begin
        take_completion(sample.cmt_tag, sample.cmt_status);
      end
      if (sample.lsu_req_valid === 1'b1) begin
        take_request();
      end
      if (sample.lsu_rsp_valid === 1'b1 && sample.lsu_rsp_ready === 1'b1) begin
        take_return(sample.lsu_rsp_tag, sample.lsu_rsp_data);
      end
      track_memory();
      if (sample.lsu_req_credit === 1'b1 && credits < 4) begin
        credits++;
      end
      if (sample.iss_valid === 1'b1 && sample.iss_ready === 1'b1) begin
        take_acceptance();
      end
      check_deadlines();
      if (failed) begin
        return;
      end

      drive_issue();
      drive_lsu();
    endfunction

    function void check_reset_outputs();
      if (sample.iss_ready !== 1'b0 || sample.iss_wake_valid !== 1'b0 || sample.lsu_req_valid !== 1'b0 ||
          sample.lsu_rsp_ready !== 1'b0 || sample.cmt_valid !== 1'b0) begin
        fail($sformatf("transfer output high while rst_n is low: ready %b wake %b request %b return ready %b commit %b",
                       sample.iss_ready, sample.iss_wake_valid, sample.lsu_req_valid, sample.lsu_rsp_ready, sample.cmt_valid));
      end
    endfunction

    // 31 initialization writes after the internal reset ends at the second edge
    function void check_initialization();
      if (!issue_ready_seen) begin
        if (sample.iss_ready === 1'b1) begin
          if (init_edges <= 33) begin
            fail($sformatf("iss_ready high %0d edges after rst_n rose, during initialization", init_edges));
          end
          issue_ready_seen = 1'b1;
          ready_after = init_edges;
          busy_change_time = $realtime;
        end else if (init_edges > 40) begin
          fail("iss_ready still low 40 edges after rst_n rose");
        end
      end
      if (!return_ready_seen) begin
        if (sample.lsu_rsp_ready === 1'b1) begin
          if (init_edges <= 33) begin
            fail($sformatf("lsu_rsp_ready high %0d edges after rst_n rose, during initialization", init_edges));
          end
          return_ready_seen = 1'b1;
        end else if (init_edges > 40) begin
          fail("lsu_rsp_ready still low 40 edges after rst_n rose");
        end
      end
    endfunction

    // multiply/divide results go before load returns
    function void take_wake(logic [4:0] rd);
      flight chosen;
      flight oldest_result;
      flight matching_result;
      flight returned_load;
      chosen = null;
      oldest_result = null;
      matching_result = null;
      returned_load = null;
      foreach (active[index]) begin
        if (active[index].kind == KIND_MDU && !active[index].woken) begin
          if (oldest_result == null) begin
            oldest_result = active[index];
          end
          if (matching_result == null && active[index].entry.rd == rd) begin
            matching_result = active[index];
          end
        end
        if (active[index].kind == KIND_LOAD && active[index].returned && !active[index].woken &&
            active[index].entry.rd == rd) begin
          if (returned_load == null || active[index].return_order < returned_load.return_order) begin
            returned_load = active[index];
          end
        end
      end
      if (oldest_result != null && oldest_result.entry.rd == rd) begin
        chosen = oldest_result;
      end else if (returned_load != null) begin
        chosen = returned_load;
      end else begin
        chosen = matching_result;
      end
      if (chosen == null) begin
        fail($sformatf("iss_wake_valid for x%0d with no load return or multiply/divide result waiting", rd));
        return;
      end

      chosen.woken = 1'b1;
      wakes++;
      chosen.complete_edge = cycle + 5;
      if (chosen.kind == KIND_LOAD) begin
        table_used--;
      end
      model.wake(rd);
      wake_edge[rd] = cycle;
      if (rd != 5'd0 && writer_dispatch[rd] < cycle - 1) begin
        writer_dispatch[rd] = cycle - 1;
      end
    endfunction

    function void take_completion(logic [5:0] tag, logic [2:0] status);
      flight entry;
      logic [2:0] expected;
      entry = by_tag[tag];
      if (entry == null) begin
        fail($sformatf("completion of tag %0d, which has no operation outstanding", tag));
        return;
      end
      if (entry.complete_edge < 0) begin
        fail($sformatf("completion of tag %0d (%s) before its write-back pass", tag, describe(entry.entry)));
        return;
      end
      if (entry.complete_edge != cycle) begin
        fail($sformatf("completion of tag %0d (%s) accepted at %0d%s, expected at edge %0d", tag,
                       describe(entry.entry), entry.accept_edge, text_if(entry.held, " and held"), entry.complete_edge));
        return;
      end
      if (!model.expected_status(tag, expected)) begin
        fail($sformatf("the model has no completable operation with tag %0d", tag));
        return;
      end
      if (status !== expected) begin
        fail($sformatf("tag %0d (%s) completed with %s, the model expects %s", tag, describe(entry.entry),
                       status_name(status), status_name(expected)));
        return;
      end
      if (entry.entry.expect_status >= 0 && status != 3'(entry.entry.expect_status)) begin
        fail($sformatf("tag %0d (%s) completed with %s, the case expects %s", tag, describe(entry.entry),
                       status_name(status), status_name(3'(entry.entry.expect_status))));
        return;
      end
      model.commit(tag, status);
      by_tag[tag] = null;
      foreach (active[index]) begin
        if (active[index] == entry) begin
          active.delete(index);
          break;
        end
      end
      if (entry.entry.mark > 0 && entry.entry.mark < 8) begin
        mark_completions[entry.entry.mark].push_back(cycle);
      end
      completions++;
    endfunction

    function void take_request();
      lsu_request_t expected;
      flight entry;
      logic [63:0] data;
      if (memory_sent.size() == 0) begin
        fail($sformatf("lsu_req_valid for tag %0d with no load or store dispatched", sample.lsu_req_tag));
        return;
      end
      entry = memory_sent.pop_front();
      if (entry.request_edge != cycle || sample.lsu_req_tag !== entry.tag) begin
        fail($sformatf("request for tag %0d at edge %0d, expected tag %0d (%s) at edge %0d", sample.lsu_req_tag, cycle,
                       entry.tag, describe(entry.entry), entry.request_edge));
        return;
      end
      if (!model.next_request(expected)) begin
        fail("the model has no request");
        return;
      end
      if (sample.lsu_req_store !== expected.store || sample.lsu_req_size !== expected.size ||
          sample.lsu_req_unsigned !== expected.unsigned_load || sample.lsu_req_tag !== expected.tag) begin
        fail($sformatf("request tag %0d store %b size %0d unsigned %b, the model expects tag %0d store %b size %0d unsigned %b",
                       sample.lsu_req_tag, sample.lsu_req_store, sample.lsu_req_size, sample.lsu_req_unsigned, expected.tag,
                       expected.store, expected.size, expected.unsigned_load));
        return;
      end
      if (entry.known_address && (sample.lsu_req_addr !== expected.addr || sample.lsu_req_addr_res !== expected.addr_res)) begin
        fail($sformatf("request tag %0d address %h residue %0d, the model expects %h residue %0d", entry.tag,
                       sample.lsu_req_addr, sample.lsu_req_addr_res, expected.addr, expected.addr_res));
        return;
      end
      if ((entry.known_data || !expected.store) &&
          (sample.lsu_req_data !== expected.data || sample.lsu_req_data_res !== expected.data_res)) begin
        fail($sformatf("request tag %0d (%s) data %h residue %0d, the model expects %h residue %0d", entry.tag,
                       describe(entry.entry), sample.lsu_req_data, sample.lsu_req_data_res, expected.data, expected.data_res));
        return;
      end
      if (entry.entry.expect_data_valid && sample.lsu_req_data !== entry.entry.expect_data) begin
        fail($sformatf("store of x%0d gives %h, the case expects %h", entry.entry.rs2, sample.lsu_req_data,
                       entry.entry.expect_data));
        return;
      end
      entry.requested = 1'b1;
      requests++;
      data = entry.entry.load_data_valid ? entry.entry.load_data : extend_load(entry.entry.op, random.next());
      lsu.request(cycle, entry.kind == KIND_STORE, entry.tag, data, entry.entry.latency);
    endfunction

    function void take_return(logic [5:0] tag, logic [63:0] data);
      flight entry;
      lsu.accepted();
      returns++;
      model.load_return(tag, data);
      if (reserved[tag]) begin
        reserved[tag] = 1'b0;
        return;
      end
      entry = by_tag[tag];
      if (entry == null || entry.kind != KIND_LOAD || !entry.requested || entry.returned) begin
        fail($sformatf("bench offered a return for tag %0d with no load waiting for it", tag));
        return;
      end
      entry.returned = 1'b1;
      last_return_edge = cycle;
      entry.return_order = return_count;
      return_count++;
    endfunction

    // memory dispatch needs a credit, a load also a table entry
    function void track_memory();
      flight entry;
      if (table_used >= 4) begin
        table_full_edges++;
      end
      if (memory_waiting.size() == 0) begin
        return;
      end
      entry = memory_waiting[0];
      if (cycle < entry.dispatch_edge || credits == 0 || (entry.kind == KIND_LOAD && table_used >= 4)) begin
        return;
      end
      if (cycle > entry.dispatch_edge) begin
        waited_count++;
      end
      entry.dispatch_edge = cycle;
      entry.request_edge = cycle + 4;
      credits--;
      if (entry.kind == KIND_LOAD) begin
        table_used++;
      end else begin
        entry.complete_edge = cycle + 6;
      end
      void'(memory_waiting.pop_front());
      memory_sent.push_back(entry);
    endfunction

    function void take_acceptance();
      flight entry;
      bit stored_a;
      bit stored_b;
      bit reads_b;
      if (!offering) begin
        fail("bench fault: acceptance with nothing offered");
        return;
      end
      if (memory_waiting.size() > 0) begin
        fail($sformatf("operation accepted while tag %0d still waits for a credit or table entry",
                       memory_waiting[0].tag));
        return;
      end
      entry = new();
      entry.entry = offer;
      entry.kind = kind_of(offer.op, offer.word);
      entry.tag = offer_tag;
      entry.accept_edge = cycle;
      entry.request_edge = -1;
      entry.complete_edge = -1;
      entry.return_order = -1;
      reads_b = reads_second(offer.op, offer.word, offer.use_imm);

      // dependent-operation hold
      entry.held = 1'b0;
      if (previous != null && previous.kind == KIND_ALU && second_stage_result(previous.entry.op, previous.entry.word) &&
          previous.entry.rd != 5'd0 && previous.dispatch_edge == cycle) begin
        if ((reads_first(offer.op, offer.word) && offer.rs1 == previous.entry.rd) ||
            (reads_b && offer.rs2 == previous.entry.rd)) begin
          entry.held = 1'b1;
          hold_edge = cycle + 1;
          held_count++;
        end
      end
      entry.dispatch_edge = cycle + 1 + longint'(entry.held);

      if (!offer.breach && touches_pending(offer)) begin
        fail($sformatf("bench fault: %s offered against the pending-register rule", describe(offer)));
        return;
      end
      entry.known_address = offer.rs1 == 5'd0 || (model.reg_known(int'(offer.rs1)) && !result_outstanding(offer.rs1));
      entry.known_data = offer.rs2 == 5'd0 || (model.reg_known(int'(offer.rs2)) && !result_outstanding(offer.rs2));
      if ((offer.rs1 != 5'd0 && wake_edge[offer.rs1] == cycle) || (reads_b && offer.rs2 != 5'd0 && wake_edge[offer.rs2] == cycle)) begin
        wake_edge_accepts++;
      end
      stored_a = stored_copy(offer.rs1, entry.dispatch_edge);
      stored_b = stored_copy(offer.rs2, entry.dispatch_edge);
      model.accept(offer.op, offer.word, offer.use_imm, offer.rs1, offer.rs2, offer.rd, offer.imm, offer_tag, stored_a,
                   stored_b);

      if (entry.kind == KIND_ALU && offer.rd != 5'd0 && writer_dispatch[offer.rd] < entry.dispatch_edge) begin
        writer_dispatch[offer.rd] = entry.dispatch_edge;
      end
      case (entry.kind)
        KIND_ALU, KIND_ILLEGAL: entry.complete_edge = entry.dispatch_edge + 6;
        KIND_LOAD, KIND_STORE: memory_waiting.push_back(entry);
        default: ;
      endcase
      by_tag[offer_tag] = entry;
      active.push_back(entry);
      previous = entry;
      offering = 1'b0;
      accepted_count++;
      if (offer.mark > 0 && offer.mark < 8) begin
        mark_accepts[offer.mark].push_back(cycle);
      end
    endfunction

    function void check_deadlines();
      foreach (active[index]) begin
        if (active[index].complete_edge >= 0 && active[index].complete_edge < cycle) begin
          fail($sformatf("no completion for tag %0d (%s) at edge %0d", active[index].tag, describe(active[index].entry),
                         active[index].complete_edge));
          return;
        end
        if (active[index].request_edge >= 0 && !active[index].requested && active[index].request_edge < cycle) begin
          fail($sformatf("no request for tag %0d (%s) at edge %0d", active[index].tag, describe(active[index].entry),
                         active[index].request_edge));
          return;
        end
      end
    endfunction
  endclass

endpackage
