`timescale 1ns/1ps

package exu_ring_master_pkg;

  import exu_model_pkg::*;
  import exu_bench_pkg::*;
  import exu_core_bench_pkg::*;

  typedef struct {
    logic [3:0] node;
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    bit expect_drop;
    int send_after;
  } ring_access_t;

  typedef struct {
    logic [47:0] frame;
    bit passes;
  } foreign_frame_t;

  typedef struct {
    logic [47:0] frame;
    longint due;
    bit own_access;
  } passing_frame_t;

  // ring master
  class ring_master;
    exu_model model;
    ring_sample_t sample;
    core_bench core;
    logic [3:0] node;
    realtime margin;

    longint cycle;
    bit in_reset;
    int since_release;

    ring_access_t queue[$];
    foreign_frame_t foreign[$];
    passing_frame_t passing[$];
    bit busy;
    bit own;
    ring_access_t current;
    longint sent_edge;
    longint last_sent_edge;
    realtime sent_time;
    bit busy_at_send;

    logic [1:0] last_result;
    logic [31:0] last_data;
    int responses;
    int dropped;
    int uncertain_count;

    logic drive_valid;
    logic [47:0] drive_frame;

    function new(exu_model model, core_bench core, logic [3:0] node, realtime clock_period);
      this.model = model;
      sample = '0;
      this.core = core;
      this.node = node;
      margin = 4 * clock_period;
      cycle = 0;
      in_reset = 1'b0;
      since_release = 0;
      responses = 0;
      dropped = 0;
      uncertain_count = 0;
      last_result = 2'd0;
      last_data = 32'd0;
      busy = 1'b0;
      own = 1'b0;
      reset_state();
    endfunction

    function void reset_state();
      queue.delete();
      foreign.delete();
      passing.delete();
      if (busy && own && current.write) begin
        core.alarm_unsure--;
      end
      busy = 1'b0;
      own = 1'b0;
      drive_valid = 1'b0;
      drive_frame = 48'd0;
    endfunction

    function bit idle();
      return !busy && queue.size() == 0 && foreign.size() == 0 && passing.size() == 0;
    endfunction

    function void request(logic write, logic [7:0] address, logic [31:0] data);
      ring_access_t entry;
      entry.node = node;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      entry.expect_drop = 1'b0;
      entry.send_after = 3;
      queue.push_back(entry);
    endfunction

    // request for an absent node
    function void request_absent(logic [3:0] absent_node, logic write, logic [7:0] address, logic [31:0] data);
      ring_access_t entry;
      entry.node = absent_node;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      entry.expect_drop = 1'b0;
      entry.send_after = 3;
      queue.push_back(entry);
    endfunction

    // request the node drops
    function void request_dropped(logic write, logic [7:0] address, logic [31:0] data, int send_after);
      ring_access_t entry;
      entry.node = node;
      entry.write = write;
      entry.address = address;
      entry.data = data;
      entry.expect_drop = 1'b1;
      entry.send_after = send_after;
      queue.push_back(entry);
    endfunction

    function void send_foreign(logic [47:0] frame, bit passes);
      foreign_frame_t entry;
      entry.frame = frame;
      entry.passes = passes;
      foreign.push_back(entry);
    endfunction

    function void clock_edge(ring_sample_t now);
      sample = now;
      if (core.failed) begin
        return;
      end
      cycle++;

      // ring reset
      if (sample.ring_rst_n !== 1'b1) begin
        if (cycle > 2 && sample.ring_out_valid !== 1'b0) begin
          core.fail("ring_out_valid high while ring_rst_n is low");
          return;
        end
        if (!in_reset) begin
          reset_state();
          model.ring_reset();
        end
        in_reset = 1'b1;
        since_release = 0;
        drive_valid = 1'b0;
        return;
      end
      if (in_reset) begin
        core.alarm_quiet_edge = core.cycle + 4;
      end
      in_reset = 1'b0;
      since_release++;

      take_output();
      if (core.failed) begin
        return;
      end
      check_timeouts();
      send();
    endfunction

    function void take_output();
      if (passing.size() > 0 && passing[0].due == cycle) begin
        if (sample.ring_out_valid !== 1'b1 || sample.ring_out_frame !== passing[0].frame) begin
          core.fail($sformatf("frame %h did not pass through the node one cycle later (out %b %h)", passing[0].frame,
                              sample.ring_out_valid, sample.ring_out_frame));
          return;
        end
        if (passing[0].own_access) begin
          busy = 1'b0;
          responses++;
        end
        void'(passing.pop_front());
        return;
      end
      if (sample.ring_out_valid === 1'b1) begin
        take_response(sample.ring_out_frame);
      end
    endfunction

    function void take_response(logic [47:0] frame);
      logic [1:0] result;
      logic [31:0] data;
      logic [47:0] expected;
      bit state;
      bit certain;
      if (!busy || !own) begin
        core.fail($sformatf("unexpected ring frame %h", frame));
        return;
      end
      if (current.expect_drop) begin
        core.fail($sformatf("response %h to a request that the node should have dropped", frame));
        return;
      end

      // the core state is known only when it held still over the access
      certain = core.busy_change_time < sent_time - margin && !core.core_initializing() && core.core_busy() == busy_at_send;
      state = certain ? core.core_busy() : frame[41:40] == RESULT_IN_RESET;
      if (!certain) begin
        uncertain_count++;
      end
      model.ring_access(current.write, current.address, current.data, state, result, data);
      expected = ring_frame(node, 1'b1, current.write, result, current.address, data);
      if (frame !== expected) begin
        core.fail($sformatf("ring response %h to %s of %02h, expected %h", frame, text_if(current.write, "write", "read"),
                            current.address, expected));
        return;
      end
      last_result = frame[41:40];
      last_data = frame[31:0];
      responses++;
      busy = 1'b0;
      own = 1'b0;
      if (current.write) begin
        core.alarm_unsure--;
      end
    endfunction

    function void check_timeouts();
      if (passing.size() > 0 && passing[0].due < cycle) begin
        core.fail($sformatf("frame %h lost in the node", passing[0].frame));
        return;
      end
      if (busy && own && current.expect_drop && cycle - sent_edge > 40) begin
        busy = 1'b0;
        own = 1'b0;
        dropped++;
        if (current.write) begin
          core.alarm_unsure--;
        end
        return;
      end
      if (busy && own && cycle - last_sent_edge > 80) begin
        core.fail($sformatf("no response to the %s of %02h", text_if(current.write, "write", "read"), current.address));
      end
    endfunction

    function void send();
      passing_frame_t pass;
      drive_valid = 1'b0;
      drive_frame = {node + 4'd1, 1'b0, 1'b0, 2'd0, 8'(cycle), 32'(cycle * 7)};

      // next access
      if (!busy && queue.size() > 0 && since_release >= queue[0].send_after) begin
        current = queue.pop_front();
        drive_valid = 1'b1;
        drive_frame = ring_frame(current.node, 1'b0, current.write, 2'd0, current.address,
                                 current.write ? current.data : 32'd0);
        busy = 1'b1;
        own = current.node == node;
        sent_edge = cycle;
        last_sent_edge = cycle;
        sent_time = $realtime;
        busy_at_send = core.core_busy();
        if (own && current.write) begin
          core.alarm_unsure++;
        end
        if (!own) begin
          pass.frame = drive_frame;
          pass.due = cycle + 2;
          pass.own_access = 1'b1;
          passing.push_back(pass);
        end
        return;
      end

      // traffic of other nodes
      if (foreign.size() > 0 && since_release >= 3) begin
        drive_valid = 1'b1;
        drive_frame = foreign[0].frame;
        last_sent_edge = cycle;
        if (foreign[0].passes) begin
          pass.frame = drive_frame;
          pass.due = cycle + 2;
          pass.own_access = 1'b0;
          passing.push_back(pass);
        end
        void'(foreign.pop_front());
      end
    endfunction
  endclass

endpackage
