`timescale 1ns/1ps

// clocks and resets
interface exu_bench_if;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

endinterface
