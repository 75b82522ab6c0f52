module exu_model_test;

  import exu_pkg::*;
  import exu_model_pkg::*;

  localparam logic [63:0] ONES = 64'hffff_ffff_ffff_ffff;
  localparam logic [63:0] TOP = 64'h8000_0000_0000_0000;

  exu_model model;
  int checks;
  int failures;
  logic [5:0] next_tag;

  function automatic void check(string name, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endfunction

  function automatic logic [5:0] take_tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic logic [31:0] ring_read(logic [7:0] address);
    logic [1:0] result;
    logic [31:0] data;
    model.ring_access(1'b0, address, 32'd0, 1'b0, result, data);
    check($sformatf("ring read %h result", address), 64'(result), 64'd0);
    return data;
  endfunction

  function automatic void ring_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] result;
    logic [31:0] read_data;
    model.ring_access(1'b1, address, data, 1'b0, result, read_data);
    check($sformatf("ring write %h result", address), 64'(result), 64'd0);
    check($sformatf("ring write %h data", address), 64'(read_data), 64'd0);
  endfunction

  // edge of the head operation's write-back pass, with the stream offered in every cycle after it
  function automatic longint first_pass(exu_slot_model slots, longint first, int limit, logic [5:0] head,
                                        logic [5:0] stream, int stream_length, longint return_at,
                                        output longint low_edge, output longint last_accept);
    int sent;
    bit accept;
    sent = 0;
    low_edge = -1;
    last_accept = -1;
    for (longint edge_number = first; edge_number < first + longint'(limit); edge_number++) begin
      accept = slots.ready && sent <= stream_length;
      slots.step(edge_number, accept, sent == 0 ? head : stream, 1'b0, 1'b0, 5'(1 + sent % 8), 5'(2 + sent % 7),
                 5'(16 + sent % 10), 6'(sent), 1'b0, edge_number == return_at, 6'd0);
      if (accept) begin
        sent++;
        last_accept = edge_number;
      end
      if (!slots.ready && low_edge < 0) begin
        low_edge = edge_number;
      end
      if (slots.wake_valid && slots.wake_tag == 6'd0) begin
        return edge_number;
      end
    end
    return -1;
  endfunction

  // write-back pass edges of the first three of a list offered in every cycle
  function automatic bit list_passes(exu_slot_model slots, int limit, logic [5:0] operations[$], longint return_at,
                                        output longint pass_edges[3]);
    int sent;
    bit accept;
    sent = 0;
    pass_edges = '{-1, -1, -1};
    for (longint edge_number = 0; edge_number < longint'(limit); edge_number++) begin
      accept = slots.ready && sent < operations.size();
      slots.step(edge_number, accept, accept ? operations[sent] : OP_ADD, 1'b0, 1'b0, 5'(1 + sent % 8), 5'(2 + sent % 7),
                 5'(16 + sent % 10), 6'(sent), 1'b0, edge_number == return_at, 6'd0);
      if (accept) begin
        sent++;
      end
      if (slots.wake_valid && slots.wake_tag < 6'd3) begin
        pass_edges[int'(slots.wake_tag)] = edge_number;
      end
    end
    return pass_edges[0] >= 0 && pass_edges[1] >= 0 && pass_edges[2] >= 0;
  endfunction

  // accept, check status, complete
  function automatic logic [2:0] run(logic [5:0] op, logic word, logic use_imm, logic [4:0] rs1,
                                     logic [4:0] rs2, logic [4:0] rd, logic [31:0] imm,
                                     bit stored_a = 1, bit stored_b = 1);
    logic [5:0] tag;
    logic [2:0] status;
    tag = take_tag();
    model.accept(op, word, use_imm, rs1, rs2, rd, imm, tag, stored_a, stored_b);
    if (op[5:4] == GROUP_MDU && op_legal(op, word)) begin
      model.wake(rd);
    end
    if (!model.expected_status(tag, status)) begin
      check("status known", 64'd0, 64'd1);
    end
    model.commit(tag, status);
    return status;
  endfunction

  // a load whose return sets rd to value
  function automatic void load_value(logic [4:0] rd, logic [63:0] value);
    logic [5:0] tag;
    logic [2:0] status;
    lsu_request_t request;
    tag = take_tag();
    model.accept(OP_LD, 1'b0, 1'b1, 5'd0, 5'd0, rd, 32'd0, tag);
    void'(model.next_request(request));
    model.load_return(tag, value);
    model.wake(rd);
    void'(model.expected_status(tag, status));
    model.commit(tag, status);
    model.credit_return();
  endfunction

  // x1 op x2 into x3
  function automatic void check_operation(string name, logic [5:0] op, logic word, logic [63:0] a, logic [63:0] b,
                                          logic [63:0] expected);
    logic [2:0] status;
    load_value(5'd1, a);
    load_value(5'd2, b);
    status = run(op, word, 1'b0, 5'd1, 5'd2, 5'd3, 32'd0);
    check({name, " result"}, model.reg_data(3), expected);
    check({name, " residue"}, 64'(model.reg_residue(3)), expected % 15);
    check({name, " status"}, 64'(status), 64'(ST_OK));
  endfunction

  logic [2:0] status;
  logic [5:0] tag;
  logic [5:0] second_tag;
  lsu_request_t request;
  logic [31:0] value;
  logic [1:0] result;
  int count;

  initial begin
    checks = 0;
    failures = 0;
    next_tag = 6'd0;
    model = new(4'd9);

    // residues
    check("residue ones", 64'(residue_of(ONES)), 64'd0);
    check("residue 2^63", 64'(residue_of(TOP)), 64'd8);
    check("residue 15", 64'(residue_of(64'd15)), 64'd0);
    check("residue 14", 64'(residue_of(64'd14)), 64'd14);
    check("residue 16", 64'(residue_of(64'h10)), 64'd1);
    check("residue word sign", 64'(residue_of(64'hffff_ffff_8000_0000)), 64'd8);
    check("residue word", 64'(residue_of(64'h8000_0000)), 64'd8);
    check("residue digits", 64'(residue_of(64'h0123_4567_89ab_cdef)), 64'd0);
    check("residue 4088", 64'(residue_of(64'hff8)), 64'd8);

    // add and subtract
    check_operation("add wrap", OP_ADD, 1'b0, 64'h7fff_ffff_ffff_ffff, 64'd1, TOP);
    check_operation("add carry", OP_ADD, 1'b0, ONES, 64'd1, 64'd0);
    check_operation("sub borrow", OP_SUB, 1'b0, 64'd0, 64'd1, ONES);
    check_operation("addw overflow", OP_ADD, 1'b1, 64'h7fff_ffff, 64'd1, 64'hffff_ffff_8000_0000);
    check_operation("addw high ignored", OP_ADD, 1'b1, 64'h1_0000_0000, 64'd0, 64'd0);
    check_operation("subw borrow", OP_SUB, 1'b1, 64'd0, 64'd1, ONES);
    check_operation("subw positive", OP_SUB, 1'b1, 64'h8000_0000, 64'd1, 64'h7fff_ffff);
    check("add residue typed", 64'(model.reg_residue(3)), 64'd7);

    // shifts and rotates
    check_operation("sll 0", OP_SLL, 1'b0, 64'h1234_5678_9abc_def0, 64'd0, 64'h1234_5678_9abc_def0);
    check_operation("sll 1", OP_SLL, 1'b0, 64'h8000_0000_0000_0001, 64'd1, 64'd2);
    check_operation("sll 31", OP_SLL, 1'b0, 64'd1, 64'd31, 64'h8000_0000);
    check_operation("sll 32", OP_SLL, 1'b0, 64'd1, 64'd32, 64'h1_0000_0000);
    check_operation("sll 63", OP_SLL, 1'b0, 64'd1, 64'd63, TOP);
    check("sll 63 residue typed", 64'(model.reg_residue(3)), 64'd8);
    check_operation("sll 64 is 0", OP_SLL, 1'b0, 64'd1, 64'd64, 64'd1);
    check_operation("srl 0", OP_SRL, 1'b0, TOP, 64'd0, TOP);
    check_operation("srl 1", OP_SRL, 1'b0, TOP, 64'd1, 64'h4000_0000_0000_0000);
    check_operation("srl 31", OP_SRL, 1'b0, TOP, 64'd31, 64'h1_0000_0000);
    check_operation("srl 32", OP_SRL, 1'b0, TOP, 64'd32, 64'h8000_0000);
    check_operation("srl 63", OP_SRL, 1'b0, TOP, 64'd63, 64'd1);
    check_operation("sra 0", OP_SRA, 1'b0, TOP, 64'd0, TOP);
    check_operation("sra 1", OP_SRA, 1'b0, TOP, 64'd1, 64'hc000_0000_0000_0000);
    check_operation("sra 31", OP_SRA, 1'b0, TOP, 64'd31, 64'hffff_ffff_0000_0000);
    check_operation("sra 32", OP_SRA, 1'b0, TOP, 64'd32, 64'hffff_ffff_8000_0000);
    check_operation("sra 63", OP_SRA, 1'b0, TOP, 64'd63, ONES);
    check("sra 63 residue typed", 64'(model.reg_residue(3)), 64'd0);
    check_operation("sra positive", OP_SRA, 1'b0, 64'h7000_0000_0000_0000, 64'd60, 64'd7);
    check_operation("sllw 0", OP_SLL, 1'b1, 64'hffff_ffff_0000_0001, 64'd0, 64'd1);
    check_operation("sllw 1", OP_SLL, 1'b1, 64'h4000_0000, 64'd1, 64'hffff_ffff_8000_0000);
    check_operation("sllw 31", OP_SLL, 1'b1, 64'd1, 64'd31, 64'hffff_ffff_8000_0000);
    check_operation("sllw 32 is 0", OP_SLL, 1'b1, 64'd1, 64'd32, 64'd1);
    check_operation("srlw 0", OP_SRL, 1'b1, 64'h8000_0000, 64'd0, 64'hffff_ffff_8000_0000);
    check_operation("srlw 1", OP_SRL, 1'b1, 64'h8000_0000, 64'd1, 64'h4000_0000);
    check_operation("srlw 31", OP_SRL, 1'b1, 64'hffff_ffff_8000_0000, 64'd31, 64'd1);
    check_operation("srlw 63 is 31", OP_SRL, 1'b1, 64'h8000_0000, 64'd63, 64'd1);
    check_operation("sraw 1", OP_SRA, 1'b1, 64'h8000_0000, 64'd1, 64'hffff_ffff_c000_0000);
    check_operation("sraw 31", OP_SRA, 1'b1, 64'h8000_0000, 64'd31, ONES);
    check_operation("sraw positive", OP_SRA, 1'b1, 64'hffff_ffff_7fff_ffff, 64'd31, 64'd0);
    check_operation("rol 0", OP_ROL, 1'b0, 64'h8000_0000_0000_0001, 64'd0, 64'h8000_0000_0000_0001);
    check_operation("rol 1", OP_ROL, 1'b0, 64'h8000_0000_0000_0001, 64'd1, 64'd3);
    check_operation("rol 63", OP_ROL, 1'b0, 64'h8000_0000_0000_0001, 64'd63, 64'hc000_0000_0000_0000);
    check_operation("ror 1", OP_ROR, 1'b0, 64'd1, 64'd1, TOP);
    check_operation("ror 32", OP_ROR, 1'b0, 64'd1, 64'd32, 64'h1_0000_0000);
    check_operation("ror 63", OP_ROR, 1'b0, 64'd1, 64'd63, 64'd2);
    check_operation("rolw 1", OP_ROL, 1'b1, 64'h8000_0000, 64'd1, 64'd1);
    check_operation("rolw 31", OP_ROL, 1'b1, 64'd1, 64'd31, 64'hffff_ffff_8000_0000);
    check_operation("rorw 0", OP_ROR, 1'b1, 64'h1_8000_0000, 64'd0, 64'hffff_ffff_8000_0000);
    check_operation("rorw 1", OP_ROR, 1'b1, 64'd1, 64'd1, 64'hffff_ffff_8000_0000);
    check_operation("rorw high ignored", OP_ROR, 1'b1, 64'hffff_ffff_0000_0002, 64'd1, 64'd1);

    // set-less-than with mixed signs
    check_operation("slt -1 1", OP_SLT, 1'b0, ONES, 64'd1, 64'd1);
    check_operation("slt 1 -1", OP_SLT, 1'b0, 64'd1, ONES, 64'd0);
    check_operation("slt min max", OP_SLT, 1'b0, TOP, 64'h7fff_ffff_ffff_ffff, 64'd1);
    check_operation("slt equal", OP_SLT, 1'b0, TOP, TOP, 64'd0);
    check_operation("sltu -1 1", OP_SLTU, 1'b0, ONES, 64'd1, 64'd0);
    check_operation("sltu 1 -1", OP_SLTU, 1'b0, 64'd1, ONES, 64'd1);
    check_operation("sltu equal", OP_SLTU, 1'b0, 64'd0, 64'd0, 64'd0);

    // logic
    check_operation("xor", OP_XOR, 1'b0, 64'hf0f0, 64'hff00, 64'h0ff0);
    check_operation("or", OP_OR, 1'b0, 64'hf0f0, 64'hff00, 64'hfff0);
    check_operation("and", OP_AND, 1'b0, 64'hf0f0, 64'hff00, 64'hf000);

    // multiply
    check_operation("mul -1 1", OP_MUL, 1'b0, ONES, 64'd1, ONES);
    check_operation("mulh -1 1", OP_MULH, 1'b0, ONES, 64'd1, ONES);
    check_operation("mulhu -1 1", OP_MULHU, 1'b0, ONES, 64'd1, 64'd0);
    check_operation("mulhsu -1 1", OP_MULHSU, 1'b0, ONES, 64'd1, ONES);
    check_operation("mulhsu 1 -1", OP_MULHSU, 1'b0, 64'd1, ONES, 64'd0);
    check_operation("mulhsu -1 -1", OP_MULHSU, 1'b0, ONES, ONES, ONES);
    check_operation("mulh -1 -1", OP_MULH, 1'b0, ONES, ONES, 64'd0);
    check_operation("mul -1 -1", OP_MUL, 1'b0, ONES, ONES, 64'd1);
    check_operation("mulhu -1 -1", OP_MULHU, 1'b0, ONES, ONES, 64'hffff_ffff_ffff_fffe);
    check_operation("mulh -2 3", OP_MULH, 1'b0, 64'hffff_ffff_ffff_fffe, 64'd3, ONES);
    check_operation("mul -2 3", OP_MUL, 1'b0, 64'hffff_ffff_ffff_fffe, 64'd3, 64'hffff_ffff_ffff_fffa);
    check_operation("mulh min -1", OP_MULH, 1'b0, TOP, ONES, 64'd0);
    check_operation("mul min -1", OP_MUL, 1'b0, TOP, ONES, TOP);
    check_operation("mulh min min", OP_MULH, 1'b0, TOP, TOP, 64'h4000_0000_0000_0000);
    check_operation("mulw sign", OP_MUL, 1'b1, 64'h7fff_ffff, 64'd2, 64'hffff_ffff_ffff_fffe);
    check_operation("mulw high ignored", OP_MUL, 1'b1, 64'h1_0000_0003, 64'h1_0000_0005, 64'd15);
    check("mulw residue typed", 64'(model.reg_residue(3)), 64'd0);

    // divide and remainder
    check_operation("div by zero", OP_DIV, 1'b0, 64'd7, 64'd0, ONES);
    check_operation("rem by zero", OP_REM, 1'b0, 64'd7, 64'd0, 64'd7);
    check_operation("divu by zero", OP_DIVU, 1'b0, 64'd7, 64'd0, ONES);
    check_operation("remu by zero", OP_REMU, 1'b0, ONES, 64'd0, ONES);
    check_operation("div negative", OP_DIV, 1'b0, 64'hffff_ffff_ffff_fff9, 64'd2, 64'hffff_ffff_ffff_fffd);
    check_operation("rem negative", OP_REM, 1'b0, 64'hffff_ffff_ffff_fff9, 64'd2, ONES);
    check_operation("rem negative divisor", OP_REM, 1'b0, 64'd7, 64'hffff_ffff_ffff_fffe, 64'd1);
    check_operation("div overflow", OP_DIV, 1'b0, TOP, ONES, TOP);
    check_operation("rem overflow", OP_REM, 1'b0, TOP, ONES, 64'd0);
    check_operation("divu large", OP_DIVU, 1'b0, TOP, ONES, 64'd0);
    check_operation("remu large", OP_REMU, 1'b0, TOP, ONES, TOP);
    check_operation("divw by zero", OP_DIV, 1'b1, 64'd7, 64'h1_0000_0000, ONES);
    check_operation("remw by zero", OP_REM, 1'b1, 64'h1_8000_0005, 64'd0, 64'hffff_ffff_8000_0005);
    check_operation("divw overflow", OP_DIV, 1'b1, 64'h8000_0000, ONES, 64'hffff_ffff_8000_0000);
    check_operation("remw overflow", OP_REM, 1'b1, 64'h8000_0000, ONES, 64'd0);
    check_operation("divw negative", OP_DIV, 1'b1, 64'hffff_fff9, 64'd2, 64'hffff_ffff_ffff_fffd);
    check_operation("divuw", OP_DIVU, 1'b1, 64'hffff_fffe, 64'd2, 64'h7fff_ffff);
    check_operation("divuw by zero", OP_DIVU, 1'b1, 64'd5, 64'd0, ONES);
    check_operation("remuw by zero", OP_REMU, 1'b1, 64'h8000_0005, 64'd0, 64'hffff_ffff_8000_0005);
    check_operation("remuw", OP_REMU, 1'b1, 64'hffff_ffff, 64'h10, 64'hf);

    // immediates
    load_value(5'd1, TOP);
    status = run(OP_SRA, 1'b0, 1'b1, 5'd1, 5'd0, 5'd4, 32'd63);
    check("srai 63", model.reg_data(4), ONES);
    status = run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd4, 32'hffff_ffff);
    check("addi -1", model.reg_data(4), ONES);
    status = run(OP_SLL, 1'b1, 1'b1, 5'd4, 5'd0, 5'd4, 32'd31);
    check("slliw 31", model.reg_data(4), 64'hffff_ffff_8000_0000);
    status = run(OP_ADD, 1'b0, 1'b1, 5'd4, 5'd0, 5'd0, 32'd1);
    check("x0 stays zero", model.reg_data(0), 64'd0);

    // load request
    load_value(5'd1, 64'h1000);
    check("credits before", 64'(model.credits()), 64'd4);
    tag = take_tag();
    model.accept(OP_LBU, 1'b0, 1'b0, 5'd1, 5'd9, 5'd7, 32'hffff_fff8, tag);
    check("credits after load", 64'(model.credits()), 64'd3);
    check("load request", 64'(model.next_request(request)), 64'd1);
    check("load store bit", 64'(request.store), 64'd0);
    check("load size", 64'(request.size), 64'd0);
    check("load unsigned", 64'(request.unsigned_load), 64'd1);
    check("load tag", 64'(request.tag), 64'(tag));
    check("load address", request.addr, 64'hff8);
    check("load address residue", 64'(request.addr_res), 64'd8);
    check("load data", request.data, 64'd0);
    check("load data residue", 64'(request.data_res), 64'd0);
    check("no further request", 64'(model.next_request(request)), 64'd0);
    check("load pending", 64'(model.reg_pending(7)), 64'd1);
    check("load not completable", 64'(model.expected_status(tag, status)), 64'd0);
    model.load_return(6'd63, 64'd5);
    model.load_return(tag, 64'hab);
    check("data waits for wake-up", model.reg_data(7), 64'd0);
    model.wake(5'd7);
    check("load write-back", model.reg_data(7), 64'hab);
    check("load residue", 64'(model.reg_residue(7)), 64'd6);
    check("load completable", 64'(model.expected_status(tag, status)), 64'd1);
    check("load status", 64'(status), 64'(ST_OK));
    model.commit(tag, status);
    model.credit_return();
    model.credit_return();
    check("credits saturate", 64'(model.credits()), 64'd4);

    // store request: all 64 bits of rs2 and its reference residue
    load_value(5'd2, 64'hfedc_ba98_7654_3217);
    status = run(OP_SB, 1'b0, 1'b0, 5'd1, 5'd2, 5'd5, 32'd3);
    check("store status", 64'(status), 64'(ST_OK));
    void'(model.next_request(request));
    check("store store bit", 64'(request.store), 64'd1);
    check("store size", 64'(request.size), 64'd0);
    check("store unsigned", 64'(request.unsigned_load), 64'd0);
    check("store address", request.addr, 64'h1003);
    check("store address residue", 64'(request.addr_res), 64'd4);
    check("store data", request.data, 64'hfedc_ba98_7654_3217);
    check("store data residue", 64'(request.data_res), 64'd7);
    check("store writes nothing", model.reg_data(5), 64'd0);
    model.credit_return();

    // register-file write injection
    ring_write(RING_INJECT, 32'h13);
    check("inject armed", 64'(ring_read(RING_STATUS)), 64'h8);
    status = run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd10, 32'd5);
    check("write injection status", 64'(status), 64'(ST_OK));
    check("write injection stored", 64'(model.reg_residue(10)), 64'd6);
    check("write injection pipeline", 64'(model.reg_pipeline_residue(10)), 64'd5);
    check("write arm cleared", 64'(ring_read(RING_INJECT)), 64'h3);
    check("bypassed reader passes", 64'(run(OP_ADD, 1'b0, 1'b1, 5'd10, 5'd0, 5'd11, 32'd0, 1'b0)), 64'(ST_OK));
    check("no alarm yet", 64'(model.alarm()), 64'd0);
    status = run(OP_SUB, 1'b0, 1'b0, 5'd0, 5'd10, 5'd11, 32'd0);
    check("stored reader fails", 64'(status), 64'(ST_OPERAND));
    check("alarm", 64'(model.alarm()), 64'd1);
    check("syndrome", 64'(ring_read(RING_SYNDROME)), 64'({1'b0, 1'b1, 1'b0, 1'b0, OP_SUB, 5'd11, next_tag, ST_OPERAND}));
    check("status register", 64'(ring_read(RING_STATUS)), 64'h3);
    check("operand count", 64'(ring_read(RING_OPERAND)), 64'd1);

    // operands only as read: immediate form, load rs2, x0
    check("immediate b unchecked", 64'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd10, 5'd12, 32'd1)), 64'(ST_OK));
    check("rs2 register form", 64'(run(OP_MUL, 1'b0, 1'b0, 5'd0, 5'd10, 5'd0, 32'd0)), 64'(ST_OPERAND));
    tag = take_tag();
    model.accept(OP_LD, 1'b0, 1'b0, 5'd0, 5'd10, 5'd12, 32'd0, tag);
    void'(model.next_request(request));
    model.load_return(tag, 64'd0);
    model.wake(5'd12);
    void'(model.expected_status(tag, status));
    model.commit(tag, status);
    check("load rs2 unread", 64'(status), 64'(ST_OK));
    model.credit_return();
    status = run(OP_SD, 1'b0, 1'b0, 5'd0, 5'd10, 5'd0, 32'd8);
    check("store data operand", 64'(status), 64'(ST_OPERAND));
    void'(model.next_request(request));
    check("store sends stored residue", 64'(request.data_res), 64'd6);
    model.credit_return();
    status = run(OP_SD, 1'b0, 1'b0, 5'd0, 5'd10, 5'd0, 32'd8, 1'b1, 1'b0);
    void'(model.next_request(request));
    check("store sends pipeline residue", 64'(request.data_res), 64'd5);
    check("bypassed store data passes", 64'(status), 64'(ST_OK));
    model.credit_return();

    // predicted-residue injection: logic passes it by, add takes it
    ring_write(RING_CLEAR, 32'h7);
    check("cleared status", 64'(ring_read(RING_STATUS)), 64'h0);
    check("cleared syndrome", 64'(ring_read(RING_SYNDROME)), 64'h0);
    ring_write(RING_INJECT, 32'h21);
    check("xor not predicted", 64'(run(OP_XOR, 1'b0, 1'b1, 5'd0, 5'd0, 5'd13, 32'd3)), 64'(ST_OK));
    check("mulw not predicted", 64'(run(OP_MUL, 1'b1, 1'b1, 5'd0, 5'd0, 5'd13, 32'd3)), 64'(ST_OK));
    check("predict still armed", 64'(ring_read(RING_INJECT)), 64'h21);
    check("add predicted", 64'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd13, 32'd4)), 64'(ST_ALU));
    check("predicted stored", 64'(model.reg_residue(13)), 64'd5);
    check("predicted pipeline", 64'(model.reg_pipeline_residue(13)), 64'd5);
    check("predicted arm cleared", 64'(ring_read(RING_INJECT)), 64'h1);
    check("alu syndrome", 64'(ring_read(RING_SYNDROME)),
          64'({1'b1, 1'b0, 1'b0, 1'b0, OP_ADD, 5'd13, next_tag, ST_ALU}));
    check("bypassed reader of predicted", 64'(run(OP_OR, 1'b0, 1'b1, 5'd13, 5'd0, 5'd14, 32'd0, 1'b0)),
          64'(ST_OPERAND));
    check("alu count", 64'(ring_read(RING_ALU)), 64'd1);
    ring_write(RING_INJECT, 32'h2f);
    check("slt predicted", 64'(run(OP_SLT, 1'b0, 1'b1, 5'd0, 5'd0, 5'd13, 32'd1)), 64'(ST_ALU));
    check("slt stores flipped bit", 64'(model.reg_residue(13)), 64'd14);
    ring_write(RING_INJECT, 32'h24);
    status = run(OP_SW, 1'b0, 1'b0, 5'd1, 5'd0, 5'd0, 32'd0);
    check("store predicted", 64'(status), 64'(ST_ALU));
    void'(model.next_request(request));
    check("store address residue flipped", 64'(request.addr_res), 64'd5);
    model.credit_return();
    ring_write(RING_INJECT, 32'h20);
    check("zero mask fires", 64'(run(OP_SRL, 1'b1, 1'b1, 5'd0, 5'd0, 5'd13, 32'd1)), 64'(ST_OK));
    check("zero mask cleared", 64'(ring_read(RING_INJECT)), 64'h0);

    // load residue injection, alone and with the write point
    ring_write(RING_INJECT, 32'h42);
    load_value(5'd15, 64'h10);
    check("load injection stored", 64'(model.reg_residue(15)), 64'd3);
    check("load injection pipeline", 64'(model.reg_pipeline_residue(15)), 64'd3);
    check("load arm cleared", 64'(ring_read(RING_INJECT)), 64'h2);
    ring_write(RING_INJECT, 32'h58);
    load_value(5'd16, 64'h10);
    check("flip once stored", 64'(model.reg_residue(16)), 64'd9);
    check("both arms cleared", 64'(ring_read(RING_INJECT)), 64'h8);
    ring_write(RING_INJECT, 32'h14);
    tag = take_tag();
    model.accept(OP_DIVU, 1'b0, 1'b1, 5'd0, 5'd0, 5'd17, 32'd3, tag);
    check("mdu pending", 64'(model.reg_pending(17)), 64'd1);
    model.wake(5'd17);
    check("mdu write flip", 64'(model.reg_residue(17)), 64'd4);
    void'(model.expected_status(tag, status));
    model.commit(tag, status);
    check("mdu status", 64'(status), 64'(ST_OK));

    // write point skips x0 and stores
    ring_write(RING_INJECT, 32'h11);
    void'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd0, 32'd1));
    status = run(OP_SD, 1'b0, 1'b0, 5'd0, 5'd0, 5'd18, 32'd0);
    void'(model.next_request(request));
    model.credit_return();
    check("write still armed", 64'(ring_read(RING_INJECT)), 64'h11);

    // a load to x0 takes the load point but not the write point
    ring_write(RING_INJECT, 32'h51);
    load_value(5'd0, 64'h5);
    check("x0 load discarded", model.reg_data(0), 64'd0);
    check("x0 load residue", 64'(model.reg_residue(0)), 64'd0);
    check("x0 load point fired", 64'(ring_read(RING_INJECT)), 64'h11);

    // unknown operands in a request, reset discards outstanding results
    tag = take_tag();
    model.accept(OP_DIVU, 1'b0, 1'b1, 5'd0, 5'd0, 5'd8, 32'd1, tag);
    void'(run(OP_SD, 1'b0, 1'b0, 5'd1, 5'd8, 5'd0, 32'd0));
    void'(model.next_request(request));
    check("request unknown", 64'(model.last_request_known()), 64'd0);
    model.credit_return();
    void'(run(OP_SD, 1'b0, 1'b0, 5'd1, 5'd7, 5'd0, 32'd0));
    void'(model.next_request(request));
    check("request known", 64'(model.last_request_known()), 64'd1);
    model.credit_return();
    tag = take_tag();
    model.accept(OP_LW, 1'b0, 1'b1, 5'd0, 5'd0, 5'd9, 32'd0, tag);

    // initialization writes never take a flip
    model.core_reset();
    check("reset clears data", model.reg_data(17), 64'd0);
    check("reset clears residue", 64'(model.reg_residue(10)), 64'd0);
    check("arm survives reset", 64'(ring_read(RING_INJECT)), 64'h11);
    check("alarm survives reset", 64'(model.alarm()), 64'd1);
    void'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd19, 32'd1));
    check("first write flipped", 64'(model.reg_residue(19)), 64'd0);
    check("reset clears pending", 64'(model.reg_pending(8)), 64'd0);
    check("reset clears requests", 64'(model.next_request(request)), 64'd0);
    check("reset restores credits", 64'(model.credits()), 64'd4);
    model.load_return(tag, 64'd3);
    check("stale return discarded", 64'(model.anomalies()), 64'd0);
    model.wake(5'd8);
    check("stale wake-up noted", 64'(model.anomalies()), 64'd1);

    // pending-register breach
    ring_write(RING_CLEAR, 32'h7);
    tag = take_tag();
    model.accept(OP_LD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd5, 32'd0, tag);
    void'(model.next_request(request));
    status = run(OP_ADD, 1'b0, 1'b1, 5'd5, 5'd0, 5'd6, 32'd1);
    check("read breach", 64'(status), 64'(ST_INTERFACE));
    check("read breach result unknown", 64'(model.reg_known(6)), 64'd0);
    check("interface no alarm", 64'(model.alarm()), 64'd0);
    check("faulty count", 64'(ring_read(RING_FAULTY)), 64'd1);
    status = run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd5, 32'd2);
    check("write breach", 64'(status), 64'(ST_INTERFACE));
    check("write breach unknown", 64'(model.reg_known(5)), 64'd0);
    model.load_return(tag, 64'd9);
    model.wake(5'd5);
    check("still unknown after wake-up", 64'(model.reg_known(5)), 64'd0);
    void'(model.expected_status(tag, status));
    model.commit(tag, status);
    check("breached load completes ok", 64'(status), 64'(ST_OK));
    status = run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd5, 32'd2);
    check("clean write", 64'(status), 64'(ST_OK));
    check("known again", 64'(model.reg_known(5)), 64'd1);
    model.credit_return();

    // wake-up before acceptance at one edge
    tag = take_tag();
    model.accept(OP_MULH, 1'b0, 1'b1, 5'd5, 5'd0, 5'd20, 32'd3, tag);
    model.wake(5'd20);
    check("after wake-up no breach", 64'(run(OP_ADD, 1'b0, 1'b0, 5'd20, 5'd20, 5'd21, 32'd0)), 64'(ST_OK));
    void'(model.expected_status(tag, status));
    model.commit(tag, status);

    // a multiply/divide result goes before a waiting load return
    tag = take_tag();
    model.accept(OP_MUL, 1'b0, 1'b1, 5'd0, 5'd0, 5'd12, 32'd0, tag);
    second_tag = take_tag();
    model.accept(OP_LD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd12, 32'd0, second_tag);
    void'(model.next_request(request));
    model.load_return(second_tag, 64'h77);
    model.wake(5'd12);
    check("mdu result first", model.reg_data(12), 64'd0);
    model.wake(5'd12);
    check("load return second", model.reg_data(12), 64'h77);
    check("breached register unknown", 64'(model.reg_known(12)), 64'd0);
    model.commit(tag, ST_OK);
    model.commit(second_tag, ST_INTERFACE);
    model.credit_return();

    // status priority with check bits
    ring_write(RING_CLEAR, 32'h7);
    ring_write(RING_INJECT, 32'h11);
    void'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd22, 32'd1));
    tag = take_tag();
    model.accept(OP_DIV, 1'b0, 1'b1, 5'd0, 5'd0, 5'd23, 32'd1, tag);
    ring_write(RING_INJECT, 32'h21);
    status = run(OP_SUB, 1'b0, 1'b0, 5'd22, 5'd23, 5'd24, 32'd0);
    check("interface over operand", 64'(status), 64'(ST_INTERFACE));
    check("breach syndrome bits", 64'(ring_read(RING_SYNDROME)),
          64'({1'b1, 1'b0, 1'b1, 1'b0, OP_SUB, 5'd24, next_tag, ST_INTERFACE}));
    model.wake(5'd23);
    void'(model.expected_status(tag, status));
    model.commit(tag, status);
    ring_write(RING_INJECT, 32'h21);
    check("operand over alu", 64'(run(OP_ADD, 1'b0, 1'b0, 5'd22, 5'd0, 5'd24, 32'd0)), 64'(ST_OPERAND));
    check("operand count 1", 64'(ring_read(RING_OPERAND)), 64'd1);
    check("alu count 0", 64'(ring_read(RING_ALU)), 64'd0);

    // illegal operations: no effect but the completion
    load_value(5'd25, 64'd77);
    ring_write(RING_CLEAR, 32'h7);
    ring_write(RING_INJECT, 32'h71);
    count = model.credits();
    check("illegal code", 64'(run(6'h0c, 1'b0, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal memory code", 64'(run(6'h17, 1'b0, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal slt word", 64'(run(OP_SLT, 1'b1, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal mulh word", 64'(run(OP_MULH, 1'b1, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal store word", 64'(run(OP_SD, 1'b1, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal group", 64'(run(6'h30, 1'b0, 1'b0, 5'd25, 5'd25, 5'd25, 32'd1)), 64'(ST_ILLEGAL));
    check("illegal keeps register", model.reg_data(25), 64'd77);
    check("illegal no request", 64'(model.next_request(request)), 64'd0);
    check("illegal no credit", 64'(model.credits()), 64'(count));
    check("illegal no pending", 64'(model.reg_pending(25)), 64'd0);
    check("illegal keeps injection", 64'(ring_read(RING_INJECT)), 64'h71);
    check("illegal syndrome", 64'(ring_read(RING_SYNDROME)), 64'({4'd0, 6'h0c, 5'd25, 6'(next_tag - 6'd5), ST_ILLEGAL}));
    check("illegal count", 64'(ring_read(RING_FAULTY)), 64'd6);
    check("illegal no alarm", 64'(model.alarm()), 64'd0);
    ring_write(RING_INJECT, 32'h0);

    // counter saturation
    for (count = 0; count < 65540; count++) begin
      void'(run(6'h3f, 1'b0, 1'b0, 5'd0, 5'd0, 5'd0, 32'd0));
    end
    check("faulty saturates", 64'(ring_read(RING_FAULTY)), 64'hffff);

    // ring registers
    check("id", 64'(ring_read(RING_ID)), 64'h4745_0009);
    ring_write(RING_ID, 32'h0);
    check("id read only", 64'(ring_read(RING_ID)), 64'h4745_0009);
    check("clear reads zero", 64'(ring_read(RING_CLEAR)), 64'h0);
    model.ring_access(1'b0, 8'h0a, 32'd0, 1'b0, result, value);
    check("unlisted result", 64'(result), 64'd2);
    model.ring_access(1'b1, 8'h80, 32'hffff_ffff, 1'b1, result, value);
    check("unlisted in reset", 64'(result), 64'd2);
    model.ring_access(1'b0, RING_STATUS, 32'd0, 1'b1, result, value);
    check("in reset result", 64'(result), 64'd1);
    check("in reset status bits", 64'(value), 64'h6);
    model.ring_access(1'b1, RING_CONTROL, 32'h1, 1'b1, result, value);
    check("write in reset performed", 64'(ring_read(RING_CONTROL)), 64'h1);
    ring_write(RING_INJECT, 32'h11);
    check("masked error", 64'(run(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd26, 32'd1)), 64'(ST_OK));
    check("masked error", 64'(run(OP_ADD, 1'b0, 1'b1, 5'd26, 5'd0, 5'd26, 32'd1)), 64'(ST_OPERAND));
    check("masked alarm", 64'(model.alarm()), 64'd0);
    check("masked syndrome", 64'(ring_read(RING_STATUS)), 64'h2);
    model.ring_reset();
    check("ring reset control", 64'(ring_read(RING_CONTROL)), 64'h0);
    check("ring reset counters", 64'(ring_read(RING_FAULTY)), 64'h0);
    check("ring reset status", 64'(ring_read(RING_STATUS)), 64'h0);

    // write point ordered by edge: a write-back written before an earlier accepted alu result
    ring_write(RING_INJECT, 32'h13);
    model.set_edge(100);
    model.accept(OP_MUL, 1'b0, 1'b1, 5'd0, 5'd0, 5'd31, 32'd1, take_tag());
    tag = take_tag();
    model.accept(OP_LD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd27, 32'd0, tag);
    void'(model.next_request(request));
    model.load_return(tag, 64'd1);
    model.set_edge(120);
    second_tag = take_tag();
    model.accept(OP_ADD, 1'b0, 1'b1, 5'd0, 5'd0, 5'd28, 32'd1, second_tag);
    check("alu takes flip in call order", 64'(model.reg_residue(28)), 64'd2);
    model.set_edge(121);
    model.wake(5'd27);
    check("flip given back", 64'(model.reg_residue(28)), 64'd1);
    check("write-back takes flip", 64'(model.reg_residue(27)), 64'd2);
    model.set_edge(122);
    model.accept(OP_SLL, 1'b0, 1'b1, 5'd0, 5'd0, 5'd29, 32'd1, take_tag());
    ring_write(RING_INJECT, 32'h13);
    model.set_edge(123);
    model.accept(OP_ADD, 1'b0, 1'b1, 5'd29, 5'd0, 5'd30, 32'd1, take_tag());
    check("held alu takes flip in call order", 64'(model.reg_residue(30)), 64'd2);
    model.set_edge(125);
    model.wake(5'd31);
    check("held alu gives flip back", 64'(model.reg_residue(30)), 64'd1);
    check("mdu write-back takes flip", 64'(model.reg_residue(31)), 64'd3);

    // multiply/divide injection points, fired at the write-back pass
    ring_write(RING_CLEAR, 32'h7);
    ring_write(RING_INJECT, 32'h83);
    check("product point armed", 64'(ring_read(RING_STATUS)), 64'h8);
    status = run(OP_DIV, 1'b0, 1'b1, 5'd0, 5'd0, 5'd20, 32'd3);
    check("divide passes the product point", 64'(status), 64'(ST_OK));
    check("product arm left by a divide", 64'(ring_read(RING_INJECT)), 64'h83);
    status = run(OP_MULH, 1'b0, 1'b1, 5'd0, 5'd0, 5'd20, 32'd3);
    check("product point", 64'(status), 64'(ST_MDU));
    check("product point syndrome", 64'(ring_read(RING_SYNDROME) & 32'h80_0007), 64'h80_0000 | 64'(ST_MDU));
    check("product arm cleared", 64'(ring_read(RING_INJECT)), 64'h3);
    ring_write(RING_INJECT, 32'h304);
    status = run(OP_REM, 1'b1, 1'b1, 5'd0, 5'd0, 5'd20, 32'd3);
    check("division and write-back points", 64'(status), 64'(ST_MDU));
    check("division and write-back arms cleared", 64'(ring_read(RING_INJECT)), 64'h4);
    check("write-back point keeps the stored residue", 64'(model.reg_residue(20)), 64'(residue_of(model.reg_data(20))));
    ring_write(RING_INJECT, 32'h200);
    status = run(OP_MUL, 1'b0, 1'b1, 5'd0, 5'd0, 5'd0, 32'd3);
    check("zero mask at the write-back point", 64'(status), 64'(ST_OK));
    ring_write(RING_INJECT, 32'h201);
    status = run(OP_MUL, 1'b0, 1'b1, 5'd0, 5'd0, 5'd0, 32'd3);
    check("write-back point on a pass to x0", 64'(status), 64'(ST_MDU));
    check("write-back arm cleared", 64'(ring_read(RING_INJECT)), 64'h1);
    check("mdu count", 64'(ring_read(RING_MDU)), 64'd3);

    // write-back pass timing, from an idle unit and under sustained issue
    begin
      exu_slot_model slots;
      longint low_edge;
      longint last_accept;
      longint pass_edge;
      int passes;
      logic [5:0] operations[$];
      longint passes_seen[3];
      passes = 64 / MUL_PASS_WIDTH;

      slots = new();
      pass_edge = first_pass(slots, 0, 200, OP_MUL, OP_ADD, 0, -1, low_edge, last_accept);
      check("idle multiply pass", 64'(pass_edge), 64'(6 + passes));
      slots = new();
      pass_edge = first_pass(slots, 0, 200, OP_DIV, OP_ADD, 0, -1, low_edge, last_accept);
      check("idle divide pass", 64'(pass_edge), 64'd137);
      slots = new();
      pass_edge = first_pass(slots, 0, 200, OP_MUL, OP_ADD, 40, -1, low_edge, last_accept);
      check("multiply under additions, iss_ready low", 64'(low_edge), 64'(6 + passes));
      check("multiply under additions, pass", 64'(pass_edge), 64'(8 + passes));
      slots = new();
      pass_edge = first_pass(slots, 0, 200, OP_MUL, OP_MUL, 40, -1, low_edge, last_accept);
      check("multiply under multiplies, pass in their slots", 64'(pass_edge), 64'(6 + passes));
      slots = new();
      pass_edge = first_pass(slots, 0, 200, OP_LD, OP_ADD, 40, 5, low_edge, last_accept);
      check("load return under additions, iss_ready low", 64'(low_edge), 64'd5);
      check("load return under additions, pass", 64'(pass_edge), 64'd7);

      // multiplies from edge 1, dispatched at 2 + 4j, results ready at 10 + 4j (four passes)
      slots = new();
      pass_edge = first_pass(slots, 0, 400, OP_LD, OP_MUL, 40, 15, low_edge, last_accept);
      check("return just after a multiply's pass, not owed", 64'(pass_edge), 64'd16);
      slots = new();
      pass_edge = first_pass(slots, 0, 400, OP_LD, OP_MUL, 40, 14, low_edge, last_accept);
      check("return with a result ready, owed after its pass", 64'(pass_edge), 64'd16);
      slots = new();
      pass_edge = first_pass(slots, 0, 400, OP_LD, OP_MUL, 40, 17, low_edge, last_accept);
      check("return before a multiply's slot, owed after the next pass", 64'(pass_edge), 64'd20);

      // load, divide and multiply, then additions: the return is owed after the divide's pass and goes
      // before the multiply, whose result waits from the same edge
      slots = new();
      operations = '{OP_LD, OP_DIV, OP_MUL};
      for (int index = 0; index < 30; index++) begin
        operations.push_back(OP_ADD);
      end
      void'(list_passes(slots, 300, operations, 139, passes_seen));
      check("owed return after the divide's pass", 64'(passes_seen[0]), 64'd142);
      check("divide's pass", 64'(passes_seen[1]), 64'd140);
      check("multiply's pass behind the owed return", 64'(passes_seen[2]), 64'd144);
    end

    check("no further model anomalies", 64'(model.anomalies()), 64'd1);
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
