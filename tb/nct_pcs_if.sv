// PCS beat interface, one link direction

`timescale 1ns/1ps

interface nct_pcs_if (
  input logic clk
);

  logic         valid;
  logic [255:0] data;
  logic [1:0]   sop;
  logic [5:0]   sop_pos;
  logic [1:0]   eop;
  logic [5:0]   eop_pos;
  logic         err;

endinterface
