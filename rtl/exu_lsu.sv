module exu_lsu (
  input  logic        clk,
  input  logic        rst_n,

  // outstanding-load table
  input  logic        alloc_valid,
  input  logic [5:0]  alloc_tag,
  input  logic [4:0]  alloc_rd,
  input  logic [5:0]  alloc_op,
  output logic [1:0]  alloc_index,
  output logic        table_full,
  output logic        table_full_next,
  input  logic        status_valid,
  input  logic [1:0]  status_index,
  input  logic [3:0]  status_flags,

  // load return
  input  logic        rsp_valid,
  input  logic [5:0]  rsp_tag,
  input  logic [63:0] rsp_data,
  input  logic        port_enable,
  output logic        rsp_ready,
  input  logic        return_enable_next,
  output logic        return_valid,
  output logic        return_valid_next,
  output logic [4:0]  return_rd,
  output logic [5:0]  return_tag,
  output logic [5:0]  return_op,
  output logic [3:0]  return_flags,
  output logic [63:0] return_data,
  input  logic        return_take,

  // request, loaded in the write stage
  input  logic        req_load,
  input  logic        req_store_in,
  input  logic [2:0]  req_op,
  input  logic [5:0]  req_tag_in,
  input  logic [63:0] req_addr_in,
  input  logic [3:0]  req_addr_res_in,
  input  logic [63:0] req_data_in,
  input  logic [3:0]  req_data_res_in,
  output logic        req_valid,
  output logic        req_store,
  output logic [1:0]  req_size,
  output logic        req_unsigned,
  output logic [5:0]  req_tag,
  output logic [63:0] req_addr,
  output logic [3:0]  req_addr_res,
  output logic [63:0] req_data,
  output logic [3:0]  req_data_res
);

  // table entries
  logic [3:0] entry_valid_q;
  logic [5:0] entry_tag_q [4];
  logic [4:0] entry_rd_q [4];
  logic [5:0] entry_op_q [4];
  logic [3:0] entry_flags_q [4];

  // lowest free entry
  always_comb begin
    alloc_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (!entry_valid_q[index]) begin
        alloc_index = 2'(index);
      end
    end
  end

  // return register
  logic        return_valid_q;
  logic [1:0]  return_index_q;
  logic [63:0] rsp_data_q;

  logic [3:0] alloc_mask;
  logic [3:0] free_mask;
  logic [3:0] entry_valid_next;

  assign alloc_mask = alloc_valid ? (4'd1 << alloc_index) : 4'd0;
  assign free_mask = return_take ? (4'd1 << return_index_q) : 4'd0;
  assign entry_valid_next = (entry_valid_q & ~free_mask) | alloc_mask;
  assign table_full = &entry_valid_q;
  assign table_full_next = &entry_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 4'd0;
    end else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (alloc_valid && (alloc_index == 2'(index))) begin
        entry_tag_q[index] <= alloc_tag;
        entry_rd_q[index] <= alloc_rd;
        entry_op_q[index] <= alloc_op;
      end
      if (status_valid && (status_index == 2'(index))) begin
        entry_flags_q[index] <= status_flags;
      end
    end
  end

  // a return matches the lowest outstanding entry with its tag
  logic [3:0] match;
  logic       hit;
  logic [1:0] hit_index;
  logic       ready_q;
  logic       accept;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      match[index] = entry_valid_q[index] && !free_mask[index] && (entry_tag_q[index] == rsp_tag);
    end
  end

  always_comb begin
    hit_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (match[index]) begin
        hit_index = 2'(index);
      end
    end
  end

  assign hit = |match;
  assign rsp_ready = ready_q && port_enable;
  assign accept = rsp_valid && rsp_ready;
  assign return_valid_next = (return_valid_q && !return_take) || (accept && hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_index_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      return_valid_q <= return_valid_next;
      ready_q <= return_enable_next && !return_valid_next;
      if (accept && hit) begin
        return_index_q <= hit_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rsp_data_q <= rsp_data;
    end
  end

  assign return_valid = return_valid_q;
  assign return_rd = entry_rd_q[return_index_q];
  assign return_tag = entry_tag_q[return_index_q];
  assign return_op = entry_op_q[return_index_q];
  assign return_flags = entry_flags_q[return_index_q];
  assign return_data = rsp_data_q;

  // request registers
  logic        req_fire;
  logic [63:0] req_addr_q;
  logic [63:0] req_data_q;

  assign req_fire = req_load || req_store_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_store <= 1'b0;
      req_size <= 2'd0;
      req_unsigned <= 1'b0;
      req_tag <= 6'd0;
      req_addr_res <= 4'd0;
      req_data_res <= 4'd0;
    end else begin
      req_valid <= req_fire;
      if (req_fire) begin
        req_store <= req_store_in;
        req_size <= req_op[1:0];
        req_unsigned <= req_load && req_op[2];
        req_tag <= req_tag_in;
        req_addr_res <= req_addr_res_in;
        req_data_res <= req_store_in ? req_data_res_in : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      req_addr_q <= req_addr_in;
      req_data_q <= req_store_in ? req_data_in : 64'd0;
    end
  end

  assign req_addr = req_addr_q;
  assign req_data = req_data_q;

endmodule
