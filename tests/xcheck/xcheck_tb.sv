`timescale 1ps / 1ps

module xcheck_tb;

  localparam [3:0] NODE = 4'd3;
  localparam INIT_EDGES = 34;
  localparam IDLE_EDGES = INIT_EDGES + 20;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #533 clk = !clk;
  always #5000 ring_clk = !ring_clk;

  // idle inputs
  reg        iss_valid = 1'b0;
  reg [5:0]  iss_op = 6'd0;
  reg        iss_word = 1'b0;
  reg        iss_use_imm = 1'b0;
  reg [4:0]  iss_rs1 = 5'd0;
  reg [4:0]  iss_rs2 = 5'd0;
  reg [4:0]  iss_rd = 5'd0;
  reg [31:0] iss_imm = 32'd0;
  reg [5:0]  iss_tag = 6'd0;
  reg        lsu_req_credit = 1'b0;
  reg        lsu_rsp_valid = 1'b0;
  reg [5:0]  lsu_rsp_tag = 6'd0;
  reg [63:0] lsu_rsp_data = 64'd0;
  reg        ring_in_valid = 1'b0;
  reg [47:0] ring_in_frame = 48'd0;
  reg        scan_en = 1'b0;
  reg        scan_mode = 1'b0;
  reg [7:0]  scan_in = 8'd0;

  wire        iss_ready;
  wire        iss_wake_valid;
  wire [4:0]  iss_wake_rd;
  wire        lsu_req_valid;
  wire        lsu_req_store;
  wire [1:0]  lsu_req_size;
  wire        lsu_req_unsigned;
  wire [5:0]  lsu_req_tag;
  wire [63:0] lsu_req_addr;
  wire [3:0]  lsu_req_addr_res;
  wire [63:0] lsu_req_data;
  wire [3:0]  lsu_req_data_res;
  wire        lsu_rsp_ready;
  wire        cmt_valid;
  wire [5:0]  cmt_tag;
  wire [2:0]  cmt_status;
  wire        err_alarm;
  wire        ring_out_valid;
  wire [47:0] ring_out_frame;
  wire [7:0]  scan_out;

  exu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_op           (iss_op),
    .iss_word         (iss_word),
    .iss_use_imm      (iss_use_imm),
    .iss_rs1          (iss_rs1),
    .iss_rs2          (iss_rs2),
    .iss_rd           (iss_rd),
    .iss_imm          (iss_imm),
    .iss_tag          (iss_tag),
    .iss_wake_valid   (iss_wake_valid),
    .iss_wake_rd      (iss_wake_rd),
    .lsu_req_valid    (lsu_req_valid),
    .lsu_req_store    (lsu_req_store),
    .lsu_req_size     (lsu_req_size),
    .lsu_req_unsigned (lsu_req_unsigned),
    .lsu_req_tag      (lsu_req_tag),
    .lsu_req_addr     (lsu_req_addr),
    .lsu_req_addr_res (lsu_req_addr_res),
    .lsu_req_data     (lsu_req_data),
    .lsu_req_data_res (lsu_req_data_res),
    .lsu_req_credit   (lsu_req_credit),
    .lsu_rsp_valid    (lsu_rsp_valid),
    .lsu_rsp_ready    (lsu_rsp_ready),
    .lsu_rsp_tag      (lsu_rsp_tag),
    .lsu_rsp_data     (lsu_rsp_data),
    .cmt_valid        (cmt_valid),
    .cmt_tag          (cmt_tag),
    .cmt_status       (cmt_status),
    .err_alarm        (err_alarm),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_node_id     (NODE),
    .ring_in_valid    (ring_in_valid),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // control outputs are the transfer valids and readies, err_alarm and scan_out, which a
  // neighbour acts on without a qualifier, so they must be known at every edge. The other
  // outputs are fields of a transfer and are checked while its valid is high, except the
  // request fields, which hold the last request and are checked from the first one on.
  wire [144:0] request_fields = {lsu_req_store, lsu_req_size, lsu_req_unsigned, lsu_req_tag,
                                 lsu_req_addr, lsu_req_addr_res, lsu_req_data, lsu_req_data_res};

  reg checking = 1'b0;
  reg request_seen = 1'b0;
  reg [8*24-1:0] phase = "reset";
  integer edges = 0;
  integer unknowns = 0;
  integer faults = 0;

  task report_unknown(input [8*24-1:0] name);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        $display("unknown %0s at %0t ps in %0s", name, $time, phase);
      end
    end
  endtask

  task report_fault(input [8*64-1:0] text);
    begin
      faults = faults + 1;
      $display("fault at %0t ps in %0s: %0s", $time, phase, text);
    end
  endtask

  // sampled mid-cycle, which equals the value at the next rising edge
  always @(negedge clk) begin
    if (checking) begin
      edges = edges + 1;
      if (^iss_ready === 1'bx) report_unknown("iss_ready");
      if (^iss_wake_valid === 1'bx) report_unknown("iss_wake_valid");
      if (^lsu_req_valid === 1'bx) report_unknown("lsu_req_valid");
      if (^lsu_rsp_ready === 1'bx) report_unknown("lsu_rsp_ready");
      if (^cmt_valid === 1'bx) report_unknown("cmt_valid");
      if (^err_alarm === 1'bx) report_unknown("err_alarm");
      if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid");
      if (^scan_out === 1'bx) report_unknown("scan_out");
      if (iss_wake_valid === 1'b1 && ^iss_wake_rd === 1'bx) report_unknown("iss_wake_rd");
      if (cmt_valid === 1'b1 && ^{cmt_tag, cmt_status} === 1'bx) report_unknown("cmt_tag or cmt_status");
      if (lsu_req_valid === 1'b1) request_seen = 1'b1;
      if (request_seen && ^request_fields === 1'bx) report_unknown("lsu_req fields");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && ^ring_out_frame === 1'bx) report_unknown("ring_out_frame");
    end
  end

  // edges until iss_ready, then idle to the end of the window
  task wait_ready(output integer ready_edges);
    integer count;
    begin
      count = 0;
      ready_edges = -1;
      while (count < IDLE_EDGES || ready_edges < 0) begin
        @(negedge clk);
        count = count + 1;
        if (iss_ready === 1'b1 && ready_edges < 0) ready_edges = count;
        if (count > 200) begin
          report_fault("iss_ready did not rise within 200 edges");
          ready_edges = count;
        end
      end
    end
  endtask

  // offer one operation until it is accepted
  task issue(input [5:0] op, input use_imm, input [4:0] rs1, input [4:0] rs2, input [4:0] rd,
             input [31:0] imm, input [5:0] tag);
    reg taken;
    integer count;
    begin
      @(negedge clk);
      iss_valid = 1'b1;
      iss_op = op;
      iss_use_imm = use_imm;
      iss_rs1 = rs1;
      iss_rs2 = rs2;
      iss_rd = rd;
      iss_imm = imm;
      iss_tag = tag;
      taken = 1'b0;
      count = 0;
      while (!taken && count < 50) begin
        taken = (iss_ready === 1'b1);
        @(negedge clk);
        count = count + 1;
      end
      if (!taken) report_fault("operation not accepted within 50 edges");
      iss_valid = 1'b0;
      iss_op = 6'd0;
      iss_use_imm = 1'b0;
      iss_rs1 = 5'd0;
      iss_rs2 = 5'd0;
      iss_rd = 5'd0;
      iss_imm = 32'd0;
      iss_tag = 6'd0;
    end
  endtask

  // completions in tag order, each known and OK
  task expect_commits(input [5:0] first_tag, input integer number);
    integer seen;
    integer count;
    begin
      seen = 0;
      count = 0;
      while (seen < number && count < 40) begin
        @(negedge clk);
        count = count + 1;
        if (cmt_valid === 1'b1) begin
          $display("commit tag %0d status %0d at %0t ps", cmt_tag, cmt_status, $time);
          if (cmt_tag !== first_tag + seen || cmt_status !== 3'd0) report_fault("completion tag or status");
          seen = seen + 1;
        end
      end
      if (seen < number) report_fault("completion missing");
    end
  endtask

  // one ring read of this node, answered with the given result
  task ring_read(input [7:0] address, input [1:0] result);
    integer count;
    reg answered;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_frame = {NODE, 1'b0, 1'b0, 2'd0, address, 32'd0};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_frame = 48'd0;
      answered = 1'b0;
      count = 0;
      while (!answered && count < 40) begin
        @(negedge ring_clk);
        count = count + 1;
        if (ring_out_valid === 1'b1 && ring_out_frame[43] === 1'b1) begin
          answered = 1'b1;
          $display("ring response %h at %0t ps", ring_out_frame, $time);
          if (ring_out_frame[47:44] !== NODE || ring_out_frame[41:40] !== result) report_fault("ring response node or result");
        end
      end
      if (!answered) report_fault("ring response missing");
    end
  endtask

  integer ready_edges;

  initial begin
    // both resets for five ring cycles, about 47 core cycles
    #50000;
    @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    #250;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase = "after both resets";
    wait_ready(ready_edges);
    $display("iss_ready high at edge %0d after both resets", ready_edges + 1);
    $display("unknown bits while idle: iss_wake_rd %0d, cmt_tag %0d, cmt_status %0d, lsu_req_addr %0d, lsu_req_data %0d, other lsu_req fields %0d, ring_out_frame %0d",
             unknown_bits(iss_wake_rd), unknown_bits(cmt_tag), unknown_bits(cmt_status),
             unknown_bits(lsu_req_addr), unknown_bits(lsu_req_data),
             unknown_bits({lsu_req_store, lsu_req_size, lsu_req_unsigned, lsu_req_tag, lsu_req_addr_res, lsu_req_data_res}),
             unknown_bits(ring_out_frame));

    // first operations: x1 = 5, x2 = x1 + x1, store x2 at x1 + 8
    phase = "operations";
    fork
      begin
        issue(6'h00, 1'b1, 5'd0, 5'd0, 5'd1, 32'd5, 6'd1);
        issue(6'h00, 1'b0, 5'd1, 5'd1, 5'd2, 32'd0, 6'd2);
        issue(6'h1b, 1'b0, 5'd1, 5'd2, 5'd0, 32'd8, 6'd3);
      end
      expect_commits(6'd1, 3);
    join
    if (request_seen !== 1'b1 || lsu_req_addr !== 64'd13 || lsu_req_data !== 64'd10) report_fault("store request");
    ring_read(8'h00, 2'd0);

    // core reset alone, with a ring read inside it
    phase = "core reset";
    #3210;
    rst_n = 1'b0;
    ring_read(8'h01, 2'd1);
    repeat (3) @(negedge ring_clk);
    #250;
    rst_n = 1'b1;
    phase = "after core reset";
    wait_ready(ready_edges);
    $display("iss_ready high at edge %0d after core reset", ready_edges + 1);
    issue(6'h00, 1'b0, 5'd2, 5'd1, 5'd3, 32'd0, 6'd4);
    expect_commits(6'd4, 1);

    // ring reset alone, with operations flowing
    phase = "ring reset";
    #1700;
    ring_rst_n = 1'b0;
    fork
      begin
        issue(6'h00, 1'b1, 5'd3, 5'd0, 5'd4, 32'd7, 6'd5);
        issue(6'h05, 1'b0, 5'd4, 5'd3, 5'd5, 32'd0, 6'd6);
      end
      expect_commits(6'd5, 2);
    join
    repeat (5) @(negedge ring_clk);
    #250;
    ring_rst_n = 1'b1;
    phase = "after ring reset";

    // the node takes frames from the third ring edge after the release
    repeat (2) @(posedge ring_clk);
    ring_read(8'h00, 2'd0);
    repeat (20) @(negedge clk);

    $display("checked %0d core edges, %0d unknown, %0d faults", edges, unknowns, faults);
    if (edges >= 2 * IDLE_EDGES && unknowns == 0 && faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

  function integer unknown_bits(input [63:0] value);
    integer index;
    begin
      unknown_bits = 0;
      for (index = 0; index < 64; index = index + 1) begin
        if (value[index] === 1'bx || value[index] === 1'bz) unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  // watchdog
  initial begin
    #2000000;
    $display("timeout at %0t ps", $time);
    $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
