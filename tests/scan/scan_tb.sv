`timescale 1ns / 1ps

module scan_tb;

  logic       clk = 1'b1;
  logic       ring_clk = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  exu u_exu (
    `include "exu_ports.svh"
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // shift clocks, ring_clk at a period that never lines up with clk
  always #5 clk = ~clk;
  always #17 ring_clk = ~ring_clk;

  int          core_cycles;
  int          ring_cycles;
  logic [7:0]  ring_chains;
  int          record;
  int          core_count = 0;
  int          ring_count = 0;
  int unsigned core_state = 32'h9e37_79b9;
  int unsigned ring_state = 32'h7f4a_7c15;
  string       record_path;

  `include "next_state.svh"

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles)
        || !$value$plusargs("ring_chains=%h", ring_chains) || !$value$plusargs("record=%s", record_path)) begin
      $display("scan_tb: missing plusargs");
      $fatal(1);
    end
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $display("scan_tb: cannot write %s", record_path);
      $fatal(1);
    end
  end

  // each chain gets a new bit after the falling edge of its own clock; the
  // output is sampled first, so it holds what the rising edge before shifted out
  always @(negedge clk) begin
    if (core_count < core_cycles) begin
      core_state = next_state(core_state);
      $fwrite(record, "clk %0d %02h", core_count, scan_out);
      scan_in = (scan_in & ring_chains) | (core_state[7:0] & ~ring_chains);
      $fwrite(record, " %02h\n", scan_in);
      core_count++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_count < ring_cycles) begin
      ring_state = next_state(ring_state);
      $fwrite(record, "ring_clk %0d %02h", ring_count, scan_out);
      scan_in = (scan_in & ~ring_chains) | (ring_state[7:0] & ring_chains);
      $fwrite(record, " %02h\n", scan_in);
      ring_count++;
    end
  end

  always @(posedge clk) begin
    if (core_count >= core_cycles && ring_count >= ring_cycles) begin
      $fclose(record);
      $finish;
    end
  end

endmodule
