// APB interface

`timescale 1ns/1ps

interface nct_apb_if (
  input logic clk
);

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        penable_seen;

endinterface
