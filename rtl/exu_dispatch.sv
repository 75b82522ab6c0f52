module exu_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  // issue
  input  logic        iss_valid,
  input  logic [5:0]  iss_op,
  input  logic        iss_word,
  input  logic        iss_use_imm,
  input  logic [4:0]  iss_rs1,
  input  logic [4:0]  iss_rs2,
  input  logic [4:0]  iss_rd,
  input  logic [31:0] iss_imm,
  input  logic [5:0]  iss_tag,
  input  logic        port_enable,
  output logic        iss_ready,
  output logic        wake_valid,
  output logic [4:0]  wake_rd,
  output logic        core_in_reset,

  // credits and outstanding loads
  input  logic        credit_return,
  input  logic        table_full,
  input  logic        table_full_next,
  input  logic [1:0]  table_index,
  output logic        load_alloc,
  output logic        return_enable_next,

  // waiting load return
  input  logic        return_valid,
  input  logic        return_valid_next,
  input  logic [4:0]  return_rd,
  input  logic [5:0]  return_tag,
  input  logic [5:0]  return_op,
  input  logic [3:0]  return_flags,
  output logic        return_take,

  // multiply and divide unit
  input  logic        mdu_ready,
  input  logic        mdu_ready_next,
  input  logic        mdu_result_valid,
  input  logic [4:0]  mdu_result_rd,
  input  logic [5:0]  mdu_result_tag,
  input  logic        mdu_result_error,
  input  logic [3:0]  mdu_result_residue,
  output logic        mdu_result_take,

  // register file
  output logic [4:0]  read_addr_a,
  output logic [4:0]  read_addr_b,
  output logic [3:0][4:0] read_group_a,
  output logic [3:0][4:0] read_group_b,
  output logic        rf_write_enable,
  output logic [4:0]  rf_write_addr,
  output logic        rf_write_init,

  // dispatch slot
  output logic        d_valid,
  output logic        d_wb,
  output logic        d_wb_mdu,
  output logic [5:0]  d_op,
  output logic        d_word,
  output logic [31:0] d_imm,
  output logic        d_b_imm,
  output logic        d_store,
  output logic        d_a_e1,
  output logic        d_a_e2,
  output logic        d_b_e1,
  output logic        d_b_e2,
  output logic [4:0]  d_rd,
  output logic [5:0]  d_tag,
  output logic        d_free,
  output logic [5:0]  d_free_op,
  output logic        d_free_word,

  // first execute stage
  output logic        e1_valid,
  output logic [5:0]  e1_op,
  output logic        e1_word,
  output logic        e1_wb,
  output logic        e1_mdu,
  output logic [4:0]  e1_mdu_rd,
  output logic [5:0]  e1_mdu_tag,

  // second execute stage
  output logic        e2_valid,
  output logic [5:0]  e2_op,
  output logic        e2_wb,
  output logic        e2_illegal,

  // write stage
  output logic        w_valid,
  output logic [5:0]  w_op,
  output logic        w_word,
  output logic        w_wb,
  output logic        w_wb_mdu,
  output logic        w_illegal,
  output logic        w_writes,
  output logic        w_reads_a,
  output logic        w_reads_b,
  output logic        w_load,
  output logic        w_store,
  output logic [5:0]  w_tag,
  output logic [3:0]  w_wb_residue,

  // check stage
  output logic        c_valid,
  output logic [5:0]  c_op,
  output logic        c_word,
  output logic        c_wb,
  output logic        c_wb_mdu,
  output logic        c_illegal,
  output logic        c_breach,
  output logic        c_load,
  output logic        c_mdu,
  output logic [4:0]  c_rd,
  output logic [5:0]  c_tag,
  output logic [1:0]  c_index,
  output logic [3:0]  c_flags,
  output logic        c_error
);

  import exu_pkg::*;

  localparam logic [2:0] CREDITS = 3'd4;
  localparam logic [3:0] MDU_SLOTS = 4'd8;

  // decode of the offered operation
  logic in_legal;
  logic in_mdu;
  logic in_mem;
  logic in_load;
  logic in_store;
  logic in_late;
  logic in_reads_b;
  logic in_writes;

  assign in_legal = op_legal(iss_op, iss_word);
  assign in_mdu = in_legal && (iss_op[5:4] == GROUP_MDU);
  assign in_mem = in_legal && (iss_op[5:4] == GROUP_MEM);
  assign in_load = in_mem && !iss_op[3];
  assign in_store = in_mem && iss_op[3];
  assign in_late = in_legal && ((iss_op == OP_SLL) || (iss_op == OP_SLT) || (iss_op == OP_SLTU) || (iss_op == OP_SRL) || (iss_op == OP_SRA) || (iss_op == OP_ROL) || (iss_op == OP_ROR));
  assign in_reads_b = in_store || (in_legal && !in_mem && !iss_use_imm);
  assign in_writes = in_legal && !in_store && (iss_rd != 5'd0);

  // operation register
  logic        op_valid_q;
  logic [5:0]  op_code_q;
  logic        op_word_q;
  logic        op_b_imm_q;
  logic [4:0]  op_rs1_q;
  logic [4:0]  op_rs2_q;
  logic [4:0]  op_rd_q;
  logic [31:0] op_imm_q;
  logic [5:0]  op_tag_q;
  logic        op_illegal_q;
  logic        op_mdu_q;
  logic        op_mem_q;
  logic        op_load_q;
  logic        op_store_q;
  logic        op_late_q;
  logic        op_reads_b_q;
  logic        op_writes_q;
  logic        op_breach_q;

  logic        ready_q;
  logic        accept;
  logic        dispatch_op;

  assign iss_ready = ready_q && port_enable;
  assign accept = iss_valid && iss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else if (accept) begin
      op_valid_q <= 1'b1;
    end else if (dispatch_op) begin
      op_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_code_q <= iss_op;
      op_word_q <= iss_word;
      op_b_imm_q <= iss_use_imm || in_mem;
      op_rs1_q <= iss_rs1;
      op_rs2_q <= iss_rs2;
      op_rd_q <= iss_rd;
      op_imm_q <= iss_imm;
      op_tag_q <= iss_tag;
      op_illegal_q <= !in_legal;
      op_mdu_q <= in_mdu;
      op_mem_q <= in_mem;
      op_load_q <= in_load;
      op_store_q <= in_store;
      op_late_q <= in_late && in_writes;
      op_reads_b_q <= in_reads_b;
      op_writes_q <= in_writes;
    end
  end

  // pending registers
  logic [31:0] pending_q;
  logic        breach_now;

  assign breach_now = (!op_illegal_q && pending_q[op_rs1_q]) || (op_reads_b_q && pending_q[op_rs2_q]) || (op_writes_q && pending_q[op_rd_q]);

  // a wake-up sampled while the operation waits does not excuse it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_breach_q <= 1'b0;
    end else if (accept) begin
      op_breach_q <= 1'b0;
    end else if (op_valid_q) begin
      op_breach_q <= op_breach_q || breach_now;
    end
  end

  // stage registers
  logic [4:0] e1_rd;
  logic       e1_late_q;
  logic       e1_writes_q;
  logic       e1_mdu_q;
  logic       e2_writes_q;
  logic [4:0] e2_rd_q;
  logic [4:0] w_rd_q;

  // resources
  logic [2:0] credits_q;
  logic [3:0] mdu_count_q;
  logic       init_busy_q;
  logic [4:0] init_index_q;

  // dispatch select
  logic hold;
  logic mdu_block;
  logic mem_block;
  logic load_block;
  logic op_free;
  logic slot_closed;
  logic dispatch_wb;
  logic mdu_pop;
  logic return_owed_q;

  assign mdu_block = op_mdu_q && !(mdu_ready && !e1_mdu_q && (mdu_count_q != MDU_SLOTS));
  assign mem_block = op_mem_q && (credits_q == 3'd0);
  assign load_block = op_load_q && table_full;
  assign op_free = op_valid_q && !init_busy_q && !hold && !mem_block && !load_block;
  assign dispatch_op = op_free && !mdu_block;

  // A multiply/divide result also takes the slot of a multiply/divide operation, which writes
  // nothing and completes nothing in its own pass. The take is decided without the unit's
  // ready, so that no path runs from the unit's state through dispatch back into the unit.
  assign slot_closed = op_free && !op_mdu_q;
  assign mdu_result_take = !init_busy_q && mdu_result_valid && !slot_closed && !(return_owed_q && return_valid);
  assign return_take = !init_busy_q && return_valid && (!mdu_result_valid || return_owed_q) && !dispatch_op;
  assign dispatch_wb = mdu_result_take || return_take;
  assign load_alloc = dispatch_op && op_load_q;
  assign mdu_pop = c_valid && c_wb && c_wb_mdu;

  // a return that lost a bubble to a multiply/divide result takes the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_owed_q <= 1'b0;
    end else if (return_take) begin
      return_owed_q <= 1'b0;
    end else if (return_valid && mdu_result_take && !dispatch_op) begin
      return_owed_q <= 1'b1;
    end
  end

  // credits saturate at four
  logic       credit_take;
  logic [3:0] credits_sum;
  logic [2:0] credits_next;

  assign credit_take = dispatch_op && op_mem_q;
  assign credits_sum = {1'b0, credits_q} - {3'd0, credit_take} + {3'd0, credit_return};
  assign credits_next = (credits_sum > {1'b0, CREDITS}) ? CREDITS : credits_sum[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDITS;
    end else begin
      credits_q <= credits_next;
    end
  end

  // multiply and divide operations between dispatch and completion, at most
  // the depth of the checker's status queue
  logic [3:0] mdu_count_next;

  assign mdu_count_next = mdu_count_q + {3'd0, dispatch_op && op_mdu_q} - {3'd0, mdu_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdu_count_q <= 4'd0;
    end else begin
      mdu_count_q <= mdu_count_next;
    end
  end

  // register-file initialization
  logic init_busy_next;

  assign init_busy_next = init_busy_q && (init_index_q != 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      init_index_q <= 5'd1;
    end else if (init_busy_q) begin
      init_busy_q <= init_busy_next;
      init_index_q <= init_index_q + 5'd1;
    end
  end

  assign core_in_reset = !rst_n || init_busy_q;
  assign return_enable_next = !init_busy_next;

  // ready for the next edge
  logic       next_valid;
  logic       next_mdu;
  logic       next_mem;
  logic       next_load;
  logic       next_hold;
  logic       next_mdu_ready;
  logic       next_advance;
  logic       next_mdu_wait;
  logic       next_wb_wait;
  logic       ready_next;

  assign next_valid = accept || (op_valid_q && !dispatch_op);
  assign next_mdu = accept ? in_mdu : op_mdu_q;
  assign next_mem = accept ? in_mem : op_mem_q;
  assign next_load = accept ? in_load : op_load_q;
  assign next_hold = accept && dispatch_op && op_late_q && ((in_legal && (iss_rs1 == op_rd_q)) || (in_reads_b && (iss_rs2 == op_rd_q)));
  assign next_mdu_ready = mdu_ready_next && !(dispatch_op && op_mdu_q) && (mdu_count_next != MDU_SLOTS);
  assign next_advance = !next_hold && !(next_mdu && !next_mdu_ready) && !(next_mem && (credits_next == 3'd0)) && !(next_load && table_full_next);
  assign next_mdu_wait = mdu_result_valid && !mdu_result_take;

  // a waiting result leaves with a multiply/divide operation, a load return needs a bubble
  assign next_wb_wait = return_valid_next || (next_mdu_wait && !next_mdu);
  assign ready_next = !init_busy_next && (!next_valid || (next_advance && !next_wb_wait));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // wake-up and pending bits
  logic [4:0] wb_rd;

  assign wb_rd = mdu_result_take ? mdu_result_rd : return_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      wake_rd <= 5'd0;
    end else begin
      wake_valid <= dispatch_wb;
      if (dispatch_wb) begin
        wake_rd <= wb_rd;
      end
    end
  end

  // the wake-up clears first, so a new load to the same register keeps it pending
  logic [31:0] pending_clear;
  logic [31:0] pending_set;

  always_comb begin
    pending_clear = 32'd0;
    pending_set = 32'd0;
    if (wake_valid) begin
      pending_clear[wake_rd] = 1'b1;
    end
    if (dispatch_op && op_writes_q && (op_load_q || op_mdu_q)) begin
      pending_set[op_rd_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 32'd0;
    end else begin
      pending_q <= ((pending_q & ~pending_clear) | pending_set) & 32'hffff_fffe;
    end
  end

  // register file
  assign read_addr_a = op_rs1_q;
  assign read_addr_b = op_rs2_q;
  assign rf_write_enable = init_busy_q || (w_valid && w_writes);
  assign rf_write_addr = init_busy_q ? init_index_q : w_rd_q;
  assign rf_write_init = init_busy_q;

  // dispatch slot contents
  logic d_illegal;
  logic d_mdu;
  logic d_load;
  logic d_late;
  logic d_writes;
  logic d_reads_a;
  logic d_reads_b;
  logic d_breach;

  // operation fields come from the operation when one is dispatched; destination and tag,
  // which the write and the completion use, from the pass when one is dispatched
  assign d_valid = dispatch_op || dispatch_wb;

  // the operation register as the ALU's function copies take it: op_free alone, without the
  // multiply/divide unit's ready, is the dispatch of every operation that the ALU computes
  assign d_free = op_free;
  assign d_free_op = op_code_q;
  assign d_free_word = op_word_q;
  assign d_wb = dispatch_wb;
  assign d_wb_mdu = mdu_result_take;
  assign d_op = dispatch_op ? op_code_q : (mdu_result_take ? {GROUP_MDU, 4'd0} : return_op);
  assign d_word = dispatch_op && op_word_q;
  assign d_imm = op_imm_q;
  assign d_b_imm = op_b_imm_q;
  assign d_store = dispatch_op && op_store_q;
  assign d_rd = dispatch_wb ? wb_rd : op_rd_q;
  assign d_tag = dispatch_wb ? (mdu_result_take ? mdu_result_tag : return_tag) : op_tag_q;
  assign d_illegal = dispatch_op && op_illegal_q;
  assign d_mdu = dispatch_op && op_mdu_q;
  assign d_load = dispatch_op && op_load_q;
  assign d_late = dispatch_op && op_late_q;
  assign d_writes = dispatch_wb ? (wb_rd != 5'd0) : (op_writes_q && !op_load_q && !op_mdu_q);
  assign d_reads_a = dispatch_op && !op_illegal_q;
  assign d_reads_b = dispatch_op && op_reads_b_q;
  assign d_breach = dispatch_op && (op_breach_q || breach_now);

  // compares of the operation's sources with E1's destination, formed an edge ahead from the
  // next contents of both registers. The hold depends on them, and the take of a multiply/divide
  // result depends on the hold and reaches every register of the unit in the same cycle.
  logic [4:0] rs1_next;
  logic [4:0] rs2_next;
  logic [4:0] e1_rd_next;
  logic       a_e1_match_q;
  logic       b_e1_match_q;

  assign rs1_next = accept ? iss_rs1 : op_rs1_q;
  assign rs2_next = accept ? iss_rs2 : op_rs2_q;
  assign e1_rd_next = d_valid ? d_rd : e1_rd;

  always_ff @(posedge clk) begin
    a_e1_match_q <= (rs1_next == e1_rd_next);
    b_e1_match_q <= (rs2_next == e1_rd_next);
  end

  // copies of the two low read address bits, which select the first read-mux levels, one for
  // each 16-bit group of the register file's data bits and kept apart through synthesis: bit 0
  // alone fans out to over 800 read-mux gates across the whole die
  for (genvar group = 0; group < 4; group++) begin : g_read
    (* keep *) logic [1:0] rs1_copy_q;
    (* keep *) logic [1:0] rs2_copy_q;

    always_ff @(posedge clk) begin
      rs1_copy_q <= rs1_next[1:0];
      rs2_copy_q <= rs2_next[1:0];
    end

    assign read_group_a[group] = {op_rs1_q[4:2], rs1_copy_q};
    assign read_group_b[group] = {op_rs2_q[4:2], rs2_copy_q};
  end

  assign hold = e1_valid && e1_late_q && ((!op_illegal_q && a_e1_match_q) || (op_reads_b_q && b_e1_match_q));

  // bypass compares, nearest producer first
  assign d_a_e1 = e1_valid && e1_writes_q && a_e1_match_q;
  assign d_a_e2 = e2_valid && e2_writes_q && (e2_rd_q == op_rs1_q);
  assign d_b_e1 = e1_valid && e1_writes_q && b_e1_match_q;
  assign d_b_e2 = e2_valid && e2_writes_q && (e2_rd_q == op_rs2_q);

  // first execute stage
  logic [5:0] e1_tag;
  logic       e1_illegal_q;
  logic       e1_store_q;
  logic       e1_wb_mdu_q;
  logic       e1_load_q;
  logic       e1_reads_a_q;
  logic       e1_reads_b_q;
  logic       e1_breach_q;
  logic [1:0] e1_index_q;
  logic [3:0] e1_flags_q;
  logic       e1_error_q;
  logic [3:0] e1_residue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= d_valid;
    end
  end

  // kept apart from the equal select and control copies, which sit at their bits, so that the
  // stage's own readers are not driven from one end of the slices
  (* keep *) logic e1_word_q;
  (* keep *) logic e1_wb_q;

  assign e1_word = e1_word_q;
  assign e1_wb = e1_wb_q;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      e1_op <= d_op;
      e1_word_q <= d_word;
      e1_wb_q <= d_wb;
      e1_wb_mdu_q <= d_wb_mdu;
      e1_store_q <= d_store;
      e1_rd <= d_rd;
      e1_tag <= d_tag;
      e1_illegal_q <= d_illegal;
      e1_load_q <= d_load;
      e1_late_q <= d_late;
      e1_writes_q <= d_writes;
      e1_reads_a_q <= d_reads_a;
      e1_reads_b_q <= d_reads_b;
      e1_breach_q <= d_breach;
      e1_index_q <= table_index;
      e1_flags_q <= return_flags;
      e1_error_q <= mdu_result_error;
      e1_residue_q <= mdu_result_residue;
    end
  end

  // destination and tag of a multiply/divide operation, for the unit's start
  always_ff @(posedge clk) begin
    if (d_mdu) begin
      e1_mdu_rd <= op_rd_q;
      e1_mdu_tag <= op_tag_q;
    end
  end

  // start of the multiply and divide unit, cleared by a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_mdu_q <= 1'b0;
    end else begin
      e1_mdu_q <= d_valid && d_mdu;
    end
  end

  assign e1_mdu = e1_mdu_q;

  // second execute stage
  logic       e2_word_q;
  logic       e2_wb_mdu_q;
  logic       e2_store_q;
  logic       e2_mdu_q;
  logic       e2_load_q;
  logic       e2_reads_a_q;
  logic       e2_reads_b_q;
  logic       e2_breach_q;
  logic [5:0] e2_tag_q;
  logic [1:0] e2_index_q;
  logic [3:0] e2_flags_q;
  logic       e2_error_q;
  logic [3:0] e2_residue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_op <= e1_op;
      e2_word_q <= e1_word;
      e2_wb <= e1_wb;
      e2_wb_mdu_q <= e1_wb_mdu_q;
      e2_store_q <= e1_store_q;
      e2_mdu_q <= e1_mdu_q;
      e2_rd_q <= e1_rd;
      e2_tag_q <= e1_tag;
      e2_illegal <= e1_illegal_q;
      e2_load_q <= e1_load_q;
      e2_writes_q <= e1_writes_q;
      e2_reads_a_q <= e1_reads_a_q;
      e2_reads_b_q <= e1_reads_b_q;
      e2_breach_q <= e1_breach_q;
      e2_index_q <= e1_index_q;
      e2_flags_q <= e1_flags_q;
      e2_error_q <= e1_error_q;
      e2_residue_q <= e1_residue_q;
    end
  end

  // write stage
  logic       w_mdu_q;
  logic       w_breach_q;
  logic [1:0] w_index_q;
  logic [3:0] w_flags_q;
  logic       w_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      w_op <= e2_op;
      w_word <= e2_word_q;
      w_wb <= e2_wb;
      w_wb_mdu <= e2_wb_mdu_q;
      w_store <= e2_store_q;
      w_mdu_q <= e2_mdu_q;
      w_rd_q <= e2_rd_q;
      w_tag <= e2_tag_q;
      w_illegal <= e2_illegal;
      w_load <= e2_load_q;
      w_writes <= e2_writes_q;
      w_reads_a <= e2_reads_a_q;
      w_reads_b <= e2_reads_b_q;
      w_breach_q <= e2_breach_q;
      w_index_q <= e2_index_q;
      w_flags_q <= e2_flags_q;
      w_error_q <= e2_error_q;
      w_wb_residue <= e2_residue_q;
    end
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      c_op <= w_op;
      c_word <= w_word;
      c_wb <= w_wb;
      c_wb_mdu <= w_wb_mdu;
      c_mdu <= w_mdu_q;
      c_rd <= w_rd_q;
      c_tag <= w_tag;
      c_illegal <= w_illegal;
      c_load <= w_load;
      c_breach <= w_breach_q;
      c_index <= w_index_q;
      c_flags <= w_flags_q;
      c_error <= w_error_q;
    end
  end

endmodule
