// Resets and test ports

`timescale 1ns/1ps

interface nct_ctrl_if (
  input logic lnk_clk,
  input logic cor_clk,
  input logic apb_clk
);

  logic       lnk_rst_n;
  logic       cor_rst_n;
  logic       apb_rst_n;
  logic       scan_run;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       test_mode;
  logic [1:0] test_lnk_pulses;
  logic [1:0] test_cor_pulses;
  logic       scan_clk;
  logic       x_check;

  // Link clock held low while set
  logic       lnk_clk_stop;

  // Reset pulses shorter than a clock period, passed to the design on rst_pulse_change
  logic       lnk_rst_pulse_n;
  logic       cor_rst_pulse_n;
  event       rst_pulse_change;

  // Resets as the design sees them
  logic       lnk_rst_n_seen;
  logic       cor_rst_n_seen;
  logic       apb_rst_n_seen;

endinterface
