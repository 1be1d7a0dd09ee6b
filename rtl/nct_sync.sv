// Two-flop synchronizer

module nct_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk) begin
    stage_meta <= d;
    stage_out <= stage_meta;
  end

  assign q = stage_out;

endmodule
