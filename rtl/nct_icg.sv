// Integrated clock gate

module nct_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(clk_out)
  );

endmodule
