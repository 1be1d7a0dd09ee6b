// Static-select clock mux

module nct_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build from kit cells so that synthesis keeps the structure and case
  // analysis on select passes through it. The kit has no MUX2 cell in the
  // libraries that the flow reads.
  INVx1_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
