`timescale 1ns/1ps

package exu_run_pkg;

  import exu_pkg::*;
  import exu_model_pkg::*;
  import exu_bench_pkg::*;
  import exu_core_bench_pkg::*;
  import exu_ring_master_pkg::*;

  // steps shared by every run
  class bench_base;
    virtual exu_bench_if vif;
    exu_model model;
    core_bench core;
    ring_master ring;
    realtime period;
    realtime ring_period;
    logic [3:0] node;
    int slot;

    function new(virtual exu_bench_if vif, realtime period, realtime ring_period, longint seed, logic [3:0] node);
      this.vif = vif;
      this.period = period;
      this.ring_period = ring_period;
      this.node = node;
      model = new(node);
      core = new(model, seed);
      ring = new(model, core, node, period);
      slot = 0;
    endfunction

    // the edge has been processed by the bench once this returns
    task tick(int count = 1);
      repeat (count) begin
        @(posedge vif.clk);
        #0.001;
      end
    endtask

    task ring_tick(int count = 1);
      repeat (count) begin
        @(posedge vif.ring_clk);
        #0.001;
      end
    endtask

    function void fail(string reason);
      core.fail(reason);
    endfunction

    // case name for failures
    function void begin_case(string name);
      core.case_name = name;
    endfunction

    // resets between clock edges
    task assert_core_reset();
      @(posedge vif.clk);
      #(period * 0.45);
      vif.rst_n = 1'b0;
      tick();
    endtask

    task release_core_reset();
      @(posedge vif.clk);
      #(period * 0.4);
      vif.rst_n = 1'b1;
    endtask

    task assert_ring_reset();
      @(posedge vif.ring_clk);
      #(ring_period * 0.4);
      vif.ring_rst_n = 1'b0;
      ring_tick();
    endtask

    task release_ring_reset();
      @(posedge vif.ring_clk);
      #(ring_period * 0.6);
      vif.ring_rst_n = 1'b1;
    endtask

    task wait_ready();
      int count;
      count = 0;
      while (core.core_busy() && !core.failed) begin
        tick();
        count++;
        if (count > 200) begin
          fail("initialization did not end");
        end
      end
    endtask

    task start();
      tick(4);
      release_ring_reset();
      ring_tick(2);
      release_core_reset();
      wait_ready();
      ring_tick(3);
    endtask

    task wait_idle(int limit = 20000);
      int count;
      count = 0;
      while (!core.idle() && !core.failed) begin
        tick();
        count++;
        if (count > limit && core.active.size() > 0) begin
          fail($sformatf("operations still outstanding after %0d cycles (%0d queued, %0d in flight, the first tag %0d (%s) accepted at edge %0d)",
                         limit, core.planned.size(), core.active.size(), core.active[0].tag,
                         describe(core.active[0].entry), core.active[0].accept_edge));
        end else if (count > limit) begin
          fail($sformatf("operations still outstanding after %0d cycles (%0d queued, none in flight)", limit,
                         core.planned.size()));
        end
      end
      tick(2);
    endtask

    task ring_wait();
      int count;
      count = 0;
      while (!ring.idle() && !core.failed) begin
        ring_tick();
        count++;
        if (count > 400) begin
          fail("ring master still busy after 400 ring cycles");
        end
      end
    endtask

    task ring_read(logic [7:0] address);
      ring.request(1'b0, address, 32'd0);
      ring_wait();
    endtask

    task ring_write(logic [7:0] address, logic [31:0] data);
      ring.request(1'b1, address, data);
      ring_wait();
    endtask

    // read checked by the case
    task ring_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
      ring_read(address);
      if (!core.failed && ((ring.last_data & mask) !== (value & mask))) begin
        fail($sformatf("%s: ring register %02h reads %h, expected %h under mask %h", what, address, ring.last_data,
                       value, mask));
      end
    endtask

    task push(operation_t entry);
      core.push(entry);
    endtask

    // registers from loads
    task load_registers(logic [63:0] values [32]);
      begin_case("register_loads");
      for (int index = 1; index < 32; index++) begin
        push(load_value(5'(index), values[index], -1));
      end
      wait_idle();
    endtask

    task load_random_registers();
      logic [63:0] values [32];
      foreach (values[index]) begin
        values[index] = core.random.operand();
      end
      load_registers(values);
    endtask

    // register contents through stores
    task store_out();
      wait_idle();
      for (int index = 1; index < 32; index++) begin
        if (model.reg_known(index)) begin
          push(store_expect(5'(index), slot, model.reg_data(index)));
          slot++;
        end
      end
      wait_idle();
    endtask

    task read_error_registers();
      ring_read(ADDRESS_STATUS);
      ring_read(ADDRESS_SYNDROME);
      ring_read(ADDRESS_OPERAND);
      ring_read(ADDRESS_ALU);
      ring_read(ADDRESS_MDU);
      ring_read(ADDRESS_FAULTY);
      ring_read(ADDRESS_INJECT);
      ring_read(ADDRESS_CONTROL);
    endtask

    task finish_run();
      begin_case("final_registers");
      store_out();
      read_error_registers();
      wait_idle();
      ring_wait();
    endtask

    // result checked through a store
    task check_result(operation_t entry, logic [4:0] result_register, logic [63:0] expected);
      entry.rd = result_register;
      entry.expect_status = int'(ST_OK);
      push(entry);
      push(store_expect(result_register, slot, expected));
      slot++;
    endtask
  endclass

endpackage
