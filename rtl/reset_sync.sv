module reset_sync #(
  parameter bit PORT_GATE = 1'b1
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  // pulse catch: a low pulse between two edges still clears the first stage
  (* keep *) logic pulse_stage1;
  logic pulse_stage2;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      pulse_stage1 <= 1'b0;
    end else begin
      pulse_stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pulse_stage2 <= pulse_stage1;
  end

  // a pulse that the pin stage missed holds the reset for one more edge
  logic sync_stage1;
  logic sync_stage2;
  logic caught;

  assign caught = pulse_stage2 || !sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1 && caught;
  end

  assign rst_n_sync = scan_mode ? rst_n_pin : sync_stage2;

  // port gate: asserted at once, released with the synchronous reset
  if (PORT_GATE) begin : g_gate
    (* keep *) logic async_stage1;
    logic async_stage2;

    always_ff @(posedge clk or negedge rst_n_pin) begin
      if (!rst_n_pin) begin
        async_stage1 <= 1'b0;
        async_stage2 <= 1'b0;
      end else begin
        async_stage1 <= 1'b1;
        async_stage2 <= async_stage1 && caught;
      end
    end

    assign rst_n_async = scan_mode ? rst_n_pin : async_stage2;
  end else begin : g_no_gate
    assign rst_n_async = rst_n_sync;
  end

endmodule
