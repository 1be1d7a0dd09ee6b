// Trace port interface

`timescale 1ns/1ps

interface nct_trace_if (
  input logic clk
);

  logic         valid;
  logic         ready;
  logic         ready_seen;
  logic [127:0] data;

endinterface
