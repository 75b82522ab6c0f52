`timescale 1ns / 1ps

module core_tb;

  import exu_pkg::*;

  localparam logic [3:0] NODE = 4'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        iss_valid = 1'b0;
  logic        iss_ready;
  logic [5:0]  iss_op = 6'd0;
  logic        iss_word = 1'b0;
  logic        iss_use_imm = 1'b0;
  logic [4:0]  iss_rs1 = 5'd0;
  logic [4:0]  iss_rs2 = 5'd0;
  logic [4:0]  iss_rd = 5'd0;
  logic [31:0] iss_imm = 32'd0;
  logic [5:0]  iss_tag = 6'd0;
  logic        iss_wake_valid;
  logic [4:0]  iss_wake_rd;

  logic        lsu_req_valid;
  logic        lsu_req_store;
  logic [1:0]  lsu_req_size;
  logic        lsu_req_unsigned;
  logic [5:0]  lsu_req_tag;
  logic [63:0] lsu_req_addr;
  logic [3:0]  lsu_req_addr_res;
  logic [63:0] lsu_req_data;
  logic [3:0]  lsu_req_data_res;
  logic        lsu_req_credit = 1'b0;
  logic        lsu_rsp_valid = 1'b0;
  logic        lsu_rsp_ready;
  logic [5:0]  lsu_rsp_tag = 6'd0;
  logic [63:0] lsu_rsp_data = 64'd0;

  logic        cmt_valid;
  logic [5:0]  cmt_tag;
  logic [2:0]  cmt_status;
  logic        err_alarm;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = 48'd0;
  logic        ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [7:0]  scan_out;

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
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #1 clk = !clk;
  always #5 ring_clk = !ring_clk;

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  function automatic logic [3:0] residue(input logic [63:0] value);
    int total;
    total = 0;
    for (int index = 0; index < 16; index++) begin
      total += value[4*index +: 4];
    end
    return 4'(total % 15);
  endfunction

  // reference results
  logic [63:0] model [32];

  function automatic logic [63:0] word_extend(input logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [63:0] alu_model(input logic [5:0] op, input logic word, input logic [63:0] a, input logic [63:0] b);
    logic [5:0]  amount;
    logic [31:0] low;
    amount = word ? {1'b0, b[4:0]} : b[5:0];
    if (word) begin
      case (op)
        OP_ADD: low = a[31:0] + b[31:0];
        OP_SUB: low = a[31:0] - b[31:0];
        OP_SLL: low = a[31:0] << amount;
        OP_SRL: low = a[31:0] >> amount;
        OP_SRA: low = $signed(a[31:0]) >>> amount;
        OP_ROL: low = (a[31:0] << amount) | (a[31:0] >> ((32 - amount) % 32));
        OP_ROR: low = (a[31:0] >> amount) | (a[31:0] << ((32 - amount) % 32));
        OP_MUL: low = a[31:0] * b[31:0];
        default: low = 32'd0;
      endcase
      return word_extend(low);
    end
    case (op)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_SLL: return a << amount;
      OP_SLT: return {63'd0, $signed(a) < $signed(b)};
      OP_SLTU: return {63'd0, a < b};
      OP_XOR: return a ^ b;
      OP_SRL: return a >> amount;
      OP_SRA: return $signed(a) >>> amount;
      OP_OR: return a | b;
      OP_AND: return a & b;
      OP_ROL: return (a << amount) | (a >> ((64 - amount) % 64));
      OP_ROR: return (a >> amount) | (a << ((64 - amount) % 64));
      OP_MUL: return a * b;
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [63:0] mdu_model(input logic [5:0] op, input logic word, input logic [63:0] a, input logic [63:0] b);
    logic [127:0] product;
    logic [31:0]  a_low;
    logic [31:0]  b_low;
    a_low = a[31:0];
    b_low = b[31:0];
    if (word) begin
      case (op)
        OP_MUL: return word_extend(a_low * b_low);
        OP_DIV: begin
          if (b_low == 32'd0) return {64{1'b1}};
          if (a_low == 32'h8000_0000 && b_low == 32'hffff_ffff) return word_extend(a_low);
          return word_extend($signed(a_low) / $signed(b_low));
        end
        OP_DIVU: return (b_low == 32'd0) ? {64{1'b1}} : word_extend(a_low / b_low);
        OP_REM: begin
          if (b_low == 32'd0) return word_extend(a_low);
          if (a_low == 32'h8000_0000 && b_low == 32'hffff_ffff) return 64'd0;
          return word_extend($signed(a_low) % $signed(b_low));
        end
        OP_REMU: return (b_low == 32'd0) ? word_extend(a_low) : word_extend(a_low % b_low);
        default: return 64'd0;
      endcase
    end
    case (op)
      OP_MUL: return a * b;
      OP_MULH: begin
        product = $signed({{64{a[63]}}, a}) * $signed({{64{b[63]}}, b});
        return product[127:64];
      end
      OP_MULHSU: begin
        product = {{64{a[63]}}, a} * {64'd0, b};
        return product[127:64];
      end
      OP_MULHU: begin
        product = {64'd0, a} * {64'd0, b};
        return product[127:64];
      end
      OP_DIV: begin
        if (b == 64'd0) return {64{1'b1}};
        if (a == {1'b1, 63'd0} && b == {64{1'b1}}) return a;
        return $signed(a) / $signed(b);
      end
      OP_DIVU: return (b == 64'd0) ? {64{1'b1}} : a / b;
      OP_REM: begin
        if (b == 64'd0) return a;
        if (a == {1'b1, 63'd0} && b == {64{1'b1}}) return 64'd0;
        return $signed(a) % $signed(b);
      end
      OP_REMU: return (b == 64'd0) ? a : a % b;
      default: return 64'd0;
    endcase
  endfunction

  // edge counter and port monitors, sampled mid-cycle
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  int accept_edge [64];
  int expect_latency [64];
  logic [2:0] expect_status [64];
  logic expect_pending [64];
  int done_edge [64];
  logic [2:0] done_status [64];
  int completions = 0;
  int wake_edge = -1;
  logic [4:0] wake_rd_seen;
  int wakes = 0;
  logic discarded [64] = '{default: 1'b0};
  int discards = 0;
  int late_completions = 0;

  always @(negedge clk) begin
    if (cmt_valid) begin
      completions++;
      done_edge[cmt_tag] = edge_count;
      done_status[cmt_tag] = cmt_status;
      if (discarded[cmt_tag]) begin
        fail($sformatf("tag %0d completes after a core reset discarded it", cmt_tag));
        late_completions++;
      end else if (!expect_pending[cmt_tag]) begin
        fail($sformatf("completion of tag %0d not expected", cmt_tag));
      end
      expect_pending[cmt_tag] = 1'b0;
      if (cmt_status != expect_status[cmt_tag]) begin
        fail($sformatf("tag %0d status %0d, expected %0d", cmt_tag, cmt_status, expect_status[cmt_tag]));
      end
      if ((expect_latency[cmt_tag] < 0) && (edge_count - accept_edge[cmt_tag] != 6) && (edge_count - accept_edge[cmt_tag] != 7)) begin
        fail($sformatf("tag %0d completes %0d edges after acceptance", cmt_tag, edge_count - accept_edge[cmt_tag]));
      end
      if ((expect_latency[cmt_tag] > 0) && (edge_count - accept_edge[cmt_tag] != expect_latency[cmt_tag])) begin
        fail($sformatf("tag %0d completes %0d edges after acceptance, expected %0d", cmt_tag, edge_count - accept_edge[cmt_tag], expect_latency[cmt_tag]));
      end
    end
    if (iss_wake_valid) begin
      wake_edge = edge_count;
      wake_rd_seen = iss_wake_rd;
      wakes++;
    end
  end

  // an acceptance needs the operation register free at that edge
  always @(negedge clk) begin
    if (rst_n && iss_valid && iss_ready && dut.u_dispatch.op_valid_q && !dut.u_dispatch.dispatch_op) begin
      fail("operation accepted while the one in the register stays there");
    end
  end

  // slots that carry a multiply/divide operation and a result pass together
  int shared_slots = 0;

  always @(posedge clk) begin
    if (dut.u_dispatch.dispatch_op && dut.u_dispatch.op_mdu_q && dut.u_dispatch.mdu_result_take) begin
      shared_slots <= shared_slots + 1;
    end
  end

  // load-store unit
  typedef struct {
    int          at;
    logic        store;
    logic [5:0]  tag;
    logic [63:0] addr;
    logic [3:0]  addr_res;
    logic [63:0] data;
    logic [3:0]  data_res;
  } request_t;

  request_t requests [$];
  int credit_delay = 3;
  int credit_timer [$];

  always @(negedge clk) begin
    request_t request;
    if (lsu_req_valid) begin
      request.at = edge_count;
      request.store = lsu_req_store;
      request.tag = lsu_req_tag;
      request.addr = lsu_req_addr;
      request.addr_res = lsu_req_addr_res;
      request.data = lsu_req_data;
      request.data_res = lsu_req_data_res;
      requests.push_back(request);
      credit_timer.push_back(edge_count + credit_delay);
    end
    lsu_req_credit <= 1'b0;
    if ((credit_timer.size() > 0) && (credit_timer[0] <= edge_count)) begin
      void'(credit_timer.pop_front());
      lsu_req_credit <= 1'b1;
    end
  end

  // issue one operation; returns at the negedge after its acceptance
  int next_tag = 0;
  int issued = 0;

  function automatic int new_tag();
    int tag;
    while (expect_pending[next_tag] || discarded[next_tag]) begin
      next_tag = (next_tag + 1) % 64;
    end
    tag = next_tag;
    next_tag = (next_tag + 1) % 64;
    return tag;
  endfunction

  task automatic issue(input logic [5:0] op, input logic word, input logic use_imm, input logic [4:0] rs1, input logic [4:0] rs2, input logic [4:0] rd, input logic [31:0] imm, input int latency, input logic [2:0] status, output int tag);
    tag = new_tag();
    issued++;
    iss_valid = 1'b1;
    iss_op = op;
    iss_word = word;
    iss_use_imm = use_imm;
    iss_rs1 = rs1;
    iss_rs2 = rs2;
    iss_rd = rd;
    iss_imm = imm;
    iss_tag = 6'(tag);
    while (!iss_ready) begin
      @(negedge clk);
    end
    accept_edge[tag] = edge_count + 1;
    expect_latency[tag] = latency;
    expect_status[tag] = status;
    expect_pending[tag] = 1'b1;
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  // issue an ALU operation and update the model
  task automatic alu(input logic [5:0] op, input logic word, input logic use_imm, input logic [4:0] rs1, input logic [4:0] rs2, input logic [4:0] rd, input logic [31:0] imm, input int latency, output int tag);
    logic [63:0] b;
    b = use_imm ? word_extend(imm) : model[rs2];
    issue(op, word, use_imm, rs1, rs2, rd, imm, latency, ST_OK, tag);
    if (rd != 5'd0) begin
      model[rd] = alu_model(op, word, model[rs1], b);
    end
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_registers(input string where);
    for (int index = 1; index < 32; index++) begin
      logic [67:0] entry;
      entry = read_entry(index);
      if (entry[63:0] !== model[index]) begin
        fail($sformatf("%s: x%0d = %h, expected %h", where, index, entry[63:0], model[index]));
      end
      if (entry[67:64] !== residue(model[index])) begin
        fail($sformatf("%s: x%0d residue %h, expected %h", where, index, entry[67:64], residue(model[index])));
      end
    end
  endtask

  function automatic logic [67:0] read_entry(input int index);
    logic [67:0] entry [32];
    entry[0] = 68'd0;
    entry[1] = dut.u_regfile.g_entry[1].entry_q;
    entry[2] = dut.u_regfile.g_entry[2].entry_q;
    entry[3] = dut.u_regfile.g_entry[3].entry_q;
    entry[4] = dut.u_regfile.g_entry[4].entry_q;
    entry[5] = dut.u_regfile.g_entry[5].entry_q;
    entry[6] = dut.u_regfile.g_entry[6].entry_q;
    entry[7] = dut.u_regfile.g_entry[7].entry_q;
    entry[8] = dut.u_regfile.g_entry[8].entry_q;
    entry[9] = dut.u_regfile.g_entry[9].entry_q;
    entry[10] = dut.u_regfile.g_entry[10].entry_q;
    entry[11] = dut.u_regfile.g_entry[11].entry_q;
    entry[12] = dut.u_regfile.g_entry[12].entry_q;
    entry[13] = dut.u_regfile.g_entry[13].entry_q;
    entry[14] = dut.u_regfile.g_entry[14].entry_q;
    entry[15] = dut.u_regfile.g_entry[15].entry_q;
    entry[16] = dut.u_regfile.g_entry[16].entry_q;
    entry[17] = dut.u_regfile.g_entry[17].entry_q;
    entry[18] = dut.u_regfile.g_entry[18].entry_q;
    entry[19] = dut.u_regfile.g_entry[19].entry_q;
    entry[20] = dut.u_regfile.g_entry[20].entry_q;
    entry[21] = dut.u_regfile.g_entry[21].entry_q;
    entry[22] = dut.u_regfile.g_entry[22].entry_q;
    entry[23] = dut.u_regfile.g_entry[23].entry_q;
    entry[24] = dut.u_regfile.g_entry[24].entry_q;
    entry[25] = dut.u_regfile.g_entry[25].entry_q;
    entry[26] = dut.u_regfile.g_entry[26].entry_q;
    entry[27] = dut.u_regfile.g_entry[27].entry_q;
    entry[28] = dut.u_regfile.g_entry[28].entry_q;
    entry[29] = dut.u_regfile.g_entry[29].entry_q;
    entry[30] = dut.u_regfile.g_entry[30].entry_q;
    entry[31] = dut.u_regfile.g_entry[31].entry_q;
    return entry[index];
  endfunction

  // ring access to a register of this node
  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_frame = {NODE, 1'b0, write, 2'd0, addr, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (ring_out_valid && ring_out_frame[43] && (ring_out_frame[47:44] == NODE)) begin
        break;
      end
    end
    rdata = ring_out_frame[31:0];
  endtask

  // load return after a delay
  task automatic load_return(input logic [5:0] tag, input logic [63:0] data);
    lsu_rsp_valid = 1'b1;
    lsu_rsp_tag = tag;
    lsu_rsp_data = data;
    while (!lsu_rsp_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    lsu_rsp_valid = 1'b0;
  endtask

  // random mix of every operation, with loads answered out of order
  logic [31:0] busy;
  logic [4:0]  load_rd [64];
  int          load_delay [64];
  int          loads_waiting [$];

  always @(negedge clk) begin
    if (iss_wake_valid) begin
      busy[iss_wake_rd] = 1'b0;
    end
  end

  function automatic logic [63:0] random_value();
    case ($urandom_range(0, 5))
      0: return 64'd0;
      1: return {64{1'b1}};
      2: return {1'b1, 63'd0};
      3: return 64'($urandom_range(0, 70));
      4: return {{32{1'b1}}, 32'h8000_0000};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic random_mix(input int count);
    logic [5:0]  op;
    logic        word;
    logic        use_imm;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [4:0]  rd;
    logic [31:0] imm;
    logic [5:0]  alu_ops [12];
    logic [5:0]  mdu_ops [8];
    int          kind;
    int          number;
    alu_ops = '{OP_ADD, OP_SUB, OP_SLL, OP_SLT, OP_SLTU, OP_XOR, OP_SRL, OP_SRA, OP_OR, OP_AND, OP_ROL, OP_ROR};
    mdu_ops = '{OP_MUL, OP_MULH, OP_MULHSU, OP_MULHU, OP_DIV, OP_DIVU, OP_REM, OP_REMU};
    busy = 32'd0;
    for (int index = 1; index < 12; index++) begin
      alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'(index), 32'($urandom), 6, number);
    end
    for (int step = 0; step < count; step++) begin
      // registers not waiting for a result
      do begin
        rs1 = 5'($urandom_range(0, 11));
        rs2 = 5'($urandom_range(0, 11));
        rd = 5'($urandom_range(0, 11));
      end while (busy[rs1] || busy[rs2] || busy[rd]);
      kind = $urandom_range(0, 19);
      use_imm = $urandom_range(0, 2) == 0;
      imm = ($urandom_range(0, 1) == 0) ? 32'($urandom_range(0, 70)) : $urandom;
      if (kind < 14) begin
        op = alu_ops[$urandom_range(0, 11)];
        word = ((op == OP_ADD) || (op == OP_SUB) || (op == OP_SLL) || (op == OP_SRL) || (op == OP_SRA) || (op == OP_ROL) || (op == OP_ROR)) && ($urandom_range(0, 2) == 0);
        alu(op, word, use_imm, rs1, rs2, rd, imm, -1, number);
      end else if (kind < 16) begin
        op = OP_LD - 6'($urandom_range(0, 3));
        issue(op, 1'b0, 1'b0, rs1, rs2, rd, imm, 0, ST_OK, number);
        busy[rd] = rd != 5'd0;
        load_rd[number] = rd;
        load_delay[number] = $urandom_range(5, 16);
        loads_waiting.push_back(number);
      end else if (kind < 18) begin
        // a store may wait for a credit, so its latency is not fixed
        op = 6'h18 + 6'($urandom_range(0, 3));
        issue(op, 1'b0, 1'b0, rs1, rs2, rd, imm, 0, ST_OK, number);
      end else begin
        op = mdu_ops[$urandom_range(0, ($urandom_range(0, 3) == 0) ? 7 : 3)];
        word = ((op == OP_MUL) || op[2]) && ($urandom_range(0, 2) == 0);
        issue(op, word, use_imm, rs1, rs2, rd, imm, 0, ST_OK, number);
        if (rd != 5'd0) begin
          model[rd] = mdu_model(op, word, model[rs1], use_imm ? word_extend(imm) : model[rs2]);
          busy[rd] = 1'b1;
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        @(negedge clk);
      end
    end
    while (loads_waiting.size() > 0 || (expect_pending.sum() with (int'(item)) != 0)) begin
      @(negedge clk);
    end
    wait_idle(4);
    $display("- random mix of %0d operations completed", count);
  endtask

  // answers loads in random order after their delay
  initial begin
    forever begin
      @(negedge clk);
      if (loads_waiting.size() > 0) begin
        int pick;
        int number;
        logic [63:0] data;
        pick = $urandom_range(0, loads_waiting.size() - 1);
        number = loads_waiting[pick];
        if (edge_count - accept_edge[number] > load_delay[number] + 4) begin
          loads_waiting.delete(pick);
          data = random_value();
          if (load_rd[number] != 5'd0) begin
            model[load_rd[number]] = data;
          end
          load_return(6'(number), data);
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      while (requests.size() > 8) begin
        void'(requests.pop_front());
      end
    end
  end

  // ports as the neighbours see them, 0.1 ns before each rising edge
  event edge_ahead;

  always @(negedge clk) begin
    #0.9;
    -> edge_ahead;
  end

  // core reset pulses in mid-traffic
  logic streaming = 1'b0;
  logic stream_running = 1'b0;
  int stream_edges [$];
  int stray_tags [$];
  int stray_edges [$];
  logic strays_running = 1'b0;
  int release_base = 0;
  logic quiet = 1'b0;
  logic quiet_broken = 1'b0;

  // transfer outputs held low in reset
  always @(quiet or iss_ready or iss_wake_valid or lsu_req_valid or lsu_rsp_ready or cmt_valid) begin
    if (quiet && !quiet_broken && (iss_ready || iss_wake_valid || lsu_req_valid || lsu_rsp_ready || cmt_valid)) begin
      quiet_broken = 1'b1;
      fail($sformatf("in core reset, %s: iss_ready %b, iss_wake_valid %b, lsu_req_valid %b, lsu_rsp_ready %b, cmt_valid %b",
                     rst_n ? $sformatf("edge %0d after rst_n rose", edge_count - release_base) : "rst_n low",
                     iss_ready, iss_wake_valid, lsu_req_valid, lsu_rsp_ready, cmt_valid));
    end
  end

  // an add in every cycle, with a new tag after each acceptance
  // acceptances are counted from the port just before the edge, because a reset can lower iss_ready within the cycle
  task automatic add_stream();
    int tag;
    int count;
    count = 0;
    forever begin
      tag = new_tag();
      iss_valid = 1'b1;
      iss_op = OP_ADD;
      iss_word = 1'b0;
      iss_use_imm = 1'b1;
      iss_rs1 = 5'd0;
      iss_rs2 = 5'd0;
      iss_rd = 5'(count % 8 + 1);
      iss_imm = $urandom;
      iss_tag = 6'(tag);
      do begin
        @(edge_ahead);
      end while (streaming && !iss_ready);
      if (!streaming) begin
        break;
      end
      accept_edge[tag] = edge_count + 1;
      expect_latency[tag] = 6;
      expect_status[tag] = ST_OK;
      expect_pending[tag] = 1'b1;
      model[iss_rd] = word_extend(iss_imm);
      issued++;
      count++;
      stream_edges.push_back(edge_count + 1);
      @(posedge clk);
      #0.1;
    end
    iss_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (streaming) begin
        stream_running = 1'b1;
        add_stream();
        stream_running = 1'b0;
      end
    end
  end

  // returns for discarded loads, offered one after another from the first cycle after a core reset
  task automatic stray_return(input logic [5:0] tag);
    int taken;
    lsu_rsp_valid = 1'b1;
    lsu_rsp_tag = tag;
    lsu_rsp_data = 64'h5a5a_0000_0000_a5a5;
    taken = -1;
    for (int count = 0; count < 80 && taken < 0; count++) begin
      @(edge_ahead);
      if (lsu_rsp_ready) begin
        taken = edge_count + 1 - release_base;
      end
    end
    stray_edges.push_back(taken);
    @(posedge clk);
    #0.1;
    lsu_rsp_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge rst_n);
      strays_running = 1'b1;
      for (int index = 0; index < stray_tags.size(); index++) begin
        stray_return(6'(stray_tags[index]));
      end
      strays_running = 1'b0;
    end
  end

  // status, syndrome and the four counters of the error capture unit
  logic [7:0] capture_addresses [6] = '{8'h01, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};

  task automatic read_capture(output logic [31:0] values [6]);
    for (int index = 0; index < 6; index++) begin
      ring_access(1'b0, capture_addresses[index], 32'd0, values[index]);
    end
  endtask

  task automatic wait_completions(input string where);
    int count;
    count = 0;
    while ((expect_pending.sum() with (int'(item)) != 0) && count < 60) begin
      @(negedge clk);
      count++;
    end
    for (int index = 0; index < 64; index++) begin
      if (expect_pending[index]) begin
        fail($sformatf("%s: tag %0d accepted at edge %0d after rst_n rose never completes", where, index, accept_edge[index] - release_base));
        expect_pending[index] = 1'b0;
      end
    end
  endtask

  // a low pulse on rst_n, offset after a rising edge, in traffic at every port
  // both readies are expected high from edge ready_edge after rst_n rises
  task automatic reset_pulse(input realtime offset, input realtime width, input logic [5:0] mdu_op, input int ready_edge);
    string pulse;
    string unit;
    int errors_before;
    int tag;
    int load_tag;
    int other_load_tag;
    int mdu_tag;
    int fall_edge;
    int fall_late;
    int fall_wakes;
    int dropped;
    int stream_before;
    int first_accept;
    int coming;
    int ready_from;
    int return_ready_from;
    int count;
    int loads;
    int loads_open;
    int load_tags [5];
    logic [63:0] load_data [5];
    logic answered [5];
    logic fall_quiet;
    logic registers_clear;
    request_t request;

    pulse = $sformatf("rst_n low %.2f to %.2f ns after an edge", offset, offset + width);
    if (mdu_op == OP_MUL) begin
      unit = "multiply";
    end else begin
      unit = "divide";
    end

    // top the credits up to four, since the slice ignores a pulse while it holds four
    repeat (4) begin
      credit_timer.push_back(edge_count);
    end
    wait_idle(6);

    // two loads and a store whose credits stay out, a multiply or divide, then the adds
    credit_delay = 1000000;
    requests.delete();
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd14, 32'd0, 0, ST_OK, load_tag);
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd13, 32'd8, 0, ST_OK, other_load_tag);
    issue(OP_SD, 1'b0, 1'b0, 5'd1, 5'd2, 5'd0, 32'd16, 0, ST_OK, tag);
    issue(mdu_op, 1'b0, 1'b0, 5'd2, 5'd3, 5'd15, 32'd0, 0, ST_OK, mdu_tag);
    stream_edges.delete();
    stray_tags = '{load_tag, other_load_tag};
    stray_edges.delete();
    streaming = 1'b1;
    count = 0;
    while (stream_edges.size() < 5 && count < 100) begin
      @(negedge clk);
      count++;
    end
    if (stream_edges.size() < 5) begin
      fail($sformatf("%s: %0d adds accepted before the fall, 5 expected", pulse, stream_edges.size()));
    end
    @(posedge clk);
    #(offset);
    if (requests.size() != 3 || !expect_pending[load_tag] || !expect_pending[mdu_tag]) begin
      fail($sformatf("%s: before the fall %0d of 3 requests out, load pending %b, multiply or divide pending %b", pulse, requests.size(), expect_pending[load_tag], expect_pending[mdu_tag]));
    end
    rst_n = 1'b0;
    fall_edge = edge_count;
    release_base = edge_count;
    stream_before = stream_edges.size();

    // the slice and its neighbours are reset together
    // a completion seen at this cycle's falling edge is gated off before the commit block takes it
    dropped = 0;
    for (int index = 0; index < 64; index++) begin
      if (expect_pending[index] || done_edge[index] == edge_count) begin
        if (!expect_pending[index]) begin
          completions--;
        end
        expect_pending[index] = 1'b0;
        discarded[index] = 1'b1;
        dropped++;
      end
    end
    discards += dropped;
    fall_late = late_completions;
    requests.delete();
    credit_timer.delete();
    for (int index = 0; index < 32; index++) begin
      model[index] = 64'd0;
    end

    // transfer outputs low at once
    #0.05;
    fall_quiet = !(iss_ready || iss_wake_valid || lsu_req_valid || lsu_rsp_ready || cmt_valid);
    if (!fall_quiet) begin
      fail($sformatf("%s: 50 ps after the fall iss_ready %b, iss_wake_valid %b, lsu_req_valid %b, lsu_rsp_ready %b, cmt_valid %b", pulse, iss_ready, iss_wake_valid, lsu_req_valid, lsu_rsp_ready, cmt_valid));
    end
    if (!err_alarm) begin
      fail($sformatf("%s: err_alarm cleared by the core reset", pulse));
    end
    quiet_broken = 1'b0;
    quiet = 1'b1;
    fall_wakes = wakes;
    #(width - 0.05);
    rst_n = 1'b1;
    release_base = edge_count;

    // release and register-file initialization
    ready_from = -1;
    return_ready_from = -1;
    registers_clear = 1'b0;
    do begin
      @(edge_ahead);
      coming = edge_count + 1 - release_base;
      if (iss_ready && ready_from < 0) begin
        ready_from = coming - 1;
      end
      if (lsu_rsp_ready && return_ready_from < 0) begin
        return_ready_from = coming - 1;
      end
      if (coming == ready_edge) begin
        quiet = 1'b0;
        @(negedge clk);
        errors_before = errors;
        check_registers($sformatf("%s, after edge %0d", pulse, ready_edge));
        registers_clear = errors == errors_before;
      end
    end while (coming <= ready_edge || ((ready_from < 0 || return_ready_from < 0) && coming < 80));
    quiet = 1'b0;
    if (fall_quiet && !quiet_broken) begin
      $display("- %s, with two loads, a store, a %s and adds in flight: every transfer output low 50 ps after the fall and up to edge %0d after the rise", pulse, unit, ready_edge);
    end
    if (ready_from != ready_edge || return_ready_from != ready_edge) begin
      fail($sformatf("%s: iss_ready high from edge %0d and lsu_rsp_ready from edge %0d after rst_n rose, expected %0d", pulse, ready_from, return_ready_from, ready_edge));
    end

    // adds after the reset
    count = 0;
    while (stream_edges.size() - stream_before < 8 && count < 40) begin
      @(negedge clk);
      count++;
    end
    streaming = 1'b0;
    while (stream_running || strays_running) begin
      @(negedge clk);
    end
    stray_tags.delete();

    // first acceptances after the reset
    first_accept = (stream_edges.size() > stream_before) ? stream_edges[stream_before] - release_base : -1;
    while (stray_edges.size() < 2) begin
      stray_edges.push_back(-1);
    end
    if (first_accept != ready_edge + 1 || stray_edges[0] != ready_edge + 1 || stray_edges[1] < 0) begin
      fail($sformatf("%s: first add accepted at edge %0d and the returns for the discarded loads at edges %0d and %0d after rst_n rose, expected %0d for the add and the first return", pulse, first_accept, stray_edges[0], stray_edges[1], ready_edge + 1));
    end else if (ready_from == ready_edge && return_ready_from == ready_edge && registers_clear) begin
      $display("- %s: x1 to x31 zero and both readies high from edge %0d; the add offered through the reset and the first return for a discarded load accepted at edge %0d", pulse, ready_edge, ready_edge + 1);
    end

    // every add accepted after the reset completes once
    errors_before = errors;
    wait_completions(pulse);
    if (wakes != fall_wakes || requests.size() != 0) begin
      fail($sformatf("%s: %0d wake-ups and %0d requests after the fall, none expected", pulse, wakes - fall_wakes, requests.size()));
    end
    check_registers($sformatf("%s, adds after the reset", pulse));
    if (errors == errors_before) begin
      $display("- %s: the %0d adds accepted after the reset completed once each with their results and nothing else completed; the returns for both discarded loads dropped, no wake-up or request", pulse, stream_edges.size() - stream_before);
    end

    // four credits and an empty load table after the reset
    errors_before = errors;
    loads = 0;
    for (int index = 0; index < 5; index++) begin
      answered[index] = 1'b0;
      load_data[index] = {$urandom, $urandom};
    end
    for (int index = 0; index < 5; index++) begin
      issue(OP_LD, 1'b0, 1'b0, 5'd0, 5'd0, 5'(20 + index), 32'(8 * index), 0, ST_OK, load_tags[index]);
      loads++;
      wait_idle(6);
      if (index < 4 && requests.size() != index + 1) begin
        fail($sformatf("%s: load %0d after the reset not dispatched without a credit pulse, %0d requests", pulse, index + 1, requests.size()));
        break;
      end
    end
    if (loads == 5) begin
      if (requests.size() != 4) begin
        fail($sformatf("%s: %0d requests for 5 loads without a credit pulse", pulse, requests.size()));
      end
      load_return(6'(load_tags[0]), load_data[0]);
      model[20] = load_data[0];
      answered[0] = 1'b1;
      wait_idle(6);
      if (requests.size() != 4) begin
        fail($sformatf("%s: fifth load dispatched after a load return without a credit pulse", pulse));
      end
      credit_timer.delete();
      credit_timer.push_back(edge_count);
      count = 0;
      while (requests.size() < 5 && count < 8) begin
        @(negedge clk);
        count++;
      end
      if (requests.size() != 5) begin
        fail($sformatf("%s: fifth load not dispatched after a credit pulse", pulse));
      end
    end
    if (errors == errors_before) begin
      $display("- %s: four loads dispatched after the reset without a credit pulse; the fifth waits for a credit with a load-table entry free", pulse);
    end

    // answer the loads, credits back to four
    credit_timer.delete();
    credit_delay = 3;
    repeat (4) begin
      credit_timer.push_back(edge_count);
    end
    loads_open = 0;
    for (int index = 0; index < loads; index++) begin
      loads_open += answered[index] ? 0 : 1;
    end
    count = 0;
    while (loads_open > 0 && count < 100) begin
      if (requests.size() > 0) begin
        request = requests.pop_front();
        for (int index = 0; index < loads; index++) begin
          if (!answered[index] && !request.store && request.tag == 6'(load_tags[index])) begin
            load_return(request.tag, load_data[index]);
            model[20 + index] = load_data[index];
            answered[index] = 1'b1;
            loads_open--;
          end
        end
      end else begin
        @(negedge clk);
        count++;
      end
    end
    if (loads_open > 0) begin
      fail($sformatf("%s: %0d loads after the reset never requested", pulse, loads_open));
    end
    wait_completions(pulse);

    // x1 to x31 read back through stores
    errors_before = errors;
    requests.delete();
    for (int index = 1; index < 32; index++) begin
      issue(OP_SD, 1'b0, 1'b0, 5'd0, 5'(index), 5'd0, 32'(8 * index), 0, ST_OK, tag);
      count = 0;
      while (requests.size() == 0 && count < 12) begin
        @(negedge clk);
        count++;
      end
      if (requests.size() == 0) begin
        fail($sformatf("%s: no store request for x%0d", pulse, index));
      end else begin
        request = requests.pop_front();
        if (!request.store || request.tag != 6'(tag) || request.addr != 64'(8 * index) || request.data != model[index] || request.data_res != residue(model[index])) begin
          fail($sformatf("%s: store of x%0d gives %h residue %h, expected %h residue %h", pulse, index, request.data, request.data_res, model[index], residue(model[index])));
        end
      end
    end
    wait_completions(pulse);
    if (errors == errors_before) begin
      $display("- %s: x1 to x31 read back through stores: the adds' and loads' results, zero elsewhere", pulse);
    end

    // nothing discarded completes later
    while (edge_count - fall_edge < 160) begin
      @(negedge clk);
    end
    if (late_completions == fall_late) begin
      $display("- %s: the %0d operations accepted before the reset never completed", pulse, dropped);
    end
    for (int index = 0; index < 64; index++) begin
      discarded[index] = 1'b0;
    end
  endtask

  int tag;
  int load_tag;
  int return_edge;
  int mul_tags [8];
  int first_tag;
  int last_tag;
  int held_tag;
  int start_edge;
  logic [31:0] rdata;
  logic [31:0] capture_before [6];
  logic [31:0] capture_after [6];
  int errors_before;

  initial begin
    for (int index = 0; index < 32; index++) begin
      model[index] = 64'd0;
    end
    for (int index = 0; index < 64; index++) begin
      expect_pending[index] = 1'b0;
    end

    // resets and register-file initialization
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start_edge = edge_count;
    while (!iss_ready) begin
      @(negedge clk);
    end
    $display("- iss_ready rises %0d edges after rst_n", edge_count - start_edge);
    check_registers("after initialization");

    // dependent adds at one per cycle, status 6 edges after acceptance
    alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd1, 32'd5, 6, first_tag);
    alu(OP_ADD, 1'b0, 1'b0, 5'd1, 5'd1, 5'd2, 32'd0, 6, tag);
    alu(OP_ADD, 1'b0, 1'b0, 5'd2, 5'd1, 5'd3, 32'd0, 6, tag);
    alu(OP_SUB, 1'b0, 1'b0, 5'd3, 5'd2, 5'd4, 32'd0, 6, tag);
    alu(OP_XOR, 1'b0, 1'b1, 5'd4, 5'd0, 5'd4, 32'hffff_fff0, 6, tag);
    alu(OP_ADD, 1'b1, 1'b1, 5'd4, 5'd0, 5'd5, 32'h7fff_ffff, 6, tag);
    alu(OP_OR, 1'b0, 1'b0, 5'd5, 5'd3, 5'd6, 32'd0, 6, tag);
    alu(OP_AND, 1'b0, 1'b0, 5'd6, 5'd4, 5'd7, 32'd0, 6, last_tag);
    if (accept_edge[last_tag] - accept_edge[first_tag] != 7) begin
      fail($sformatf("8 dependent operations accepted over %0d edges", accept_edge[last_tag] - accept_edge[first_tag] + 1));
    end else begin
      $display("- 8 dependent ALU operations accepted on 8 consecutive edges");
    end
    wait_idle(10);
    check_registers("dependent chain");

    // shift-dependent hold: the add waits one cycle and completes at 7
    alu(OP_SLL, 1'b0, 1'b1, 5'd3, 5'd0, 5'd8, 32'd3, 6, tag);
    alu(OP_ADD, 1'b0, 1'b0, 5'd8, 5'd1, 5'd9, 32'd0, 7, held_tag);
    if (iss_ready) begin
      fail("iss_ready high in the cycle after a held acceptance");
    end
    alu(OP_SLT, 1'b0, 1'b0, 5'd4, 5'd9, 5'd10, 32'd0, 6, tag);
    alu(OP_SRA, 1'b0, 1'b1, 5'd4, 5'd0, 5'd11, 32'd3, 6, tag);
    alu(OP_ROR, 1'b1, 1'b0, 5'd9, 5'd10, 5'd12, 32'd0, 6, tag);
    alu(OP_ADD, 1'b0, 1'b0, 5'd12, 5'd11, 5'd13, 32'd0, 7, tag);
    wait_idle(12);
    if (done_edge[held_tag] - accept_edge[held_tag] == 7) begin
      $display("- add after a shift held one cycle, status 7 edges after acceptance");
    end
    check_registers("shift hold");

    // load through its write-back pass
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd14, 32'd16, 0, ST_OK, tag);
    model[14] = 64'h0123_4567_89ab_cdef;
    repeat (5) @(negedge clk);
    if (requests.size() != 1) begin
      fail("no load request");
    end else begin
      if (requests[0].at - accept_edge[tag] != 4) begin
        fail($sformatf("load request %0d edges after acceptance", requests[0].at - accept_edge[tag]));
      end
      if (requests[0].addr != model[1] + 64'd16 || requests[0].addr_res != residue(model[1] + 64'd16) || requests[0].store || requests[0].tag != 6'(tag)) begin
        fail("load request fields");
      end
      void'(requests.pop_front());
    end
    repeat (3) @(negedge clk);
    load_return(6'(tag), model[14]);
    wait_idle(8);
    if (wake_rd_seen != 5'd14 || (done_edge[tag] - wake_edge != 5)) begin
      fail($sformatf("load wake-up rd %0d, completion %0d edges after the pass", wake_rd_seen, done_edge[tag] - wake_edge));
    end else begin
      $display("- load completes 5 edges after its write-back pass");
    end
    check_registers("load");

    // multiply through its write-back pass, then a dependent add
    issue(OP_MUL, 1'b0, 1'b0, 5'd14, 5'd9, 5'd15, 32'd0, 0, ST_OK, tag);
    model[15] = model[14] * model[9];
    issue(OP_MUL, 1'b1, 1'b0, 5'd14, 5'd9, 5'd16, 32'd0, 0, ST_OK, tag);
    model[16] = word_extend(model[14][31:0] * model[9][31:0]);
    while (expect_pending[tag]) begin
      @(negedge clk);
    end
    if (done_edge[tag] - wake_edge != 5) begin
      fail("multiply completion not 5 edges after its pass");
    end else begin
      $display("- multiply completes 5 edges after its write-back pass");
    end
    alu(OP_ADD, 1'b0, 1'b0, 5'd15, 5'd16, 5'd17, 32'd0, 6, tag);
    wait_idle(10);
    check_registers("multiply");

    // back-to-back independent multiplies: one every 64 / MUL_PASS_WIDTH cycles once the
    // second has entered the register
    for (int index = 0; index < 8; index++) begin
      issue(OP_MUL, 1'b0, 1'b0, 5'd14, 5'(index % 5 + 1), 5'(index + 20), 32'd0, 0, ST_OK, tag);
      model[index + 20] = model[14] * model[index % 5 + 1];
      mul_tags[index] = tag;
    end
    while (expect_pending[tag]) begin
      @(negedge clk);
    end
    for (int index = 1; index < 8; index++) begin
      if ((index > 1 && accept_edge[mul_tags[index]] - accept_edge[mul_tags[index-1]] != 64 / MUL_PASS_WIDTH) || done_edge[mul_tags[index]] - done_edge[mul_tags[index-1]] != 64 / MUL_PASS_WIDTH) begin
        fail($sformatf("multiply %0d accepted at %0d, done at %0d; previous at %0d, %0d", index, accept_edge[mul_tags[index]], done_edge[mul_tags[index]], accept_edge[mul_tags[index-1]], done_edge[mul_tags[index-1]]));
      end
    end
    $display("- independent multiplies accepted and completed every %0d cycles at pass width %0d", done_edge[mul_tags[7]] - done_edge[mul_tags[6]], MUL_PASS_WIDTH);
    wait_idle(4);
    check_registers("multiply stream");

    // latencies of a lone multiply and divide, from acceptance to the write-back pass
    issue(OP_MUL, 1'b0, 1'b0, 5'd14, 5'd3, 5'd20, 32'd0, 0, ST_OK, tag);
    model[20] = model[14] * model[3];
    while (expect_pending[tag]) begin
      @(negedge clk);
    end
    $display("- multiply accepted at edge a: write-back pass at a+%0d, completion at a+%0d", done_edge[tag] - 5 - accept_edge[tag], done_edge[tag] - accept_edge[tag]);
    issue(OP_DIV, 1'b0, 1'b0, 5'd14, 5'd3, 5'd20, 32'd0, 0, ST_OK, tag);
    model[20] = mdu_model(OP_DIV, 1'b0, model[14], model[3]);
    while (expect_pending[tag]) begin
      @(negedge clk);
    end
    $display("- divide accepted at edge a: write-back pass at a+%0d, completion at a+%0d", done_edge[tag] - 5 - accept_edge[tag], done_edge[tag] - accept_edge[tag]);
    wait_idle(4);

    // independent multiplies between add streams: adds are never delayed
    first_tag = -1;
    for (int index = 0; index < 16; index++) begin
      if (index % (64 / MUL_PASS_WIDTH) == 0) begin
        issue(OP_MUL, 1'b0, 1'b0, 5'd14, 5'(index % 5 + 1), 5'(index / (64 / MUL_PASS_WIDTH) + 20), 32'd0, 0, ST_OK, tag);
        model[index / (64 / MUL_PASS_WIDTH) + 20] = model[14] * model[index % 5 + 1];
      end else begin
        alu(OP_ADD, 1'b0, 1'b0, 5'(index % 5 + 1), 5'd14, 5'(index % 4 + 28), 32'd0, 6, tag);
      end
      if (first_tag < 0) begin
        first_tag = tag;
      end
    end
    while (expect_pending.sum() with (int'(item)) != 0) begin
      @(negedge clk);
    end
    $display("- 16 operations, one multiply in %0d, accepted over %0d edges; %0d slots shared so far", 64 / MUL_PASS_WIDTH, accept_edge[tag] - accept_edge[first_tag] + 1, shared_slots);
    wait_idle(4);
    check_registers("multiplies between adds");

    // a load return finds a slot in a dense operation stream
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd25, 32'd64, 0, ST_OK, load_tag);
    model[25] = 64'hfedc_ba98_7654_3210;
    repeat (8) @(negedge clk);
    fork
      begin
        load_return(6'(load_tag), model[25]);
        return_edge = edge_count;
      end
      begin
        for (int index = 0; index < 12; index++) begin
          alu(OP_ADD, 1'b0, 1'b1, 5'(index % 4 + 1), 5'd0, 5'(index % 4 + 26), 32'(index), 6, tag);
        end
      end
    join
    wait_idle(10);
    requests.delete();
    if (expect_pending[load_tag] || wake_edge - return_edge > 3) begin
      fail($sformatf("load write-back waited %0d edges in a dense stream", wake_edge - return_edge));
    end else begin
      $display("- load write-back dispatched %0d edges after its return in a dense stream", wake_edge - return_edge);
    end
    check_registers("dense stream");

    // store request with address, data and residues
    alu(OP_ADD, 1'b0, 1'b1, 5'd17, 5'd0, 5'd18, 32'd1, 6, tag);
    issue(OP_SD, 1'b0, 1'b0, 5'd2, 5'd18, 5'd0, 32'hffff_fff8, 6, ST_OK, tag);
    repeat (5) @(negedge clk);
    if (requests.size() != 1) begin
      fail("no store request");
    end else begin
      if (!requests[0].store || requests[0].addr != model[2] - 64'd8 || requests[0].addr_res != residue(model[2] - 64'd8) || requests[0].data != model[18] || requests[0].data_res != residue(model[18])) begin
        fail("store request fields");
      end else begin
        $display("- store request with address, data and both residues");
      end
      void'(requests.pop_front());
    end
    wait_idle(6);

    // every shift amount of every shift and rotate
    for (int pattern = 0; pattern < 3; pattern++) begin
      alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd1, (pattern == 0) ? 32'h8765_4321 : ((pattern == 1) ? 32'h7fff_ffff : 32'h0000_0001), 6, tag);
      alu(OP_SLL, 1'b0, 1'b1, 5'd1, 5'd0, 5'd1, 32'd32, 6, tag);
      alu(OP_ADD, 1'b0, 1'b1, 5'd1, 5'd0, 5'd1, 32'h9abc_def0 + pattern, 7, tag);
      for (int amount = 0; amount < 64; amount++) begin
        alu(OP_SLL, 1'b0, 1'b1, 5'd1, 5'd0, 5'd2, 32'(amount), -1, tag);
        alu(OP_SRL, 1'b0, 1'b1, 5'd1, 5'd0, 5'd3, 32'(amount), -1, tag);
        alu(OP_SRA, 1'b0, 1'b1, 5'd1, 5'd0, 5'd4, 32'(amount), -1, tag);
        alu(OP_ROL, 1'b0, 1'b1, 5'd1, 5'd0, 5'd5, 32'(amount), -1, tag);
        alu(OP_ROR, 1'b0, 1'b1, 5'd1, 5'd0, 5'd6, 32'(amount), -1, tag);
        alu(OP_SLL, 1'b1, 1'b1, 5'd1, 5'd0, 5'd7, 32'(amount), -1, tag);
        alu(OP_SRL, 1'b1, 1'b1, 5'd1, 5'd0, 5'd8, 32'(amount), -1, tag);
        alu(OP_SRA, 1'b1, 1'b1, 5'd1, 5'd0, 5'd9, 32'(amount), -1, tag);
        alu(OP_ROL, 1'b1, 1'b1, 5'd1, 5'd0, 5'd10, 32'(amount), -1, tag);
        alu(OP_ROR, 1'b1, 1'b1, 5'd1, 5'd0, 5'd11, 32'(amount), -1, tag);
        alu(OP_ADD, 1'b0, 1'b0, 5'd11, 5'd4, 5'd12, 32'd0, 7, tag);
      end
    end
    wait_idle(10);
    check_registers("shift sweep");
    $display("- all shift amounts of every shift and rotate and their W forms");

    random_mix(400);
    check_registers("random mix");

    // injection at the predicted residue: the next add reports ALU
    if (err_alarm) begin
      fail("alarm before any injection");
    end
    ring_access(1'b1, 8'h09, 32'h0000_0021, rdata);
    issue(OP_ADD, 1'b0, 1'b0, 5'd1, 5'd2, 5'd19, 32'd0, 6, ST_ALU, tag);
    model[19] = model[1] + model[2];
    wait_idle(10);
    if (!err_alarm) begin
      fail("no alarm after the injected error");
    end
    ring_access(1'b0, 8'h04, 32'd0, rdata);
    if (rdata[2:0] != ST_ALU || rdata[8:3] != 6'(tag) || rdata[23] != 1'b1) begin
      fail($sformatf("syndrome %h", rdata));
    end else begin
      $display("- injected predicted-residue flip detected: ALU status, alarm, syndrome %h", rdata);
    end

    // the flipped residue was stored: the next reader reports OPERAND
    issue(OP_ADD, 1'b0, 1'b0, 5'd19, 5'd0, 5'd20, 32'd0, 6, ST_OPERAND, tag);
    model[20] = model[19];
    wait_idle(10);
    if (done_status[tag] == ST_OPERAND) begin
      $display("- reader of the flipped residue reports OPERAND");
    end

    // register-file write injection: a bypassed reader passes, the stored copy fails
    ring_access(1'b1, 8'h09, 32'h0000_0012, rdata);
    issue(OP_ADD, 1'b0, 1'b0, 5'd1, 5'd2, 5'd21, 32'd0, 6, ST_OK, tag);
    model[21] = model[1] + model[2];
    alu(OP_ADD, 1'b0, 1'b0, 5'd21, 5'd0, 5'd22, 32'd0, 6, tag);
    wait_idle(6);
    issue(OP_ADD, 1'b0, 1'b0, 5'd21, 5'd0, 5'd23, 32'd0, 6, ST_OPERAND, tag);
    model[23] = model[21];
    wait_idle(8);
    if (done_status[tag] == ST_OPERAND) begin
      $display("- write injection: bypassed reader passes, stored-copy reader reports OPERAND");
    end

    // load residue injection: the loaded register fails at its next read
    ring_access(1'b1, 8'h09, 32'h0000_0044, rdata);
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd24, 32'd8, 0, ST_OK, load_tag);
    model[24] = 64'h5555_0000_aaaa_1111;
    repeat (8) @(negedge clk);
    load_return(6'(load_tag), model[24]);
    wait_idle(10);
    issue(OP_ADD, 1'b0, 1'b0, 5'd24, 5'd0, 5'd25, 32'd0, 6, ST_OPERAND, tag);
    model[25] = model[24];
    wait_idle(8);
    ring_access(1'b0, 8'h09, 32'd0, rdata);
    if (done_status[tag] == ST_OPERAND && rdata == 32'h0000_0004) begin
      $display("- load injection: loaded register reports OPERAND, arm bit cleared");
    end else begin
      fail($sformatf("load injection: status %0d, inject register %h", done_status[tag], rdata));
    end

    // pending-register breach and illegal operations
    issue(OP_LD, 1'b0, 1'b0, 5'd1, 5'd0, 5'd26, 32'd0, 0, ST_OK, load_tag);
    model[26] = 64'd77;
    issue(OP_ADD, 1'b0, 1'b0, 5'd26, 5'd1, 5'd27, 32'd0, 6, ST_INTERFACE, tag);
    issue(OP_ADD, 1'b0, 1'b1, 5'd1, 5'd0, 5'd26, 32'd1, 6, ST_INTERFACE, tag);
    issue(6'h0c, 1'b0, 1'b0, 5'd1, 5'd2, 5'd28, 32'd0, 6, ST_ILLEGAL, tag);
    issue(OP_XOR, 1'b1, 1'b0, 5'd1, 5'd2, 5'd28, 32'd0, 6, ST_ILLEGAL, tag);
    repeat (6) @(negedge clk);
    load_return(6'(load_tag), model[26]);
    wait_idle(10);
    requests.delete();
    alu(OP_ADD, 1'b0, 1'b0, 5'd26, 5'd0, 5'd27, 32'd0, 6, tag);
    wait_idle(8);
    $display("- breach reported as INTERFACE, illegal codes as ILLEGAL");
    for (int index = 19; index < 28; index++) begin
      alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'(index), 32'(index), 6, tag);
    end
    wait_idle(8);
    check_registers("after injections");

    // a multiply result corrupted after the unit's check: the write-back comparison reports
    // MDU with the result check bit, and the unit's residue is stored, so a reader fails too
    ring_access(1'b1, 8'h03, 32'h0000_0007, rdata);
    issue(OP_MUL, 1'b0, 1'b0, 5'd14, 5'd3, 5'd19, 32'd0, 0, ST_MDU, tag);
    model[19] = model[14] * model[3];
    while (!dut.u_mdu.result_valid) begin
      @(negedge clk);
    end
    force dut.u_mdu.result_data = model[19] ^ 64'h0000_0400_0000_0000;
    while (!dut.u_dispatch.mdu_result_take) begin
      @(negedge clk);
    end
    @(negedge clk);
    release dut.u_mdu.result_data;
    while (expect_pending[tag]) begin
      @(negedge clk);
    end
    wait_idle(4);
    ring_access(1'b0, 8'h04, 32'd0, rdata);
    if (rdata[2:0] != ST_MDU || rdata[8:3] != 6'(tag) || rdata[13:9] != 5'd19 || rdata[23:21] != 3'b100 || !err_alarm) begin
      fail($sformatf("write-back fault: syndrome %h, alarm %b", rdata, err_alarm));
    end
    ring_access(1'b0, 8'h07, 32'd0, rdata);
    if (rdata != 32'd1) begin
      fail($sformatf("write-back fault: MDU count %0d", rdata));
    end
    issue(OP_ADD, 1'b0, 1'b1, 5'd19, 5'd0, 5'd20, 32'd0, 6, ST_OPERAND, tag);
    wait_idle(8);
    if (done_status[tag] == ST_OPERAND) begin
      $display("- write-back fault after the unit's check: MDU status, result check bit, reader reports OPERAND");
    end
    alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd19, 32'd19, 6, tag);
    alu(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd20, 32'd20, 6, tag);
    wait_idle(8);
    check_registers("after the write-back fault");

    // core reset pulses between edges, just after one, late in a cycle and across one
    read_capture(capture_before);
    reset_pulse(0.5, 0.4, OP_MUL, 34);
    reset_pulse(0.05, 0.25, OP_DIV, 34);
    reset_pulse(1.5, 0.3, OP_MUL, 34);
    reset_pulse(1.5, 1.0, OP_DIV, 33);
    read_capture(capture_after);
    errors_before = errors;
    for (int index = 0; index < 6; index++) begin
      if (capture_after[index] != capture_before[index]) begin
        fail($sformatf("ring register %h is %h after the core resets, %h before", capture_addresses[index], capture_after[index], capture_before[index]));
      end
    end
    if (!err_alarm) begin
      fail("err_alarm low after the core resets");
    end
    if (errors == errors_before) begin
      $display("- error capture registers and err_alarm unchanged by the core resets");
    end

    if (completions + discards != issued) begin
      fail($sformatf("%0d completions and %0d discarded by core resets for %0d operations", completions, discards, issued));
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
