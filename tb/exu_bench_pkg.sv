`timescale 1ns/1ps

package exu_bench_pkg;

  import exu_pkg::*;

  typedef enum int {
    KIND_ALU,
    KIND_STORE,
    KIND_ILLEGAL,
    KIND_LOAD,
    KIND_MDU
  } kind_t;

  // operation and case expectations
  typedef struct {
    logic [5:0] op;
    logic word;
    logic use_imm;
    logic [4:0] rs1;
    logic [4:0] rs2;
    logic [4:0] rd;
    logic [31:0] imm;
    int gap;
    bit breach;
    int after_return;
    int expect_status;
    int latency;
    bit load_data_valid;
    logic [63:0] load_data;
    bit expect_data_valid;
    logic [63:0] expect_data;
    int expect_residue;
    int mark;
  } operation_t;

  // load-store unit behaviour
  typedef struct {
    int latency_min;
    int latency_max;
    int credit_mode;
    int credit_delay_max;
    int offer_percent;
    int stray_percent;
  } lsu_config_t;

  localparam int CREDIT_AT_REQUEST = 0;
  localparam int CREDIT_AT_RETURN = 1;
  localparam int CREDIT_DELAYED = 2;
  localparam int CREDIT_LATE = 3;

  // random operation mix
  typedef struct {
    int alu;
    int load;
    int store;
    int multiply;
    int divide;
    int illegal;
    int chain_percent;
    int immediate_percent;
    int word_percent;
    int zero_percent;
    int gap_percent;
    int gap_max;
    int burst_every;
    int burst_length;
  } mix_config_t;

  // ports sampled at an edge
  typedef struct packed {
    logic rst_n;
    logic ring_rst_n;
    logic iss_valid;
    logic iss_ready;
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
    logic [7:0] scan_out;
  } core_sample_t;

  // request fields that hold between requests
  typedef struct packed {
    logic lsu_req_store;
    logic [1:0] lsu_req_size;
    logic lsu_req_unsigned;
    logic [5:0] lsu_req_tag;
    logic [63:0] lsu_req_addr;
    logic [3:0] lsu_req_addr_res;
    logic [63:0] lsu_req_data;
    logic [3:0] lsu_req_data_res;
  } request_fields_t;

  // core-domain outputs
  typedef struct packed {
    logic iss_ready;
    logic iss_wake_valid;
    logic [4:0] iss_wake_rd;
    logic lsu_req_valid;
    request_fields_t request;
    logic lsu_rsp_ready;
    logic cmt_valid;
    logic [5:0] cmt_tag;
    logic [2:0] cmt_status;
    logic err_alarm;
    logic [7:0] scan_out;
  } core_outputs_t;

  typedef struct packed {
    logic ring_rst_n;
    logic ring_out_valid;
    logic [47:0] ring_out_frame;
  } ring_sample_t;

  function automatic request_fields_t request_fields(core_sample_t now);
    return {now.lsu_req_store, now.lsu_req_size, now.lsu_req_unsigned, now.lsu_req_tag, now.lsu_req_addr,
            now.lsu_req_addr_res, now.lsu_req_data, now.lsu_req_data_res};
  endfunction

  function automatic core_outputs_t core_outputs(core_sample_t now);
    return {now.iss_ready, now.iss_wake_valid, now.iss_wake_rd, now.lsu_req_valid, request_fields(now), now.lsu_rsp_ready,
            now.cmt_valid, now.cmt_tag, now.cmt_status, now.err_alarm, now.scan_out};
  endfunction

  function automatic string describe_request(request_fields_t fields);
    return $sformatf("store %b size %0d unsigned %b tag %0d address %h residue %0d data %h residue %0d", fields.lsu_req_store,
                     fields.lsu_req_size, fields.lsu_req_unsigned, fields.lsu_req_tag, fields.lsu_req_addr,
                     fields.lsu_req_addr_res, fields.lsu_req_data, fields.lsu_req_data_res);
  endfunction

  // ring registers
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h03;
  localparam logic [7:0] ADDRESS_SYNDROME = 8'h04;
  localparam logic [7:0] ADDRESS_OPERAND = 8'h05;
  localparam logic [7:0] ADDRESS_ALU = 8'h06;
  localparam logic [7:0] ADDRESS_MDU = 8'h07;
  localparam logic [7:0] ADDRESS_FAULTY = 8'h08;
  localparam logic [7:0] ADDRESS_INJECT = 8'h09;

  localparam logic [31:0] INJECT_WRITE = 32'h10;
  localparam logic [31:0] INJECT_PREDICT = 32'h20;
  localparam logic [31:0] INJECT_LOAD = 32'h40;
  localparam logic [31:0] INJECT_PRODUCT = 32'h80;
  localparam logic [31:0] INJECT_DIVISION = 32'h100;
  localparam logic [31:0] INJECT_WRITEBACK = 32'h200;
  localparam logic [31:0] INJECT_ARMS = 32'h3f0;

  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_IN_RESET = 2'd1;
  localparam logic [1:0] RESULT_NO_REGISTER = 2'd2;

  localparam logic [63:0] MOST_NEGATIVE = 64'h8000_0000_0000_0000;
  localparam logic [63:0] MOST_POSITIVE = 64'h7fff_ffff_ffff_ffff;
  localparam logic [63:0] ALL_ONES = 64'hffff_ffff_ffff_ffff;

  // the bench keeps its own operation table rather than the RTL package's, so that a fault there is not shared
  function automatic bit defined_operation(logic [5:0] op, logic word);
    case (op)
      6'h00, 6'h01, 6'h02, 6'h06, 6'h07, 6'h0a, 6'h0b: return 1'b1;
      6'h03, 6'h04, 6'h05, 6'h08, 6'h09: return !word;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16: return !word;
      6'h18, 6'h19, 6'h1a, 6'h1b: return !word;
      6'h20, 6'h24, 6'h25, 6'h26, 6'h27: return 1'b1;
      6'h21, 6'h22, 6'h23: return !word;
      default: return 1'b0;
    endcase
  endfunction

  function automatic kind_t kind_of(logic [5:0] op, logic word);
    if (!defined_operation(op, word)) begin
      return KIND_ILLEGAL;
    end
    if (op[5:4] == 2'b10) begin
      return KIND_MDU;
    end
    if (op[5:4] == 2'b01) begin
      return op[3] ? KIND_STORE : KIND_LOAD;
    end
    return KIND_ALU;
  endfunction

  function automatic bit reads_first(logic [5:0] op, logic word);
    return defined_operation(op, word);
  endfunction

  function automatic bit reads_second(logic [5:0] op, logic word, logic use_imm);
    kind_t kind;
    kind = kind_of(op, word);
    if (kind == KIND_STORE) begin
      return 1'b1;
    end
    return (kind == KIND_ALU || kind == KIND_MDU) && !use_imm;
  endfunction

  function automatic bit writes_destination(logic [5:0] op, logic word, logic [4:0] rd);
    kind_t kind;
    kind = kind_of(op, word);
    return kind != KIND_ILLEGAL && kind != KIND_STORE && rd != 5'd0;
  endfunction

  // second-stage results
  function automatic bit second_stage_result(logic [5:0] op, logic word);
    if (!defined_operation(op, word)) begin
      return 1'b0;
    end
    case (op)
      6'h02, 6'h03, 6'h04, 6'h06, 6'h07, 6'h0a, 6'h0b: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic operation_t operation(logic [5:0] op, logic word, logic use_imm, logic [4:0] rs1,
                                           logic [4:0] rs2, logic [4:0] rd, logic [31:0] imm);
    operation_t result;
    result.op = op;
    result.word = word;
    result.use_imm = use_imm;
    result.rs1 = rs1;
    result.rs2 = rs2;
    result.rd = rd;
    result.imm = imm;
    result.gap = 0;
    result.breach = 1'b0;
    result.after_return = -1;
    result.expect_status = -1;
    result.latency = -1;
    result.load_data_valid = 1'b0;
    result.load_data = 64'd0;
    result.expect_data_valid = 1'b0;
    result.expect_data = 64'd0;
    result.expect_residue = -1;
    result.mark = 0;
    return result;
  endfunction

  // operation forms
  function automatic operation_t register_form(logic [5:0] op, logic word, logic [4:0] rd, logic [4:0] rs1,
                                               logic [4:0] rs2);
    return operation(op, word, 1'b0, rs1, rs2, rd, 32'd0);
  endfunction

  function automatic operation_t immediate_form(logic [5:0] op, logic word, logic [4:0] rd, logic [4:0] rs1,
                                                logic [31:0] imm);
    return operation(op, word, 1'b1, rs1, 5'd0, rd, imm);
  endfunction

  // load of a given value
  function automatic operation_t load_value(logic [4:0] rd, logic [63:0] value, int latency);
    operation_t result;
    result = operation(OP_LD, 1'b0, 1'b0, 5'd0, 5'd0, rd, 32'(rd) * 8);
    result.load_data_valid = 1'b1;
    result.load_data = value;
    result.latency = latency;
    return result;
  endfunction

  // register stores
  function automatic operation_t store_register(logic [4:0] rs2, int slot);
    return operation(OP_SD, 1'b0, 1'b0, 5'd0, rs2, 5'd0, 32'h0001_0000 + 32'(slot) * 8);
  endfunction

  function automatic operation_t store_expect(logic [4:0] rs2, int slot, logic [63:0] value);
    operation_t result;
    result = store_register(rs2, slot);
    result.expect_data_valid = 1'b1;
    result.expect_data = value;
    return result;
  endfunction

  // extended load data
  function automatic logic [63:0] extend_load(logic [5:0] op, logic [63:0] raw);
    case (op[2:0])
      3'd0: return {{56{raw[7]}}, raw[7:0]};
      3'd1: return {{48{raw[15]}}, raw[15:0]};
      3'd2: return {{32{raw[31]}}, raw[31:0]};
      3'd4: return {56'd0, raw[7:0]};
      3'd5: return {48'd0, raw[15:0]};
      3'd6: return {32'd0, raw[31:0]};
      default: return raw;
    endcase
  endfunction

  // expected results
  function automatic logic [63:0] word_result(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [63:0] expected_alu(logic [5:0] op, logic word, logic [63:0] a, logic [63:0] b);
    logic [127:0] doubled;
    logic [63:0] low_doubled;
    int amount;
    if (word) begin
      amount = int'(b[4:0]);
      low_doubled = {a[31:0], a[31:0]};
      case (op)
        OP_ADD: return word_result(a[31:0] + b[31:0]);
        OP_SUB: return word_result(a[31:0] - b[31:0]);
        OP_SLL: return word_result(a[31:0] << amount);
        OP_SRL: return word_result(a[31:0] >> amount);
        OP_SRA: return word_result(32'($signed(a[31:0]) >>> amount));
        OP_ROL: return word_result(low_doubled[63 - amount -: 32]);
        OP_ROR: return word_result(low_doubled[31 + amount -: 32]);
        default: return 64'd0;
      endcase
    end
    amount = int'(b[5:0]);
    doubled = {a, a};
    case (op)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_SLL: return a << amount;
      OP_SLT: return {63'd0, $signed(a) < $signed(b)};
      OP_SLTU: return {63'd0, a < b};
      OP_XOR: return a ^ b;
      OP_SRL: return a >> amount;
      OP_SRA: return 64'($signed(a) >>> amount);
      OP_OR: return a | b;
      OP_AND: return a & b;
      OP_ROL: return doubled[127 - amount -: 64];
      OP_ROR: return doubled[63 + amount -: 64];
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [63:0] expected_divide(logic [63:0] n, logic [63:0] d, bit signed_form, bit remainder,
                                                  int width);
    logic [63:0] most_negative;
    logic [63:0] quotient;
    logic [63:0] rest;
    most_negative = width == 32 ? 64'hffff_ffff_8000_0000 : MOST_NEGATIVE;
    if (d == 64'd0) begin
      return remainder ? n : ALL_ONES;
    end
    if (signed_form && n == most_negative && d == ALL_ONES) begin
      return remainder ? 64'd0 : most_negative;
    end
    if (signed_form) begin
      quotient = 64'($signed(n) / $signed(d));
      rest = 64'($signed(n) % $signed(d));
    end else begin
      quotient = n / d;
      rest = n % d;
    end
    return remainder ? rest : quotient;
  endfunction

  function automatic logic [63:0] expected_mdu(logic [5:0] op, logic word, logic [63:0] a, logic [63:0] b);
    logic signed [127:0] signed_product;
    logic [127:0] unsigned_product;
    logic [63:0] n;
    logic [63:0] d;
    bit signed_form;
    bit remainder;
    case (op)
      OP_MUL: begin
        unsigned_product = {64'd0, a} * {64'd0, b};
        return word ? word_result(unsigned_product[31:0]) : unsigned_product[63:0];
      end
      OP_MULH: begin
        signed_product = $signed({{64{a[63]}}, a}) * $signed({{64{b[63]}}, b});
        return signed_product[127:64];
      end
      OP_MULHSU: begin
        signed_product = $signed({{64{a[63]}}, a}) * $signed({64'd0, b});
        return signed_product[127:64];
      end
      OP_MULHU: begin
        unsigned_product = {64'd0, a} * {64'd0, b};
        return unsigned_product[127:64];
      end
      default: ;
    endcase
    signed_form = op == OP_DIV || op == OP_REM;
    remainder = op == OP_REM || op == OP_REMU;
    if (word) begin
      n = signed_form ? word_result(a[31:0]) : {32'd0, a[31:0]};
      d = signed_form ? word_result(b[31:0]) : {32'd0, b[31:0]};
      return word_result(32'(expected_divide(n, d, signed_form, remainder, 32)));
    end
    return expected_divide(a, b, signed_form, remainder, 64);
  endfunction

  // ring frames
  function automatic logic [47:0] ring_frame(logic [3:0] node, logic response, logic write, logic [1:0] result,
                                             logic [7:0] address, logic [31:0] data);
    return {node, response, write, result, address, data};
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_OPERAND: return "OPERAND";
      ST_ALU: return "ALU";
      ST_MDU: return "MDU";
      ST_INTERFACE: return "INTERFACE";
      ST_ILLEGAL: return "ILLEGAL";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic string text_if(bit condition, string when_true, string when_false = "");
    return condition ? when_true : when_false;
  endfunction

  function automatic string describe(operation_t entry);
    return $sformatf("op %02h%s rd x%0d rs1 x%0d rs2 x%0d%s imm %08h", entry.op, text_if(entry.word, "w"), entry.rd,
                     entry.rs1, entry.rs2, text_if(entry.use_imm, " (imm)"), entry.imm);
  endfunction

  // a private generator, so that a run repeats under any simulator seed
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function int span(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // operands biased to corner values
    function logic [63:0] operand();
      case (below(10))
        0: return 64'd0;
        1: return ALL_ONES;
        2: return MOST_NEGATIVE;
        3: return MOST_POSITIVE;
        4: return 64'(below(64));
        5: return word_result(next()[31:0]);
        default: return next();
      endcase
    endfunction
  endclass

endpackage
