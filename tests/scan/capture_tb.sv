`timescale 1ns / 1ps

module capture_tb;

  localparam int FAULTS = 62;
  localparam int TRIES = 4;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic [4:0] fault_entry = 5'd0;
  logic       fault_value = 1'b0;
  wire  [31:0] fault_site;
  wire  [7:0] scan_out;

  exu u_exu (
    .fault_entry      (fault_entry),
    .fault_value      (fault_value),
    .fault_site       (fault_site),
    `include "exu_ports.svh"
    .scan_en          (scan_en),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  typedef enum {NONE, GOOD, FAULT, REPEAT} kind_t;

  int          length [8];
  logic [7:0]  ring_chains;
  int          patterns;
  int unsigned seed;
  int          core_shift = 0;
  int          ring_shift = 0;
  int          shift_cycles;

  logic [7:0]  unload [1024];
  logic [7:0]  good [1024];
  bit          detected [FAULTS];
  int          tries [FAULTS];
  int          pending = FAULTS;
  int          remaining = FAULTS;
  logic [31:0] site;
  logic [31:0] good_site;
  int          faulty_runs = 0;
  int          repeat_runs = 0;
  int          unrepeated = 0;
  int          used = 0;

  kind_t       previous_kind = NONE;
  int          previous_pattern;
  int          previous_fault;

  // fault f holds the enable of entry f % 31 + 1 at f / 31
  function automatic int entry_of(int fault);
    return fault % 31 + 1;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h85eb_ca6b;
    value ^= value >> 13;
    value *= 32'hc2b2_ae35;
    value ^= value >> 16;
    return (value == 0) ? 32'h1 : value;
  endfunction

  `include "next_state.svh"

  function automatic int differences();
    int count = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < length[k]; i++) begin
        count += int'(unload[i][k] != good[i][k]);
      end
    end
    return count;
  endfunction

  // shift a pattern in while the previous capture comes out; clk stays low
  // between tasks, and ring_clk ends two clk edges before the capture so
  // that the clk-side synchronizer stages hold the loaded ring state
  task automatic shift(int pattern);
    int unsigned core_state = mix(seed + 32'(pattern) * 32'h9e37_79b9);
    int unsigned ring_state = mix(core_state ^ 32'h7f4a_7c15);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      unload[cycle] = scan_out;
      core_state = next_state(core_state);
      ring_state = next_state(ring_state);
      scan_in = (core_state[7:0] & ~ring_chains) | (ring_state[7:0] & ring_chains);
      #5;
      clk = 1'b1;
      ring_clk = cycle < ring_shift;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // one functional edge of clk; scan_mode stays high, so the reset
  // synchronizers pass the inactive reset pins, and ring_clk stays low
  task automatic capture(int fault);
    fault_entry = (fault < 0) ? 5'd0 : 5'(entry_of(fault));
    fault_value = fault >= 31;
    #2;
    scan_en = 1'b0;
    #3;
    site = fault_site;
    clk = 1'b1;
    #5;
    clk = 1'b0;
    #2;
    scan_en = 1'b1;
    fault_entry = 5'd0;
    fault_value = 1'b0;
    #3;
  endtask

  task automatic judge();
    int count;
    case (previous_kind)
      GOOD: begin
        good = unload;
      end
      FAULT: begin
        count = differences();
        if (count != 0 && !detected[previous_fault]) begin
          detected[previous_fault] = 1'b1;
          remaining--;
          $display("entry %0d stuck at %0d: detected by pattern %0d, %0d unload bits differ",
                   entry_of(previous_fault), previous_fault / 31, previous_pattern, count);
        end
      end
      REPEAT: begin
        count = differences();
        if (count != 0) begin
          unrepeated++;
          $display("pattern %0d: %0d unload bits differ between two fault-free captures", previous_pattern, count);
        end
      end
      default: ;
    endcase
  endtask

  task automatic run(int pattern, int fault, kind_t kind);
    shift(pattern);
    judge();
    capture(fault);
    previous_kind = kind;
    previous_pattern = pattern;
    previous_fault = fault;
  endtask

  initial begin
    for (int k = 0; k < 8; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("capture_tb: no length of chain %0d", k);
        $fatal(1);
      end
    end
    if (!$value$plusargs("ring_chains=%h", ring_chains) || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("capture_tb: missing plusargs");
      $fatal(1);
    end
    for (int k = 0; k < 8; k++) begin
      if (ring_chains[k]) begin
        ring_shift = (length[k] > ring_shift) ? length[k] : ring_shift;
      end else begin
        core_shift = (length[k] > core_shift) ? length[k] : core_shift;
      end
    end
    shift_cycles = (ring_shift + 2 > core_shift) ? ring_shift + 2 : core_shift;

    // each pattern: fault-free capture, one capture per undetected fault that
    // the pattern activates, then the fault-free capture again, which must
    // unload the same. a fault whose stuck value equals the enable of the
    // fault-free capture leaves the netlist unchanged, so it is not simulated
    for (int pattern = 0; pattern < patterns && pending > 0; pattern++) begin
      int activated;
      activated = 0;
      run(pattern, -1, GOOD);
      good_site = site;
      for (int fault = 0; fault < FAULTS; fault++) begin
        if (!detected[fault] && tries[fault] < TRIES && good_site[entry_of(fault)] != (fault >= 31)) begin
          run(pattern, fault, FAULT);
          tries[fault]++;
          activated++;
        end
      end
      if (activated != 0) begin
        run(pattern, -1, REPEAT);
        repeat_runs++;
      end
      faulty_runs += activated;
      used = pattern + 1;
      pending = 0;
      for (int fault = 0; fault < FAULTS; fault++) begin
        pending += int'(!detected[fault] && tries[fault] < TRIES);
      end
    end
    shift(patterns);
    judge();

    for (int fault = 0; fault < FAULTS; fault++) begin
      if (!detected[fault]) begin
        $display("entry %0d stuck at %0d: not detected, activated by %0d patterns", entry_of(fault), fault / 31,
                 tries[fault]);
      end
    end
    $display("RESULT faults %0d detected %0d patterns %0d faulty %0d repeated %0d unrepeated %0d",
             FAULTS, FAULTS - remaining, used, faulty_runs, repeat_runs, unrepeated);
    $finish;
  end

endmodule
