`timescale 1ns/1ps

module exu_tb;

  import exu_bench_pkg::*;
  import exu_core_bench_pkg::*;
  import exu_ring_master_pkg::*;
  import exu_run_pkg::*;
  import exu_runs_core_pkg::*;
  import exu_runs_datapath_pkg::*;
  import exu_runs_error_pkg::*;

  exu_bench_if bus();

  logic iss_valid;
  logic iss_ready;
  logic [5:0] iss_op;
  logic iss_word;
  logic iss_use_imm;
  logic [4:0] iss_rs1;
  logic [4:0] iss_rs2;
  logic [4:0] iss_rd;
  logic [31:0] iss_imm;
  logic [5:0] iss_tag;
  logic iss_wake_valid;
  logic [4:0] iss_wake_rd;
  logic lsu_req_valid;
  logic lsu_req_store;
  logic [1:0] lsu_req_size;
  logic lsu_req_unsigned;
  logic [5:0] lsu_req_tag;
  logic [63:0] lsu_req_addr;
  logic [3:0] lsu_req_addr_res;
  logic [63:0] lsu_req_data;
  logic [3:0] lsu_req_data_res;
  logic lsu_req_credit;
  logic lsu_rsp_valid;
  logic lsu_rsp_ready;
  logic [5:0] lsu_rsp_tag;
  logic [63:0] lsu_rsp_data;
  logic cmt_valid;
  logic [5:0] cmt_tag;
  logic [2:0] cmt_status;
  logic err_alarm;
  logic [3:0] ring_node_id;
  logic ring_in_valid;
  logic [47:0] ring_in_frame;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  exu dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_op(iss_op),
    .iss_word(iss_word),
    .iss_use_imm(iss_use_imm),
    .iss_rs1(iss_rs1),
    .iss_rs2(iss_rs2),
    .iss_rd(iss_rd),
    .iss_imm(iss_imm),
    .iss_tag(iss_tag),
    .iss_wake_valid(iss_wake_valid),
    .iss_wake_rd(iss_wake_rd),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_store(lsu_req_store),
    .lsu_req_size(lsu_req_size),
    .lsu_req_unsigned(lsu_req_unsigned),
    .lsu_req_tag(lsu_req_tag),
    .lsu_req_addr(lsu_req_addr),
    .lsu_req_addr_res(lsu_req_addr_res),
    .lsu_req_data(lsu_req_data),
    .lsu_req_data_res(lsu_req_data_res),
    .lsu_req_credit(lsu_req_credit),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_ready(lsu_rsp_ready),
    .lsu_rsp_tag(lsu_rsp_tag),
    .lsu_rsp_data(lsu_rsp_data),
    .cmt_valid(cmt_valid),
    .cmt_tag(cmt_tag),
    .cmt_status(cmt_status),
    .err_alarm(err_alarm),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(bus.ring_rst_n),
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  realtime period;
  realtime ring_period;
  string test;
  longint seed;
  logic [3:0] node;
  core_tests core_run;
  error_tests error_run;
  datapath_tests datapath_run;
  bench_base bench;

  // options
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.066;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) begin
      ring_period = 10.0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    node = test == "ring" ? 4'hc : 4'h5;
    bench = null;

    bus.clk = 1'b0;
    bus.ring_clk = 1'b0;
    bus.rst_n = 1'b0;
    bus.ring_rst_n = 1'b0;
    ring_node_id = node;
    iss_valid = 1'b0;
    iss_op = 6'd0;
    iss_word = 1'b0;
    iss_use_imm = 1'b0;
    iss_rs1 = 5'd0;
    iss_rs2 = 5'd0;
    iss_rd = 5'd0;
    iss_imm = 32'd0;
    iss_tag = 6'd0;
    lsu_req_credit = 1'b0;
    lsu_rsp_valid = 1'b0;
    lsu_rsp_tag = 6'd0;
    lsu_rsp_data = 64'd0;
    ring_in_valid = 1'b0;
    ring_in_frame = 48'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
  end

  // clocks, the ring clock at an odd offset
  initial begin
    #0.005;
    fork
      forever begin
        #(period / 2);
        bus.clk = ~bus.clk;
      end
      begin
        #(ring_period * 0.37 + 0.123);
        forever begin
          bus.ring_clk = ~bus.ring_clk;
          #(ring_period / 2);
        end
      end
    join_none
  end

  function automatic core_sample_t core_ports();
    core_sample_t now;
    now.rst_n = bus.rst_n;
    now.ring_rst_n = bus.ring_rst_n;
    now.iss_valid = iss_valid;
    now.iss_ready = iss_ready;
    now.iss_wake_valid = iss_wake_valid;
    now.iss_wake_rd = iss_wake_rd;
    now.lsu_req_valid = lsu_req_valid;
    now.lsu_req_store = lsu_req_store;
    now.lsu_req_size = lsu_req_size;
    now.lsu_req_unsigned = lsu_req_unsigned;
    now.lsu_req_tag = lsu_req_tag;
    now.lsu_req_addr = lsu_req_addr;
    now.lsu_req_addr_res = lsu_req_addr_res;
    now.lsu_req_data = lsu_req_data;
    now.lsu_req_data_res = lsu_req_data_res;
    now.lsu_req_credit = lsu_req_credit;
    now.lsu_rsp_valid = lsu_rsp_valid;
    now.lsu_rsp_ready = lsu_rsp_ready;
    now.lsu_rsp_tag = lsu_rsp_tag;
    now.lsu_rsp_data = lsu_rsp_data;
    now.cmt_valid = cmt_valid;
    now.cmt_tag = cmt_tag;
    now.cmt_status = cmt_status;
    now.err_alarm = err_alarm;
    now.scan_out = scan_out;
    return now;
  endfunction

  // neighbours sample at the edge and drive a quarter period after it
  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.core.clock_edge(core_ports());

      // outputs seen before the inputs change, so that a path from an input shows as a change within the cycle
      #(period * 0.1);
      bench.core.early = core_ports();
      #(period * 0.15);
      iss_valid = bench.core.drive.iss_valid;
      iss_op = bench.core.drive.iss_op;
      iss_word = bench.core.drive.iss_word;
      iss_use_imm = bench.core.drive.iss_use_imm;
      iss_rs1 = bench.core.drive.iss_rs1;
      iss_rs2 = bench.core.drive.iss_rs2;
      iss_rd = bench.core.drive.iss_rd;
      iss_imm = bench.core.drive.iss_imm;
      iss_tag = bench.core.drive.iss_tag;
      lsu_req_credit = bench.core.drive.lsu_req_credit;
      lsu_rsp_valid = bench.core.drive.lsu_rsp_valid;
      lsu_rsp_tag = bench.core.drive.lsu_rsp_tag;
      lsu_rsp_data = bench.core.drive.lsu_rsp_data;
    end
  end

  // mid-cycle port values
  always @(negedge bus.clk) begin
    if (bench != null) begin
      bench.core.middle = core_ports();
    end
  end

  always @(posedge bus.ring_clk) begin
    if (bench != null) begin
      bench.ring.clock_edge({bus.ring_rst_n, ring_out_valid, ring_out_frame});
      ring_in_valid <= bench.ring.drive_valid;
      ring_in_frame <= bench.ring.drive_frame;
    end
  end

  // watchdog
  initial begin
    #(period * 150000 + ring_period * 2000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0.01;
    case (test)
      "workload", "random", "corners", "hazards", "sustained": begin
        core_run = new(bus, period, ring_period, seed, node);
        bench = core_run;
      end
      "inject", "ring", "reset_core", "reset_ring": begin
        error_run = new(bus, period, ring_period, seed, node);
        bench = error_run;
      end
      "datapath": begin
        datapath_run = new(bus, period, ring_period, seed, node);
        bench = datapath_run;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    case (test)
      "workload": core_run.workload();
      "random": core_run.random_run(int'(seed));
      "corners": core_run.corners();
      "hazards": core_run.hazards();
      "sustained": core_run.sustained();
      "inject": error_run.inject();
      "ring": error_run.ring_test();
      "reset_core": error_run.reset_core();
      "reset_ring": error_run.reset_ring();
      "datapath": datapath_run.datapath();
      default: ;
    endcase

    bench.core.final_check();
    if (!bench.core.failed) begin
      $display("bench: %s, %0d ring responses (%0d with the core state read from the result), %0d dropped",
               bench.core.summary(), bench.ring.responses, bench.ring.uncertain_count, bench.ring.dropped);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
