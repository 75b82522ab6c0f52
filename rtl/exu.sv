module exu (
  input  logic        clk,
  input  logic        rst_n,

  // issue
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [5:0]  iss_op,
  input  logic        iss_word,
  input  logic        iss_use_imm,
  input  logic [4:0]  iss_rs1,
  input  logic [4:0]  iss_rs2,
  input  logic [4:0]  iss_rd,
  input  logic [31:0] iss_imm,
  input  logic [5:0]  iss_tag,
  output logic        iss_wake_valid,
  output logic [4:0]  iss_wake_rd,

  // load-store requests
  output logic        lsu_req_valid,
  output logic        lsu_req_store,
  output logic [1:0]  lsu_req_size,
  output logic        lsu_req_unsigned,
  output logic [5:0]  lsu_req_tag,
  output logic [63:0] lsu_req_addr,
  output logic [3:0]  lsu_req_addr_res,
  output logic [63:0] lsu_req_data,
  output logic [3:0]  lsu_req_data_res,
  input  logic        lsu_req_credit,

  // load returns
  input  logic        lsu_rsp_valid,
  output logic        lsu_rsp_ready,
  input  logic [5:0]  lsu_rsp_tag,
  input  logic [63:0] lsu_rsp_data,

  // commit
  output logic        cmt_valid,
  output logic [5:0]  cmt_tag,
  output logic [2:0]  cmt_status,

  output logic        err_alarm,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout, so scan_in is open here
  assign scan_out = 8'h00;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_open;
  assign scan_in_open = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  logic core_rst_n_async;
  logic core_rst_n;
  logic ring_rst_n_async_ring;
  logic ring_rst_n_ring;
  logic ring_rst_n_core;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_pin   (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_pin   (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_async (ring_rst_n_async_ring),
    .rst_n_sync  (ring_rst_n_ring)
  );

  // the core side of the ring reset drives no transfer port
  reset_sync #(
    .PORT_GATE (1'b0)
  ) u_ring_reset_core (
    .clk         (clk),
    .rst_n_pin   (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_async (),
    .rst_n_sync  (ring_rst_n_core)
  );

  // interconnect
  logic        wake_valid;
  logic        core_in_reset;
  logic        table_full;
  logic        table_full_next;
  logic [1:0]  table_index;
  logic        load_alloc;
  logic        return_enable_next;
  logic        return_valid;
  logic        return_valid_next;
  logic [4:0]  return_rd;
  logic [5:0]  return_tag;
  logic [5:0]  return_op;
  logic [3:0]  return_flags;
  logic [63:0] return_data;
  logic        return_take;
  logic        mdu_ready;
  logic        mdu_ready_next;
  logic        mdu_result_valid;
  logic [63:0] mdu_result_data;
  logic [4:0]  mdu_result_rd;
  logic [5:0]  mdu_result_tag;
  logic        mdu_result_error;
  logic [3:0]  mdu_result_residue;
  logic        mdu_result_take;
  logic [4:0]  read_addr_a;
  logic [4:0]  read_addr_b;
  logic [3:0][4:0] read_group_a;
  logic [3:0][4:0] read_group_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic [3:0]  read_residue_a;
  logic [3:0]  read_residue_b;
  logic        rf_write_enable;
  logic [4:0]  rf_write_addr;
  logic        rf_write_init;
  logic [63:0] rf_write_data;
  logic [15:0] rf_bank_residue;

  logic        d_valid;
  logic        d_wb;
  logic        d_wb_mdu;
  logic [5:0]  d_op;
  logic        d_word;
  logic        d_free;
  logic [5:0]  d_free_op;
  logic        d_free_word;
  logic [31:0] d_imm;
  logic        d_b_imm;
  logic        d_store;
  logic        d_a_e1;
  logic        d_a_e2;
  logic        d_b_e1;
  logic        d_b_e2;
  logic [4:0]  d_rd;
  logic [5:0]  d_tag;

  logic [5:0]  e1_op;
  logic        e1_word;
  logic        e1_wb;
  logic        e1_mdu;
  logic [4:0]  e1_mdu_rd;
  logic [5:0]  e1_mdu_tag;
  logic [63:0] a_used;
  logic [63:0] b_used;
  logic [63:0] pass_data;
  logic [63:0] e1_result;
  logic        e1_carry;
  logic        e1_carry_low;

  logic        e2_valid;
  logic [5:0]  e2_op;
  logic        e2_wb;
  logic        e2_illegal;
  logic [63:0] e2_result;
  logic [3:0]  residue_a;
  logic [3:0]  residue_a_low;
  logic [3:0]  residue_b;
  logic [3:0]  residue_b_low;

  logic        w_valid;
  logic [5:0]  w_op;
  logic        w_word;
  logic        w_wb;
  logic        w_wb_mdu;
  logic        w_illegal;
  logic        w_writes;
  logic        w_reads_a;
  logic        w_reads_b;
  logic        w_load;
  logic        w_store;
  logic [5:0]  w_tag;
  logic [3:0]  w_wb_residue;
  logic [3:0]  w_residue_a;
  logic [3:0]  w_residue_a_low;
  logic [3:0]  w_residue_b;
  logic [3:0]  w_residue_b_low;
  logic        w_parity_a;
  logic        w_parity_b;
  logic [3:0]  w_residue_imm;
  logic        w_fail_a;
  logic        w_fail_b;
  logic [3:0]  w_reference_b;
  logic [63:0] w_store_data;
  logic [3:0]  pipe_residue;
  logic [3:0]  write_residue;
  logic [3:0]  address_residue;

  logic        c_valid;
  logic [5:0]  c_op;
  logic        c_word;
  logic        c_wb;
  logic        c_wb_mdu;
  logic        c_illegal;
  logic        c_breach;
  logic        c_load;
  logic        c_mdu;
  logic [4:0]  c_rd;
  logic [5:0]  c_tag;
  logic [1:0]  c_index;
  logic [3:0]  c_flags;
  logic        c_error;
  logic        table_status_valid;
  logic [1:0]  table_status_index;
  logic [3:0]  table_status_flags;

  logic        commit_valid;
  logic [4:0]  commit_rd;
  logic [5:0]  commit_op;
  logic        commit_word;
  logic [2:0]  commit_checks;
  logic        request_valid;

  logic [3:0]  inject_mask;
  logic        inject_arm_write;
  logic        inject_arm_predict;
  logic        inject_arm_load;
  logic        inject_fire_write;
  logic        inject_fire_predict;
  logic        inject_fire_load;
  logic        inject_arm_product;
  logic        inject_arm_division;
  logic        inject_arm_writeback;
  logic        inject_fire_product;
  logic        inject_fire_division;
  logic        inject_fire_writeback;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [1:0]  access_result;

  // transfer outputs fall as soon as the core reset is asserted; the two readies
  // are gated in dispatch and the LSU, so that their accepts see the same value
  assign iss_wake_valid = wake_valid && core_rst_n_async;
  assign lsu_req_valid = request_valid && core_rst_n_async;
  assign cmt_valid = commit_valid && core_rst_n_async;

  exu_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .iss_valid          (iss_valid),
    .iss_op             (iss_op),
    .iss_word           (iss_word),
    .iss_use_imm        (iss_use_imm),
    .iss_rs1            (iss_rs1),
    .iss_rs2            (iss_rs2),
    .iss_rd             (iss_rd),
    .iss_imm            (iss_imm),
    .iss_tag            (iss_tag),
    .port_enable        (core_rst_n_async),
    .iss_ready          (iss_ready),
    .wake_valid         (wake_valid),
    .wake_rd            (iss_wake_rd),
    .core_in_reset      (core_in_reset),
    .credit_return      (lsu_req_credit),
    .table_full         (table_full),
    .table_full_next    (table_full_next),
    .table_index        (table_index),
    .load_alloc         (load_alloc),
    .return_enable_next (return_enable_next),
    .return_valid          (return_valid),
    .return_valid_next     (return_valid_next),
    .return_rd             (return_rd),
    .return_tag            (return_tag),
    .return_op             (return_op),
    .return_flags          (return_flags),
    .return_take           (return_take),
    .mdu_ready          (mdu_ready),
    .mdu_ready_next     (mdu_ready_next),
    .mdu_result_valid   (mdu_result_valid),
    .mdu_result_rd      (mdu_result_rd),
    .mdu_result_tag     (mdu_result_tag),
    .mdu_result_error   (mdu_result_error),
    .mdu_result_residue (mdu_result_residue),
    .mdu_result_take    (mdu_result_take),
    .read_addr_a        (read_addr_a),
    .read_addr_b        (read_addr_b),
    .read_group_a       (read_group_a),
    .read_group_b       (read_group_b),
    .rf_write_enable    (rf_write_enable),
    .rf_write_addr      (rf_write_addr),
    .rf_write_init      (rf_write_init),
    .d_valid            (d_valid),
    .d_wb               (d_wb),
    .d_wb_mdu           (d_wb_mdu),
    .d_op               (d_op),
    .d_word             (d_word),
    .d_imm              (d_imm),
    .d_b_imm            (d_b_imm),
    .d_store            (d_store),
    .d_a_e1             (d_a_e1),
    .d_a_e2             (d_a_e2),
    .d_b_e1             (d_b_e1),
    .d_b_e2             (d_b_e2),
    .d_rd               (d_rd),
    .d_tag              (d_tag),
    .d_free             (d_free),
    .d_free_op          (d_free_op),
    .d_free_word        (d_free_word),
    .e1_valid           (),
    .e1_op              (e1_op),
    .e1_word            (e1_word),
    .e1_wb              (e1_wb),
    .e1_mdu             (e1_mdu),
    .e1_mdu_rd          (e1_mdu_rd),
    .e1_mdu_tag         (e1_mdu_tag),
    .e2_valid           (e2_valid),
    .e2_op              (e2_op),
    .e2_wb              (e2_wb),
    .e2_illegal         (e2_illegal),
    .w_valid            (w_valid),
    .w_op               (w_op),
    .w_word             (w_word),
    .w_wb               (w_wb),
    .w_wb_mdu           (w_wb_mdu),
    .w_illegal          (w_illegal),
    .w_writes           (w_writes),
    .w_reads_a          (w_reads_a),
    .w_reads_b          (w_reads_b),
    .w_load             (w_load),
    .w_store            (w_store),
    .w_tag              (w_tag),
    .w_wb_residue       (w_wb_residue),
    .c_valid            (c_valid),
    .c_op               (c_op),
    .c_word             (c_word),
    .c_wb               (c_wb),
    .c_wb_mdu           (c_wb_mdu),
    .c_illegal          (c_illegal),
    .c_breach           (c_breach),
    .c_load             (c_load),
    .c_mdu              (c_mdu),
    .c_rd               (c_rd),
    .c_tag              (c_tag),
    .c_index            (c_index),
    .c_flags            (c_flags),
    .c_error            (c_error)
  );

  exu_regfile u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (rf_write_enable),
    .write_addr     (rf_write_addr),
    .write_data     (rf_write_data),
    .write_residue  (rf_bank_residue),
    .read_addr_a    (read_addr_a),
    .read_group_a   (read_group_a),
    .read_data_a    (read_data_a),
    .read_residue_a (read_residue_a),
    .read_addr_b    (read_addr_b),
    .read_group_b   (read_group_b),
    .read_data_b    (read_data_b),
    .read_residue_b (read_residue_b)
  );

  exu_operand u_operand (
    .clk              (clk),
    .d_valid          (d_valid),
    .d_wb             (d_wb),
    .d_wb_mdu         (d_wb_mdu),
    .d_b_imm          (d_b_imm),
    .d_store          (d_store),
    .d_imm            (d_imm),
    .d_a_e1           (d_a_e1),
    .d_a_e2           (d_a_e2),
    .d_b_e1           (d_b_e1),
    .d_b_e2           (d_b_e2),
    .mdu_data         (mdu_result_data),
    .load_data        (return_data),
    .read_addr_a      (read_addr_a),
    .read_addr_b      (read_addr_b),
    .read_data_a      (read_data_a),
    .read_residue_a   (read_residue_a),
    .read_data_b      (read_data_b),
    .read_residue_b   (read_residue_b),
    .rf_write_enable  (rf_write_enable),
    .rf_write_addr    (rf_write_addr),
    .rf_write_init    (rf_write_init),
    .rf_write_data    (rf_write_data),
    .rf_write_residue (),
    .e1_result        (e1_result),
    .e2_result        (e2_result),
    .a_used           (a_used),
    .b_used           (b_used),
    .pass_data        (pass_data),
    .residue_a        (residue_a),
    .residue_a_low    (residue_a_low),
    .residue_b        (residue_b),
    .residue_b_low    (residue_b_low),
    .pipe_residue     (pipe_residue),
    .write_residue    (write_residue),
    .w_residue_a      (w_residue_a),
    .w_residue_a_low  (w_residue_a_low),
    .w_residue_b      (w_residue_b),
    .w_residue_b_low  (w_residue_b_low),
    .w_parity_a       (w_parity_a),
    .w_parity_b       (w_parity_b),
    .w_residue_imm    (w_residue_imm),
    .w_fail_a         (w_fail_a),
    .w_fail_b         (w_fail_b),
    .w_reference_b    (w_reference_b),
    .w_store_data     (w_store_data)
  );

  exu_alu u_alu (
    .clk          (clk),
    .d_valid      (d_valid),
    .d_wb         (d_wb),
    .d_op         (d_op),
    .d_word       (d_word),
    .d_free       (d_free),
    .d_free_op    (d_free_op),
    .d_free_word  (d_free_word),
    .a_used       (a_used),
    .b_used       (b_used),
    .pass_data    (pass_data),
    .e1_result    (e1_result),
    .e1_carry     (e1_carry),
    .e1_carry_low (e1_carry_low),
    .e2_valid     (e2_valid),
    .e2_result    (e2_result)
  );

  exu_checker u_checker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .e1_op               (e1_op),
    .e1_word             (e1_word),
    .e1_wb               (e1_wb),
    .a_used              (a_used),
    .b_used              (b_used),
    .e2_op               (e2_op),
    .e2_wb               (e2_wb),
    .e2_illegal          (e2_illegal),
    .e1_result           (e1_result),
    .e1_carry            (e1_carry),
    .e1_carry_low        (e1_carry_low),
    .residue_a           (residue_a),
    .residue_a_low       (residue_a_low),
    .residue_b           (residue_b),
    .residue_b_low       (residue_b_low),
    .w_valid             (w_valid),
    .w_op                (w_op),
    .w_word              (w_word),
    .w_wb                (w_wb),
    .w_wb_mdu            (w_wb_mdu),
    .w_illegal           (w_illegal),
    .w_writes            (w_writes),
    .w_reads_a           (w_reads_a),
    .w_reads_b           (w_reads_b),
    .w_residue_a         (w_residue_a),
    .w_residue_a_low     (w_residue_a_low),
    .w_residue_b         (w_residue_b),
    .w_residue_b_low     (w_residue_b_low),
    .w_parity_a          (w_parity_a),
    .w_parity_b          (w_parity_b),
    .w_residue_imm       (w_residue_imm),
    .w_fail_a            (w_fail_a),
    .w_fail_b            (w_fail_b),
    .w_wb_residue        (w_wb_residue),
    .e2_result           (e2_result),
    .write_init          (rf_write_init),
    .pipe_residue        (pipe_residue),
    .write_residue       (write_residue),
    .bank_residue        (rf_bank_residue),
    .address_residue     (address_residue),
    .inject_mask         (inject_mask),
    .inject_arm_write    (inject_arm_write),
    .inject_arm_predict  (inject_arm_predict),
    .inject_arm_load     (inject_arm_load),
    .inject_arm_writeback (inject_arm_writeback),
    .inject_fire_write   (inject_fire_write),
    .inject_fire_predict (inject_fire_predict),
    .inject_fire_load    (inject_fire_load),
    .inject_fire_writeback (inject_fire_writeback),
    .c_valid             (c_valid),
    .c_op                (c_op),
    .c_word              (c_word),
    .c_wb                (c_wb),
    .c_wb_mdu            (c_wb_mdu),
    .c_illegal           (c_illegal),
    .c_breach            (c_breach),
    .c_load              (c_load),
    .c_mdu               (c_mdu),
    .c_rd                (c_rd),
    .c_tag               (c_tag),
    .c_index             (c_index),
    .c_flags             (c_flags),
    .c_error             (c_error),
    .table_status_valid  (table_status_valid),
    .table_status_index  (table_status_index),
    .table_status_flags  (table_status_flags),
    .cmt_valid           (commit_valid),
    .cmt_tag             (cmt_tag),
    .cmt_status          (cmt_status),
    .cmt_rd              (commit_rd),
    .cmt_op              (commit_op),
    .cmt_word            (commit_word),
    .cmt_checks          (commit_checks)
  );

  exu_mdu u_mdu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_valid  (e1_mdu),
    .start_func   (e1_op[2:0]),
    .start_word   (e1_word),
    .start_rd     (e1_mdu_rd),
    .start_tag    (e1_mdu_tag),
    .start_a      (a_used),
    .start_b      (b_used),
    .res_a        (residue_a),
    .res_b        (residue_b),
    .res_a_low    (residue_a_low),
    .res_b_low    (residue_b_low),
    .ready        (mdu_ready),
    .ready_next   (mdu_ready_next),
    .result_valid (mdu_result_valid),
    .result_data  (mdu_result_data),
    .result_residue (mdu_result_residue),
    .result_rd    (mdu_result_rd),
    .result_tag   (mdu_result_tag),
    .result_error (mdu_result_error),
    .result_take  (mdu_result_take),
    .inject_mask  (inject_mask),
    .inject_arm_product (inject_arm_product),
    .inject_arm_division (inject_arm_division),
    .inject_fire_product (inject_fire_product),
    .inject_fire_division (inject_fire_division)
  );

  exu_lsu u_lsu (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .alloc_valid        (load_alloc),
    .alloc_tag          (d_tag),
    .alloc_rd           (d_rd),
    .alloc_op           (d_op),
    .alloc_index        (table_index),
    .table_full         (table_full),
    .table_full_next    (table_full_next),
    .status_valid       (table_status_valid),
    .status_index       (table_status_index),
    .status_flags       (table_status_flags),
    .rsp_valid          (lsu_rsp_valid),
    .rsp_tag            (lsu_rsp_tag),
    .rsp_data           (lsu_rsp_data),
    .port_enable        (core_rst_n_async),
    .rsp_ready          (lsu_rsp_ready),
    .return_enable_next (return_enable_next),
    .return_valid          (return_valid),
    .return_valid_next     (return_valid_next),
    .return_rd             (return_rd),
    .return_tag            (return_tag),
    .return_op             (return_op),
    .return_flags          (return_flags),
    .return_data           (return_data),
    .return_take           (return_take),
    .req_load           (w_valid && w_load),
    .req_store_in       (w_valid && w_store),
    .req_op             (w_op[2:0]),
    .req_tag_in         (w_tag),
    .req_addr_in        (e2_result),
    .req_addr_res_in    (address_residue),
    .req_data_in        (w_store_data),
    .req_data_res_in    (w_reference_b),
    .req_valid          (request_valid),
    .req_store          (lsu_req_store),
    .req_size           (lsu_req_size),
    .req_unsigned       (lsu_req_unsigned),
    .req_tag            (lsu_req_tag),
    .req_addr           (lsu_req_addr),
    .req_addr_res       (lsu_req_addr_res),
    .req_data           (lsu_req_data),
    .req_data_res       (lsu_req_data_res)
  );

  exu_errcap u_errcap (
    .clk                 (clk),
    .rst_n               (ring_rst_n_core),
    .node_id             (ring_node_id),
    .core_in_reset       (core_in_reset),
    .cmt_valid           (commit_valid),
    .cmt_tag             (cmt_tag),
    .cmt_status          (cmt_status),
    .cmt_rd              (commit_rd),
    .cmt_op              (commit_op),
    .cmt_word            (commit_word),
    .cmt_checks          (commit_checks),
    .inject_mask         (inject_mask),
    .inject_arm_write    (inject_arm_write),
    .inject_arm_predict  (inject_arm_predict),
    .inject_arm_load     (inject_arm_load),
    .inject_arm_product  (inject_arm_product),
    .inject_arm_division (inject_arm_division),
    .inject_arm_writeback (inject_arm_writeback),
    .inject_fire_write   (inject_fire_write),
    .inject_fire_predict (inject_fire_predict),
    .inject_fire_load    (inject_fire_load),
    .inject_fire_product (inject_fire_product),
    .inject_fire_division (inject_fire_division),
    .inject_fire_writeback (inject_fire_writeback),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .access_result       (access_result),
    .err_alarm           (err_alarm)
  );

  exu_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_ring),
    .ring_rst_n_async (ring_rst_n_async_ring),
    .node_id          (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_frame    (ring_in_frame),
    .ring_out_valid   (ring_out_valid),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .core_rst_n       (ring_rst_n_core),
    .core_in_reset    (core_in_reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_result    (access_result)
  );

endmodule
