module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  // asserted at once, released on the clock: gates port outputs only
  logic async_stage1;
  logic async_stage2;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // asserted and released on the clock, so every synchronous reset
  // clears at the same edge
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_async = scan_mode ? rst_n_pin : async_stage2;
  assign rst_n_sync = scan_mode ? rst_n_pin : sync_stage2;

endmodule
