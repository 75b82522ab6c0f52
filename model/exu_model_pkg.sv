package exu_model_pkg;

  import exu_pkg::*;

  typedef struct packed {
    logic        store;
    logic [1:0]  size;
    logic        unsigned_load;
    logic [5:0]  tag;
    logic [63:0] addr;
    logic [3:0]  addr_res;
    logic [63:0] data;
    logic [3:0]  data_res;
  } lsu_request_t;

  // ring register addresses
  localparam logic [7:0] RING_ID = 8'h00;
  localparam logic [7:0] RING_STATUS = 8'h01;
  localparam logic [7:0] RING_CONTROL = 8'h02;
  localparam logic [7:0] RING_CLEAR = 8'h03;
  localparam logic [7:0] RING_SYNDROME = 8'h04;
  localparam logic [7:0] RING_OPERAND = 8'h05;
  localparam logic [7:0] RING_ALU = 8'h06;
  localparam logic [7:0] RING_MDU = 8'h07;
  localparam logic [7:0] RING_FAULTY = 8'h08;
  localparam logic [7:0] RING_INJECT = 8'h09;

  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;

  // mod-15 residue, canonical 0 to 14
  function automatic logic [3:0] residue_of(input logic [63:0] value);
    logic [7:0] sum;
    sum = 8'd0;
    for (int nibble = 0; nibble < 16; nibble++) begin
      sum = sum + {4'd0, value[4*nibble +: 4]};
    end
    return 4'(sum % 8'd15);
  endfunction

  function automatic logic [63:0] sign_extend_word(input logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  // operations that store their predicted residue
  function automatic bit predicted_class(input logic [5:0] op);
    case (op)
      OP_ADD, OP_SUB, OP_SLL, OP_SLT, OP_SLTU, OP_SRL, OP_SRA, OP_ROL, OP_ROR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // results whose bypass starts at the second execute stage
  function automatic bit late_result(input logic [5:0] op);
    case (op)
      OP_SLL, OP_SLT, OP_SLTU, OP_SRL, OP_SRA, OP_ROL, OP_ROR: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [63:0] alu_result(input logic [5:0] op, input logic word, input logic [63:0] a,
                                             input logic [63:0] b);
    logic [5:0] amount;
    logic [31:0] low;
    logic [63:0] result;
    int right;
    amount = word ? {1'b0, b[4:0]} : b[5:0];
    right = word ? 32 - int'(amount) : 64 - int'(amount);
    low = 32'd0;
    result = 64'd0;

    if (word) begin
      case (op)
        OP_ADD: low = a[31:0] + b[31:0];
        OP_SUB: low = a[31:0] - b[31:0];
        OP_SLL: low = a[31:0] << amount;
        OP_SRL: low = a[31:0] >> amount;
        OP_SRA: low = $signed(a[31:0]) >>> amount;
        OP_ROL: low = (a[31:0] << amount) | (a[31:0] >> right);
        OP_ROR: low = (a[31:0] >> amount) | (a[31:0] << right);
        default: low = 32'd0;
      endcase
      return sign_extend_word(low);
    end

    case (op)
      OP_ADD: result = a + b;
      OP_SUB: result = a - b;
      OP_SLL: result = a << amount;
      OP_SLT: result = {63'd0, $signed(a) < $signed(b)};
      OP_SLTU: result = {63'd0, a < b};
      OP_XOR: result = a ^ b;
      OP_SRL: result = a >> amount;
      OP_SRA: result = $signed(a) >>> amount;
      OP_OR: result = a | b;
      OP_AND: result = a & b;
      OP_ROL: result = (a << amount) | (a >> right);
      OP_ROR: result = (a >> amount) | (a << right);
      default: result = 64'd0;
    endcase
    return result;
  endfunction

  // division by zero and signed overflow as RV64M
  function automatic logic [63:0] divide(input logic [63:0] dividend, input logic [63:0] divisor,
                                         input bit signed_form, input bit remainder);
    bit negative_dividend;
    bit negative_divisor;
    logic [63:0] magnitude_dividend;
    logic [63:0] magnitude_divisor;
    logic [63:0] quotient;
    logic [63:0] rest;
    negative_dividend = signed_form && dividend[63];
    negative_divisor = signed_form && divisor[63];

    if (divisor == 64'd0) begin
      return remainder ? dividend : {64{1'b1}};
    end

    magnitude_dividend = negative_dividend ? -dividend : dividend;
    magnitude_divisor = negative_divisor ? -divisor : divisor;
    quotient = magnitude_dividend / magnitude_divisor;
    rest = magnitude_dividend % magnitude_divisor;
    if (negative_dividend != negative_divisor) begin
      quotient = -quotient;
    end
    if (negative_dividend) begin
      rest = -rest;
    end
    return remainder ? rest : quotient;
  endfunction

  function automatic logic [63:0] mdu_result(input logic [5:0] op, input logic word, input logic [63:0] a,
                                             input logic [63:0] b);
    logic [127:0] wide_a;
    logic [127:0] wide_b;
    logic [127:0] product;
    logic [63:0] dividend;
    logic [63:0] divisor;
    logic [63:0] result;
    bit signed_form;
    bit remainder;

    // multiply
    if (op == OP_MUL || op == OP_MULH || op == OP_MULHSU || op == OP_MULHU) begin
      wide_a = {{64{a[63] && (op == OP_MULH || op == OP_MULHSU)}}, a};
      wide_b = {{64{b[63] && op == OP_MULH}}, b};
      product = wide_a * wide_b;
      if (op == OP_MUL) begin
        return word ? sign_extend_word(product[31:0]) : product[63:0];
      end
      return product[127:64];
    end

    // divide and remainder
    signed_form = op == OP_DIV || op == OP_REM;
    remainder = op == OP_REM || op == OP_REMU;
    if (word) begin
      dividend = signed_form ? sign_extend_word(a[31:0]) : {32'd0, a[31:0]};
      divisor = signed_form ? sign_extend_word(b[31:0]) : {32'd0, b[31:0]};
      result = divide(dividend, divisor, signed_form, remainder);
      return sign_extend_word(result[31:0]);
    end
    return divide(a, b, signed_form, remainder);
  endfunction

  class exu_model_operation;
    longint serial;
    logic [5:0] op;
    logic word;
    logic [4:0] rd;
    logic [5:0] tag;
    logic [2:0] status;
    bit operand_a_failed;
    bit operand_b_failed;
    bit result_failed;
    bit load;
    bit multiply_divide;
    bit returned;
    bit woken;
    bit write_breach;
    bit late;
    logic [63:0] result;
    bit result_known;
    longint dispatch_edge;

    // loads and multiply/divide operations complete at their write-back pass
    function bit completable();
      return !(load || multiply_divide) || woken;
    endfunction
  endclass

  class exu_model;

    logic [3:0] ring_node_id;

    // register file
    logic [63:0] register_data [32];
    logic [3:0] stored_residue [32];
    logic [3:0] pipeline_residue [32];
    bit register_known [32];
    bit pending [32];
    longint breach_serial [32];
    longint writer_serial [32];

    // operations in flight
    longint serial;
    exu_model_operation outstanding [$];
    exu_model_operation completed [$];
    exu_model_operation returns [$];
    exu_model_operation previous;
    lsu_request_t requests [$];
    bit requests_known [$];
    bit popped_known;
    int free_credits;
    int anomaly_count;

    // error capture
    bit alarm_flag;
    bit alarm_mask;
    bit syndrome_valid;
    logic [23:0] syndrome;
    logic [15:0] operand_count;
    logic [15:0] alu_count;
    logic [15:0] mdu_count;
    logic [15:0] faulty_count;
    logic [3:0] inject_mask;
    bit inject_write;
    bit inject_predict;
    bit inject_load;
    bit inject_product;
    bit inject_division;
    bit inject_writeback;

    // optional edge numbers, used only to order register-file writes
    bit timed;
    longint current_edge;
    bit provisional_valid;
    int provisional_register;
    longint provisional_serial;
    longint provisional_edge;
    logic [3:0] provisional_mask;

    function new(logic [3:0] node_id);
      ring_node_id = node_id;
      serial = 0;
      anomaly_count = 0;
      timed = 1'b0;
      current_edge = 0;
      ring_reset();
      core_reset();
    endfunction

    function void core_reset();
      for (int index = 0; index < 32; index++) begin
        register_data[index] = 64'd0;
        stored_residue[index] = 4'd0;
        pipeline_residue[index] = 4'd0;
        register_known[index] = 1'b1;
        pending[index] = 1'b0;
        breach_serial[index] = -1;
        writer_serial[index] = -1;
      end
      outstanding.delete();
      completed.delete();
      returns.delete();
      requests.delete();
      requests_known.delete();
      previous = null;
      popped_known = 1'b1;
      free_credits = 4;
      provisional_valid = 1'b0;
    endfunction

    function void ring_reset();
      alarm_flag = 1'b0;
      alarm_mask = 1'b0;
      syndrome_valid = 1'b0;
      syndrome = 24'd0;
      operand_count = 16'd0;
      alu_count = 16'd0;
      mdu_count = 16'd0;
      faulty_count = 16'd0;
      inject_mask = 4'd0;
      inject_write = 1'b0;
      inject_predict = 1'b0;
      inject_load = 1'b0;
      inject_product = 1'b0;
      inject_division = 1'b0;
      inject_writeback = 1'b0;
      provisional_valid = 1'b0;
    endfunction

    // optional: number of the clk edge at which the following events happen
    function void set_edge(longint edge_number);
      timed = 1'b1;
      current_edge = edge_number;
      if (provisional_valid && current_edge >= provisional_edge) begin
        provisional_valid = 1'b0;
      end
    endfunction

    function void credit_return();
      if (free_credits < 4) begin
        free_credits++;
      end
    endfunction

    function void note(string message);
      anomaly_count++;
      $display("exu_model: %s", message);
    endfunction

    // register-file write flip for an operation result written at accept time
    function logic [3:0] write_flip(int index, longint write_edge);
      if (!inject_write) begin
        return 4'd0;
      end
      inject_write = 1'b0;
      if (timed) begin
        provisional_valid = 1'b1;
        provisional_register = index;
        provisional_serial = serial;
        provisional_edge = write_edge;
        provisional_mask = inject_mask;
      end
      return inject_mask;
    endfunction

    function void write_register(int index, logic [63:0] data, logic [3:0] formed, logic [3:0] flip, bit known);
      register_data[index] = data;
      pipeline_residue[index] = formed;
      stored_residue[index] = formed ^ flip;
      register_known[index] = known;
      writer_serial[index] = serial;
    endfunction

    function void accept(logic [5:0] op, logic word, logic use_imm, logic [4:0] rs1, logic [4:0] rs2,
                         logic [4:0] rd, logic [31:0] imm, logic [5:0] tag, bit stored_a = 1, bit stored_b = 1);
      exu_model_operation operation;
      bit memory;
      bit store;
      bit reads_b;
      bit writes_rd;
      bit read_breach;
      bit held;
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] rs2_data;
      logic [63:0] address;
      logic [3:0] reference_a;
      logic [3:0] reference_b;
      logic [3:0] predict_flip;
      logic [3:0] formed;
      logic [3:0] flip;
      bit known_a;
      bit known_b;
      lsu_request_t request;

      serial++;
      operation = new();
      operation.serial = serial;
      operation.op = op;
      operation.word = word;
      operation.rd = rd;
      operation.tag = tag;
      operation.status = ST_OK;
      operation.result = 64'd0;
      operation.result_known = 1'b1;
      operation.dispatch_edge = current_edge + 1;

      // illegal: no reads, writes or checks
      if (!op_legal(op, word)) begin
        operation.status = ST_ILLEGAL;
        outstanding.push_back(operation);
        previous = operation;
        return;
      end

      memory = op[5:4] == GROUP_MEM;
      store = memory && op[3];
      operation.load = memory && !op[3];
      operation.multiply_divide = op[5:4] == GROUP_MDU;
      reads_b = store || (!memory && !use_imm);
      writes_rd = !store && rd != 5'd0;
      operation.late = late_result(op);

      // dependent-operation hold
      held = 1'b0;
      if (timed && previous != null && previous.late && previous.rd != 5'd0 &&
          previous.dispatch_edge == current_edge && (rs1 == previous.rd || (reads_b && rs2 == previous.rd))) begin
        held = 1'b1;
      end
      operation.dispatch_edge = current_edge + 1 + longint'(held);

      // pending-register breach
      read_breach = pending[rs1] || (reads_b && pending[rs2]);
      operation.write_breach = writes_rd && pending[rd];
      if (read_breach || operation.write_breach) begin
        operation.status = ST_INTERFACE;
      end

      // operands and their checks
      a = register_data[rs1];
      known_a = register_known[rs1] && !pending[rs1];
      reference_a = stored_a ? stored_residue[rs1] : pipeline_residue[rs1];
      operation.operand_a_failed = rs1 != 5'd0 && reference_a != residue_of(a);
      rs2_data = register_data[rs2];
      known_b = 1'b1;
      reference_b = 4'd0;
      if (reads_b) begin
        known_b = register_known[rs2] && !pending[rs2];
        reference_b = stored_b ? stored_residue[rs2] : pipeline_residue[rs2];
        operation.operand_b_failed = rs2 != 5'd0 && reference_b != residue_of(rs2_data);
      end
      b = (memory || use_imm) ? {{32{imm[31]}}, imm} : rs2_data;

      // predicted-residue injection
      predict_flip = 4'd0;
      if (inject_predict && (memory || predicted_class(op))) begin
        predict_flip = inject_mask;
        inject_predict = 1'b0;
        operation.result_failed = predict_flip != 4'd0;
      end

      // status priority below interface
      if (operation.status == ST_OK) begin
        if (operation.operand_a_failed || operation.operand_b_failed) begin
          operation.status = ST_OPERAND;
        end else if (operation.result_failed) begin
          operation.status = ST_ALU;
        end
      end

      // loads and stores
      if (memory) begin
        address = a + b;
        request.store = store;
        request.size = op[1:0];
        request.unsigned_load = op[2];
        request.tag = tag;
        request.addr = address;
        request.addr_res = residue_of(address) ^ predict_flip;
        request.data = store ? rs2_data : 64'd0;
        request.data_res = store ? reference_b : 4'd0;
        requests.push_back(request);
        requests_known.push_back(known_a && known_b);
        if (free_credits > 0) begin
          free_credits--;
        end
      end

      // multiply and divide: result held until its write-back pass
      if (operation.multiply_divide) begin
        operation.result = mdu_result(op, word, a, b);
        operation.result_known = known_a && known_b;
      end

      if (operation.load || operation.multiply_divide) begin
        if (rd != 5'd0) begin
          pending[rd] = 1'b1;
        end
      end

      // alu result written at its own write stage
      if (!memory && !operation.multiply_divide && writes_rd) begin
        operation.result = alu_result(op, word, a, b);
        formed = residue_of(operation.result) ^ predict_flip;
        flip = write_flip(int'(rd), operation.dispatch_edge + 3);

        // several points on one write flip once
        if (predict_flip != 4'd0) begin
          flip = 4'd0;
        end
        write_register(int'(rd), operation.result, formed, flip, known_a && known_b && !operation.write_breach);
      end

      if (operation.write_breach) begin
        register_known[rd] = 1'b0;
        breach_serial[rd] = serial;
      end

      outstanding.push_back(operation);
      previous = operation;
    endfunction

    function void load_return(logic [5:0] tag, logic [63:0] data);
      foreach (outstanding[index]) begin
        if (outstanding[index].load && !outstanding[index].returned && outstanding[index].tag == tag) begin
          outstanding[index].returned = 1'b1;
          outstanding[index].result = data;
          outstanding[index].result_known = 1'b1;
          returns.push_back(outstanding[index]);
          return;
        end
      end
    endfunction

    function void wake(logic [4:0] rd);
      exu_model_operation operation;
      exu_model_operation oldest_mdu;
      exu_model_operation matching_mdu;
      int return_index;
      logic [3:0] formed;
      logic [3:0] flip;
      bit load_fires;
      bit known;
      operation = null;
      oldest_mdu = null;
      matching_mdu = null;
      return_index = -1;

      // candidates: multiply/divide results in order, load returns in return order
      foreach (outstanding[index]) begin
        if (outstanding[index].multiply_divide && !outstanding[index].woken) begin
          if (oldest_mdu == null) begin
            oldest_mdu = outstanding[index];
          end
          if (matching_mdu == null && outstanding[index].rd == rd) begin
            matching_mdu = outstanding[index];
          end
        end
      end
      foreach (returns[index]) begin
        if (return_index < 0 && returns[index].rd == rd) begin
          return_index = index;
        end
      end
      if (oldest_mdu != null && oldest_mdu.rd == rd) begin
        operation = oldest_mdu;
      end else if (return_index >= 0) begin
        operation = returns[return_index];
        returns.delete(return_index);
      end else if (matching_mdu != null) begin
        operation = matching_mdu;
      end
      if (operation == null) begin
        note($sformatf("wake-up for x%0d matches no outstanding result", rd));
        return;
      end
      operation.woken = 1'b1;

      // the unit's check and the write-back comparison, x0 included
      if (operation.multiply_divide) begin
        mdu_injection(operation);
      end

      // load residue point fires on every load write-back, x0 included
      formed = residue_of(operation.result);
      flip = 4'd0;
      load_fires = operation.load && inject_load;
      if (load_fires) begin
        formed = formed ^ inject_mask;
        inject_load = 1'b0;
      end
      if (rd == 5'd0) begin
        return;
      end
      pending[rd] = 1'b0;

      // register-file write point; an alu write that took it in call order but is written later gives it back
      if (timed && provisional_valid && current_edge + 2 < provisional_edge) begin
        if (writer_serial[provisional_register] == provisional_serial) begin
          stored_residue[provisional_register] = stored_residue[provisional_register] ^ provisional_mask;
        end
        provisional_valid = 1'b0;
        flip = provisional_mask;
      end else if (inject_write) begin
        inject_write = 1'b0;
        flip = inject_mask;
      end

      // both points on one load write-back flip once
      if (load_fires) begin
        flip = 4'd0;
      end

      known = operation.result_known && !operation.write_breach && operation.serial > breach_serial[rd];
      register_data[rd] = operation.result;
      pipeline_residue[rd] = formed;
      stored_residue[rd] = formed ^ flip;
      register_known[rd] = known;
      writer_serial[rd] = operation.serial;
    endfunction

    // a fired point reports MDU unless its mask is zero
    function void mdu_injection(exu_model_operation operation);
      bit divide_form;
      bit flipped;
      divide_form = operation.op[2];
      flipped = 1'b0;
      if (divide_form && inject_division) begin
        flipped = inject_mask != 4'd0;
        inject_division = 1'b0;
      end
      if (!divide_form && inject_product) begin
        flipped = inject_mask != 4'd0;
        inject_product = 1'b0;
      end
      if (inject_writeback) begin
        flipped = flipped || inject_mask != 4'd0;
        inject_writeback = 1'b0;
      end
      if (flipped) begin
        operation.result_failed = 1'b1;
        if (operation.status == ST_OK) begin
          operation.status = ST_MDU;
        end
      end
    endfunction

    function bit next_request(output lsu_request_t request);
      if (requests.size() == 0) begin
        request = '0;
        return 1'b0;
      end
      request = requests.pop_front();
      popped_known = requests_known.pop_front();
      return 1'b1;
    endfunction

    // 0 when the last popped request carries an address or data of an unknown register
    function bit last_request_known();
      return popped_known;
    endfunction

    function exu_model_operation find(logic [5:0] tag, bit remove);
      exu_model_operation operation;
      foreach (outstanding[index]) begin
        if (outstanding[index].tag == tag && outstanding[index].completable()) begin
          operation = outstanding[index];
          if (remove) begin
            outstanding.delete(index);
          end
          return operation;
        end
      end
      return null;
    endfunction

    function bit expected_status(logic [5:0] tag, output logic [2:0] status);
      exu_model_operation operation;
      status = ST_OK;
      operation = find(tag, 1'b0);

      // an operation still waiting for its write-back pass hides older ones with the tag
      foreach (outstanding[index]) begin
        if (operation == null && outstanding[index].tag == tag) begin
          return 1'b0;
        end
      end
      if (operation == null) begin
        for (int index = completed.size() - 1; index >= 0; index--) begin
          if (completed[index].tag == tag) begin
            operation = completed[index];
            break;
          end
        end
      end
      if (operation == null) begin
        return 1'b0;
      end
      status = operation.status;
      return 1'b1;
    endfunction

    function void commit(logic [5:0] tag, logic [2:0] status);
      exu_model_operation operation;
      logic [23:0] capture;
      operation = find(tag, 1'b1);
      capture = {15'd0, tag, status};
      if (operation == null) begin
        note($sformatf("completion of tag %0d matches no completable operation", tag));
      end else begin
        completed.push_back(operation);
        if (completed.size() > 256) begin
          void'(completed.pop_front());
        end
        capture[13:9] = operation.rd;
        capture[19:14] = operation.op;
        capture[20] = operation.word;
        capture[21] = operation.operand_a_failed;
        capture[22] = operation.operand_b_failed;
        capture[23] = operation.result_failed;
      end
      if (status == ST_OK) begin
        return;
      end

      // counters, syndrome and alarm
      case (status)
        ST_OPERAND: operand_count = saturate(operand_count);
        ST_ALU: alu_count = saturate(alu_count);
        ST_MDU: mdu_count = saturate(mdu_count);
        ST_INTERFACE, ST_ILLEGAL: faulty_count = saturate(faulty_count);
        default: ;
      endcase
      if (!syndrome_valid) begin
        syndrome_valid = 1'b1;
        syndrome = capture;
      end
      if (!alarm_mask && (status == ST_OPERAND || status == ST_ALU || status == ST_MDU)) begin
        alarm_flag = 1'b1;
      end
    endfunction

    function logic [15:0] saturate(logic [15:0] count);
      return count == 16'hffff ? count : count + 16'd1;
    endfunction

    function void ring_access(logic write, logic [7:0] addr, logic [31:0] wdata, logic core_in_reset,
                              output logic [1:0] result, output logic [31:0] rdata);
      logic [31:0] value;
      result = core_in_reset ? RING_IN_RESET : RING_DONE;
      value = 32'd0;
      case (addr)
        RING_ID: value = {16'h4745, 12'd0, ring_node_id};
        RING_STATUS: value = {28'd0, inject_write || inject_predict || inject_load || inject_product || inject_division ||
                              inject_writeback, core_in_reset, syndrome_valid, alarm_flag};
        RING_CONTROL: begin
          value = {31'd0, alarm_mask};
          if (write) begin
            alarm_mask = wdata[0];
          end
        end
        RING_CLEAR: begin
          if (write && wdata[0]) begin
            alarm_flag = 1'b0;
          end
          if (write && wdata[1]) begin
            syndrome_valid = 1'b0;
            syndrome = 24'd0;
          end
          if (write && wdata[2]) begin
            operand_count = 16'd0;
            alu_count = 16'd0;
            mdu_count = 16'd0;
            faulty_count = 16'd0;
          end
        end
        RING_SYNDROME: value = {8'd0, syndrome};
        RING_OPERAND: value = {16'd0, operand_count};
        RING_ALU: value = {16'd0, alu_count};
        RING_MDU: value = {16'd0, mdu_count};
        RING_FAULTY: value = {16'd0, faulty_count};
        RING_INJECT: begin
          value = {22'd0, inject_writeback, inject_division, inject_product, inject_load, inject_predict, inject_write,
                   inject_mask};
          if (write) begin
            inject_mask = wdata[3:0];
            inject_write = wdata[4];
            inject_predict = wdata[5];
            inject_load = wdata[6];
            inject_product = wdata[7];
            inject_division = wdata[8];
            inject_writeback = wdata[9];
            provisional_valid = 1'b0;
          end
        end
        default: result = RING_NO_REGISTER;
      endcase
      rdata = write ? 32'd0 : value;
    endfunction

    function logic [63:0] reg_data(int index);
      return register_data[index];
    endfunction

    function logic [3:0] reg_residue(int index);
      return stored_residue[index];
    endfunction

    function logic [3:0] reg_pipeline_residue(int index);
      return pipeline_residue[index];
    endfunction

    function bit reg_known(int index);
      return register_known[index];
    endfunction

    function bit reg_pending(int index);
      return pending[index];
    endfunction

    function logic alarm();
      return alarm_flag;
    endfunction

    function int credits();
      return free_credits;
    endfunction

    function int anomalies();
      return anomaly_count;
    endfunction

  endclass

  // Cycle model of the dispatch slot, the write port and the multiply/divide unit's stages. The
  // testbench calls step once for every clk edge after initialization, with the inputs sampled at
  // that edge, and compares ready and the wake-up with the outputs loaded at the edge.
  class exu_slot_model;

    localparam int PASSES = 64 / MUL_PASS_WIDTH;
    localparam int LAST_PASS = PASSES - 1;
    localparam int LAST_STEP = 129;
    localparam int MDU_OUTSTANDING = 8;

    // operation register
    bit op_valid;
    bit op_illegal;
    bit op_mdu;
    bit op_divide;
    bit op_mem;
    bit op_load;
    bit op_late;
    bit op_reads_b;
    logic [4:0] op_rs1;
    logic [4:0] op_rs2;
    logic [4:0] op_rd;
    logic [5:0] op_tag;

    // first execute stage and the write-back passes behind it
    bit e1_valid;
    bit e1_late;
    logic [4:0] e1_rd;
    bit start_valid;
    bit start_divide;
    logic [4:0] start_rd;
    logic [5:0] start_tag;
    bit [3:0] mdu_pass_stages;

    // resources
    int credits;
    int mdu_outstanding;
    bit entry_valid [4];
    logic [5:0] entry_tag [4];
    logic [4:0] entry_rd [4];
    bit return_valid;
    int return_index;
    longint return_edge;
    bit return_owed;

    // operation stage, done stage, check stage and result register of the unit
    bit busy;
    int count;
    bit first;
    bit divide;
    logic [4:0] busy_rd;
    logic [5:0] busy_tag;
    bit done_valid;
    bit done_divide;
    logic [4:0] done_rd;
    logic [5:0] done_tag;
    bit check_valid;
    int check_phase;
    bit check_divide;
    logic [4:0] check_rd;
    logic [5:0] check_tag;
    bit result_valid;
    logic [4:0] result_rd;
    logic [5:0] result_tag;
    longint result_edge;

    // outputs loaded at the last edge
    bit ready;
    bit wake_valid;
    logic [4:0] wake_rd;
    bit wake_mdu;
    logic [5:0] wake_tag;
    longint wake_ready_edge;

    // figures
    int passes_delayed;
    int longest_result_wait;
    int joined_passes;
    int longest_return_wait;

    function new();
      reset();
      passes_delayed = 0;
      longest_result_wait = 0;
      joined_passes = 0;
      longest_return_wait = 0;
    endfunction

    // state at the end of initialization
    function void reset();
      op_valid = 1'b0;
      e1_valid = 1'b0;
      e1_late = 1'b0;
      e1_rd = 5'd0;
      start_valid = 1'b0;
      mdu_pass_stages = 4'd0;
      credits = 4;
      mdu_outstanding = 0;
      foreach (entry_valid[index]) begin
        entry_valid[index] = 1'b0;
      end
      return_valid = 1'b0;
      return_index = 0;
      return_owed = 1'b0;
      busy = 1'b0;
      count = 0;
      first = 1'b0;
      divide = 1'b0;
      done_valid = 1'b0;
      check_valid = 1'b0;
      check_phase = 0;
      result_valid = 1'b0;
      ready = 1'b1;
      wake_valid = 1'b0;
      wake_rd = 5'd0;
      wake_mdu = 1'b0;
      wake_tag = 6'd0;
    endfunction

    function bit table_full();
      return entry_valid[0] && entry_valid[1] && entry_valid[2] && entry_valid[3];
    endfunction

    // unit readiness in the current cycle, judged from its state alone
    function bit unit_ready();
      int last;
      bit check_free_sure;
      bit accumulator_free_sure;
      last = divide ? LAST_STEP : LAST_PASS;
      check_free_sure = !check_valid || (check_last() && !result_valid);
      accumulator_free_sure = !done_valid || check_free_sure;
      return !busy || count == last || (count + 1 == last && (!first || accumulator_free_sure));
    endfunction

    function bit check_last();
      return check_phase == (check_divide ? 3 : 2);
    endfunction

    // readiness for the next cycle, as the unit predicts it, never in a start cycle
    function bit unit_ready_next();
      int last;
      bit check_free_sure;
      bit accumulator_free_sure;
      if (start_valid) begin
        return 1'b0;
      end
      last = divide ? LAST_STEP : LAST_PASS;
      check_free_sure = !check_valid || (check_last() && !result_valid);
      accumulator_free_sure = !done_valid || check_free_sure;
      return !busy || count == last || ((count + 1 == last || count + 2 == last) && (!first || accumulator_free_sure));
    endfunction

    function void step(longint edge_number, bit accept, logic [5:0] op, logic word, logic use_imm, logic [4:0] rs1,
                       logic [4:0] rs2, logic [4:0] rd, logic [5:0] tag, bit credit, bit return_accept,
                       logic [5:0] return_tag);
      bit in_legal;
      bit in_mdu;
      bit in_mem;
      bit in_load;
      bit in_reads_b;
      bit in_writes;
      bit hold;
      bit mdu_block;
      bit op_free;
      bit dispatch_op;
      bit mdu_take;
      bit return_take;
      bit result_free;
      bit check_leave;
      bit check_free;
      bit done_move;
      bit accumulator_free;
      bit advance;
      bit complete;
      bit last;
      int credits_next;
      int outstanding_next;
      bit entry_valid_next [4];
      bit full_next;
      int alloc_index;
      int hit_index;
      bit return_valid_next;
      bit next_valid;
      bit next_mdu;
      bit next_mem;
      bit next_load;
      bit next_hold;
      bit next_advance;
      bit next_unit_ready;
      bit next_wait;
      bit ready_now;

      in_legal = op_legal(op, word);
      in_mdu = in_legal && op[5:4] == GROUP_MDU;
      in_mem = in_legal && op[5:4] == GROUP_MEM;
      in_load = in_mem && !op[3];
      in_reads_b = (in_mem && op[3]) || (in_legal && !in_mem && !use_imm);
      in_writes = in_legal && !(in_mem && op[3]) && rd != 5'd0;

      // dispatch select
      hold = e1_valid && e1_late && ((!op_illegal && op_rs1 == e1_rd) || (op_reads_b && op_rs2 == e1_rd));
      ready_now = unit_ready();
      mdu_block = op_mdu && !(ready_now && !start_valid && mdu_outstanding != MDU_OUTSTANDING);
      op_free = op_valid && !hold && !(op_mem && credits == 0) && !(op_load && table_full());
      dispatch_op = op_free && !mdu_block;
      mdu_take = result_valid && !(op_free && !op_mdu) && !(return_owed && return_valid);
      return_take = return_valid && (!result_valid || return_owed) && !dispatch_op;

      // unit stages
      last = count == (divide ? LAST_STEP : LAST_PASS);
      result_free = !result_valid || mdu_take;
      check_leave = check_valid && check_last() && result_free;
      check_free = !check_valid || check_leave;
      done_move = done_valid && check_free;
      accumulator_free = !done_valid || check_free;
      advance = busy && (!first || accumulator_free);
      complete = advance && last;

      // resources
      credits_next = credits - int'(dispatch_op && op_mem) + int'(credit);
      if (credits_next > 4) begin
        credits_next = 4;
      end
      outstanding_next = mdu_outstanding + int'(dispatch_op && op_mdu) - int'(mdu_pass_stages[3]);
      alloc_index = 0;
      for (int index = 3; index >= 0; index--) begin
        if (!entry_valid[index]) begin
          alloc_index = index;
        end
      end
      foreach (entry_valid_next[index]) begin
        entry_valid_next[index] = entry_valid[index] && !(return_take && return_index == index);
      end
      if (dispatch_op && op_load) begin
        entry_valid_next[alloc_index] = 1'b1;
      end
      full_next = entry_valid_next[0] && entry_valid_next[1] && entry_valid_next[2] && entry_valid_next[3];
      hit_index = -1;
      for (int index = 3; index >= 0; index--) begin
        if (entry_valid[index] && !(return_take && return_index == index) && entry_tag[index] == return_tag) begin
          hit_index = index;
        end
      end
      return_valid_next = (return_valid && !return_take) || (return_accept && hit_index >= 0);

      // iss_ready for the next cycle
      next_valid = accept || (op_valid && !dispatch_op);
      next_mdu = accept ? in_mdu : op_mdu;
      next_mem = accept ? in_mem : op_mem;
      next_load = accept ? in_load : op_load;
      next_hold = accept && dispatch_op && op_late && ((in_legal && rs1 == op_rd) || (in_reads_b && rs2 == op_rd));
      next_unit_ready = unit_ready_next() && !(dispatch_op && op_mdu) && outstanding_next != MDU_OUTSTANDING;
      next_advance = !next_hold && !(next_mdu && !next_unit_ready) && !(next_mem && credits_next == 0) &&
                     !(next_load && full_next);
      next_wait = return_valid_next || (result_valid && !mdu_take && !next_mdu);

      // outputs
      wake_valid = mdu_take || return_take;
      wake_mdu = mdu_take;
      if (mdu_take) begin
        wake_rd = result_rd;
        wake_tag = result_tag;
        wake_ready_edge = result_edge;
        if (edge_number > result_edge + 1) begin
          passes_delayed++;
        end
        if (int'(edge_number - result_edge) > longest_result_wait) begin
          longest_result_wait = int'(edge_number - result_edge);
        end
        if (dispatch_op && op_mdu) begin
          joined_passes++;
        end
      end else if (return_take) begin
        wake_rd = entry_rd[return_index];
        wake_tag = entry_tag[return_index];
        if (int'(edge_number - return_edge) > longest_return_wait) begin
          longest_return_wait = int'(edge_number - return_edge);
        end
      end
      ready = !next_valid || (next_advance && !next_wait);

      // result register, check stage, done stage and operation stage
      if (check_leave) begin
        result_valid = 1'b1;
        result_rd = check_rd;
        result_tag = check_tag;
        result_edge = edge_number;
      end else if (mdu_take) begin
        result_valid = 1'b0;
      end
      if (done_move) begin
        check_valid = 1'b1;
        check_phase = 1;
        check_divide = done_divide;
        check_rd = done_rd;
        check_tag = done_tag;
      end else if (check_leave) begin
        check_valid = 1'b0;
      end else if (check_valid && !check_last()) begin
        check_phase++;
      end
      if (complete) begin
        done_valid = 1'b1;
        done_divide = divide;
        done_rd = busy_rd;
        done_tag = busy_tag;
      end else if (done_move) begin
        done_valid = 1'b0;
      end
      if (start_valid) begin
        busy = 1'b1;
        count = 0;
        first = 1'b1;
        divide = start_divide;
        busy_rd = start_rd;
        busy_tag = start_tag;
      end else begin
        if (complete) begin
          busy = 1'b0;
        end
        if (advance && !last) begin
          count++;
          first = 1'b0;
        end
      end

      // dispatch and execute stages
      mdu_pass_stages = {mdu_pass_stages[2:0], mdu_take};
      start_valid = dispatch_op && op_mdu;
      start_divide = op_divide;
      start_rd = op_rd;
      start_tag = op_tag;
      e1_valid = dispatch_op || mdu_take || return_take;
      e1_late = dispatch_op && op_late;
      if (mdu_take) begin
        e1_rd = result_rd;
      end else if (return_take) begin
        e1_rd = entry_rd[return_index];
      end else if (dispatch_op) begin
        e1_rd = op_rd;
      end

      // resources and the load return
      credits = credits_next;
      mdu_outstanding = outstanding_next;
      if (dispatch_op && op_load) begin
        entry_tag[alloc_index] = op_tag;
        entry_rd[alloc_index] = op_rd;
      end
      foreach (entry_valid[index]) begin
        entry_valid[index] = entry_valid_next[index];
      end
      if (return_accept && hit_index >= 0) begin
        return_index = hit_index;
        return_edge = edge_number;
      end

      // a waiting return that lost a slot without an operation to a multiply/divide pass is owed the next one
      if (return_take) begin
        return_owed = 1'b0;
      end else if (mdu_take && return_valid && !dispatch_op) begin
        return_owed = 1'b1;
      end
      return_valid = return_valid_next;

      // operation register
      if (accept) begin
        op_valid = 1'b1;
        op_illegal = !in_legal;
        op_mdu = in_mdu;
        op_divide = op[2];
        op_mem = in_mem;
        op_load = in_load;
        op_late = in_legal && late_result(op) && in_writes;
        op_reads_b = in_reads_b;
        op_rs1 = rs1;
        op_rs2 = rs2;
        op_rd = rd;
        op_tag = tag;
      end else if (dispatch_op) begin
        op_valid = 1'b0;
      end
    endfunction

  endclass

endpackage
