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
        request_seen = 1'b0;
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

      if (alarm_unsure == 0 && sample.ring_rst_n === 1'b1 && cycle >= alarm_quiet_edge && sample.err_alarm !== model.alarm()) begin
        fail($sformatf("err_alarm is %b, the model has %b", sample.err_alarm, model.alarm()));
      end
      if (hold_edge == cycle && sample.iss_ready === 1'b1) begin
        fail("iss_ready is high in the cycle after a held acceptance");
      end
      check_steady_outputs();
      check_request_hold();
      check_slots();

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
      check_write_back_slot();
      check_return_register();
      if (sample.lsu_rsp_valid === 1'b1 && sample.lsu_rsp_ready === 1'b1) begin
        take_return(sample.lsu_rsp_tag, sample.lsu_rsp_data);
      end
      track_memory();
      if (sample.lsu_req_credit === 1'b1 && credits < 4) begin
        credits++;
      end
      step_slots();
      check_ready_cause();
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

    // iss_ready and the write-back passes against the model's slot timing, from the first cycle of iss_ready
    function void check_slots();
      if (!issue_ready_seen || failed) begin
        return;
      end
      slots_started = 1'b1;
      if (sample.iss_ready !== slots.ready) begin
        fail($sformatf("iss_ready is %b from edge %0d, the model expects %b", sample.iss_ready, cycle - 1, slots.ready));
        return;
      end
      if (sample.iss_wake_valid !== slots.wake_valid || (slots.wake_valid && sample.iss_wake_rd !== slots.wake_rd)) begin
        fail($sformatf("write-back pass %b for x%0d at edge %0d, the model expects %s", sample.iss_wake_valid, sample.iss_wake_rd,
                       cycle - 1, slots.wake_valid ? $sformatf("the pass of tag %0d for x%0d%s", slots.wake_tag, slots.wake_rd,
                       slots.wake_mdu ? $sformatf(", its result ready from edge %0d", slots.wake_ready_edge) : "") : "none"));
      end
    endfunction

    function void step_slots();
      if (!slots_started || failed) begin
        return;
      end
      slots.step(cycle, sample.iss_valid === 1'b1 && sample.iss_ready === 1'b1, drive.iss_op, drive.iss_word, drive.iss_use_imm,
                 drive.iss_rs1, drive.iss_rs2, drive.iss_rd, drive.iss_tag, sample.lsu_req_credit === 1'b1,
                 sample.lsu_rsp_valid === 1'b1 && sample.lsu_rsp_ready === 1'b1, sample.lsu_rsp_tag);
    endfunction

    function void check_reset_outputs();
      if (sample.iss_ready !== 1'b0 || sample.iss_wake_valid !== 1'b0 || sample.lsu_req_valid !== 1'b0 ||
          sample.lsu_rsp_ready !== 1'b0 || sample.cmt_valid !== 1'b0) begin
        fail($sformatf("transfer output high while rst_n is low: ready %b wake %b request %b return ready %b commit %b",
                       sample.iss_ready, sample.iss_wake_valid, sample.lsu_req_valid, sample.lsu_rsp_ready, sample.cmt_valid));
      end
    endfunction

    // the internal reset ends at the second edge after rst_n rises, x1 to x31 are written at edges 3 to 33, and both
    // readies are loaded at edge 33, so the neighbours first see them high at edge 34
    function void check_initialization();
      if (!issue_ready_seen) begin
        if (sample.iss_ready === 1'b1) begin
          if (init_edges != 34) begin
            fail($sformatf("iss_ready rose %0d edges after rst_n rose, not 34", init_edges));
          end
          issue_ready_seen = 1'b1;
          ready_after = init_edges;
          busy_change_time = $realtime;
        end else if (init_edges >= 34) begin
          fail($sformatf("iss_ready still low %0d edges after rst_n rose", init_edges));
        end
      end
      if (!return_ready_seen) begin
        if (sample.lsu_rsp_ready === 1'b1) begin
          if (init_edges != 34) begin
            fail($sformatf("lsu_rsp_ready rose %0d edges after rst_n rose, not 34", init_edges));
          end
          return_ready_seen = 1'b1;
        end else if (init_edges >= 34) begin
          fail($sformatf("lsu_rsp_ready still low %0d edges after rst_n rose", init_edges));
        end
      end
    endfunction

    // registered outputs change only at the clock edge
    function void check_steady_outputs();
      core_outputs_t after_edge;
      core_outputs_t before_edge;
      if (early.rst_n !== 1'b1 || cycle < 3) begin
        return;
      end
      after_edge = core_outputs(early);
      before_edge = core_outputs(sample);
      if (changed_outputs(after_edge, before_edge) != "") begin
        fail($sformatf("outputs changed within the cycle after the inputs changed:%s", changed_outputs(after_edge, before_edge)));
      end
    endfunction

    function string changed_outputs(core_outputs_t first, core_outputs_t second);
      string names;
      names = "";
      if (first.iss_ready !== second.iss_ready) begin
        names = {names, $sformatf(" iss_ready %b to %b", first.iss_ready, second.iss_ready)};
      end
      if (first.iss_wake_valid !== second.iss_wake_valid || first.iss_wake_rd !== second.iss_wake_rd) begin
        names = {names, $sformatf(" iss_wake %b x%0d to %b x%0d", first.iss_wake_valid, first.iss_wake_rd, second.iss_wake_valid,
                                  second.iss_wake_rd)};
      end
      if (first.lsu_req_valid !== second.lsu_req_valid) begin
        names = {names, $sformatf(" lsu_req_valid %b to %b", first.lsu_req_valid, second.lsu_req_valid)};
      end
      if (first.request !== second.request) begin
        names = {names, $sformatf(" request fields %s to %s", describe_request(first.request), describe_request(second.request))};
      end
      if (first.lsu_rsp_ready !== second.lsu_rsp_ready) begin
        names = {names, $sformatf(" lsu_rsp_ready %b to %b", first.lsu_rsp_ready, second.lsu_rsp_ready)};
      end
      if (first.cmt_valid !== second.cmt_valid || first.cmt_tag !== second.cmt_tag || first.cmt_status !== second.cmt_status) begin
        names = {names, $sformatf(" commit %b tag %0d status %0d to %b tag %0d status %0d", first.cmt_valid, first.cmt_tag,
                                  first.cmt_status, second.cmt_valid, second.cmt_tag, second.cmt_status)};
      end
      if (first.err_alarm !== second.err_alarm) begin
        names = {names, $sformatf(" err_alarm %b to %b", first.err_alarm, second.err_alarm)};
      end
      // chain 7 runs on ring_clk, so its output moves within a clk cycle
      if (first.scan_out[6:0] !== second.scan_out[6:0]) begin
        names = {names, $sformatf(" scan_out %h to %h", first.scan_out, second.scan_out)};
      end
      return names;
    endfunction

    // request fields hold the last request's values, and are undefined before the first request after a reset
    function void check_request_hold();
      request_fields_t now;
      now = request_fields(sample);
      if (sample.lsu_req_valid === 1'b1) begin
        held_request = now;
        request_seen = 1'b1;
        return;
      end
      if (request_seen && now !== held_request) begin
        fail($sformatf("request fields changed while lsu_req_valid is low: %s, the last request had %s", describe_request(now),
                       describe_request(held_request)));
      end
    endfunction

    function flight waiting_return();
      foreach (active[index]) begin
        if (active[index].kind == KIND_LOAD && active[index].returned && !active[index].woken) begin
          return active[index];
        end
      end
      return null;
    endfunction

    // lsu_rsp_ready is low exactly while the return register is full, and a discarded return may hold it for two cycles
    function void check_return_register();
      flight held_return;
      held_return = waiting_return();
      if (held_return != null) begin
        if (sample.lsu_rsp_ready === 1'b1) begin
          fail($sformatf("lsu_rsp_ready high while the return of tag %0d, accepted at edge %0d, waits for its write-back pass",
                         held_return.tag, held_return.return_edge));
        end
        return;
      end
      if (return_ready_seen && sample.lsu_rsp_ready !== 1'b1 &&
          (stray_edges.size() == 0 || stray_edges[stray_edges.size() - 1] < cycle - 2)) begin
        fail("lsu_rsp_ready low with the return register empty");
      end
    endfunction

    // a waiting load return takes the first edge with a free dispatch slot and no multiply/divide result ahead of it
    function void check_write_back_slot();
      flight held_return;
      longint slot_edge;
      held_return = waiting_return();
      slot_edge = cycle - 1;
      if (held_return == null) begin
        return;
      end
      if (held_return.return_edge >= slot_edge) begin
        return;
      end
      foreach (active[index]) begin
        if (active[index].dispatch_known && active[index].dispatch_edge == slot_edge) begin
          return;
        end
        if (active[index].kind == KIND_MDU && active[index].accept_edge < slot_edge &&
            (!active[index].woken || active[index].wake_sample > slot_edge)) begin
          return;
        end
      end
      fail($sformatf("the return of tag %0d, accepted at edge %0d, was not dispatched at edge %0d, where the dispatch slot was free",
                     held_return.tag, held_return.return_edge, slot_edge));
    endfunction

    // latest edge at which a multiply/divide operation leaves the operation register, at once with the unit empty,
    // else one edge after the write-back pass of the operation before it
    function longint result_dispatch_bound(flight entry);
      longint bound;
      bound = entry.accept_edge + 1 + longint'(entry.held);
      if (entry.previous_result != null) begin
        if (!entry.previous_result.woken) begin
          return cycle + 1;
        end
        if (entry.previous_result.wake_sample + 1 > bound) begin
          bound = entry.previous_result.wake_sample + 1;
        end
      end
      return bound;
    endfunction

    // iss_ready is low only for a hold, an operation waiting in the register, or a bubble before a write-back pass
    function void check_ready_cause();
      longint low_edge;
      bit matched;
      if (!issue_ready_seen) begin
        return;
      end

      // a write-back pass or a discarded return takes one earlier bubble
      if (sample.iss_wake_valid === 1'b1) begin
        foreach (unexplained_lows[index]) begin
          if (unexplained_lows[index] >= cycle - 3) begin
            unexplained_lows.delete(index);
            bubbles++;
            break;
          end
        end
      end
      while (unexplained_lows.size() > 0 && unexplained_lows[0] < cycle - 2) begin
        low_edge = unexplained_lows.pop_front();
        matched = 1'b0;
        foreach (stray_edges[index]) begin
          if (low_edge > stray_edges[index] && low_edge <= stray_edges[index] + 3) begin
            stray_edges.delete(index);
            matched = 1'b1;
            break;
          end
        end
        if (!matched) begin
          fail($sformatf("iss_ready low at edge %0d with no hold, no operation waiting in the register and no write-back pass after it",
                         low_edge));
          return;
        end
      end
      while (stray_edges.size() > 0 && stray_edges[0] < cycle - 8) begin
        void'(stray_edges.pop_front());
      end

      if (sample.iss_ready !== 1'b0 || hold_edge == cycle) begin
        return;
      end
      foreach (active[index]) begin
        if (active[index].accept_edge >= cycle) begin
          continue;
        end
        if (active[index].dispatch_known && active[index].dispatch_edge > cycle) begin
          return;
        end

        // a load or store may be seen waiting up to the edge of its dispatch
        if ((active[index].kind == KIND_LOAD || active[index].kind == KIND_STORE) &&
            (!active[index].dispatch_known || active[index].dispatch_edge == cycle)) begin
          return;
        end
        if (active[index].kind == KIND_MDU && !active[index].woken && result_dispatch_bound(active[index]) > cycle) begin
          return;
        end
      end
      unexplained_lows.push_back(cycle);
    endfunction

    // a multiply/divide result shares the slot of a multiply/divide operation, so only other operations take its slot
    // (an owed load return leaves the register within two edges, long before a result from an idle unit)
    function bit slot_free(longint slot_edge);
      foreach (active[index]) begin
        if (active[index].kind != KIND_MDU && active[index].dispatch_known && active[index].dispatch_edge == slot_edge) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void final_check();
      if (active.size() > 0) begin
        fail($sformatf("%0d operations never completed, the first tag %0d (%s) accepted at edge %0d", active.size(),
                       active[0].tag, describe(active[0].entry), active[0].accept_edge));
        return;
      end
      if (result_accepted != result_completed + result_discarded) begin
        fail($sformatf("%0d multiply/divide operations accepted, %0d completed and %0d discarded by a core reset",
                       result_accepted, result_completed, result_discarded));
      end
    endfunction

    // a wake-up names its result or return by register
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
      chosen.wake_sample = cycle;
      if (chosen.kind == KIND_MDU && chosen.idle_pass_edge >= 0) begin
        if (cycle - 1 < chosen.idle_pass_edge) begin
          fail($sformatf("write-back pass of tag %0d (%s), accepted at edge %0d with the unit idle, started at edge %0d, not %0d",
                         chosen.tag, describe(chosen.entry), chosen.accept_edge, cycle - 1, chosen.idle_pass_edge));
          return;
        end
        if (cycle - 1 == chosen.idle_pass_edge) begin
          idle_passes++;
        end
      end
      if (chosen.kind == KIND_MDU) begin
        if (cycle - result_reference(chosen) > longest_result_wait) begin
          longest_result_wait = int'(cycle - result_reference(chosen));
        end
        chosen.previous_result = null;
      end
      wakes++;
      chosen.complete_edge = cycle + 5;
      if (chosen.entry.mark > 0 && chosen.entry.mark < 8) begin
        mark_passes[chosen.entry.mark].push_back(cycle - 1);
      end
      if (chosen.kind == KIND_LOAD) begin
        table_used--;
      end
      model.wake(rd);
      wake_edge[rd] = cycle;
      if (rd != 5'd0 && writer_dispatch[rd] < cycle - 1) begin
        writer_dispatch[rd] = cycle - 1;
      end
    endfunction

    // edge from which the unit is free for a multiply/divide operation
    function longint result_reference(flight entry);
      if (entry.previous_result != null && entry.previous_result.wake_sample > entry.accept_edge) begin
        return entry.previous_result.wake_sample;
      end
      return entry.accept_edge;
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
      if (entry.kind == KIND_MDU) begin
        result_completed++;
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
      if (entry.entry.expect_residue >= 0 && sample.lsu_req_data_res !== 4'(entry.entry.expect_residue)) begin
        fail($sformatf("store of x%0d sends residue %0d, the case expects %0d", entry.entry.rs2, sample.lsu_req_data_res,
                       entry.entry.expect_residue));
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
        stray_edges.push_back(cycle);
        return;
      end
      entry = by_tag[tag];
      if (entry == null || entry.kind != KIND_LOAD || !entry.requested || entry.returned) begin
        fail($sformatf("bench offered a return for tag %0d with no load waiting for it", tag));
        return;
      end
      entry.returned = 1'b1;
      entry.return_edge = cycle;
      if (entry.entry.mark > 0 && entry.entry.mark < 8) begin
        mark_returns[entry.entry.mark].push_back(cycle);
      end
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
      entry.dispatch_known = 1'b1;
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
      entry.return_edge = -1;
      entry.wake_sample = -1;
      entry.return_order = -1;
      entry.previous_result = null;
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
      entry.dispatch_known = entry.kind == KIND_ALU || entry.kind == KIND_ILLEGAL;
      case (entry.kind)
        KIND_ALU, KIND_ILLEGAL: entry.complete_edge = entry.dispatch_edge + 6;
        KIND_LOAD, KIND_STORE: memory_waiting.push_back(entry);
        default: begin
          entry.previous_result = last_result;
          entry.idle_pass_edge = -1;
          if (!entry.held && (last_result == null || (last_result.woken && last_result.wake_sample <= cycle))) begin
            entry.idle_pass_edge = cycle + (offer.op[2] ? 137 : 6 + 64 / MUL_PASS_WIDTH);
          end
          last_result = entry;
          result_accepted++;
        end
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
      flight entry;
      foreach (active[index]) begin
        entry = active[index];
        if (entry.kind == KIND_MDU && !entry.woken && entry.idle_pass_edge == cycle - 1 && slot_free(cycle - 1)) begin
          fail($sformatf("no write-back pass at edge %0d for tag %0d (%s), accepted at edge %0d with the unit idle, with the slot free",
                         cycle - 1, entry.tag, describe(entry.entry), entry.accept_edge));
          return;
        end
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
