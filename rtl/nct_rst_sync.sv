// Reset synchronizer

module nct_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic release_meta;
  logic release_out;
  logic reset_meta;
  logic reset_out;

  // Clear at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_out <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out <= release_meta;
    end
  end

  // The asynchronous clear of release_out can land next to a clock edge, so
  // two plain flops retime it and the domain sees a reset that asserts and
  // releases on its own edges. No register can then be caught half reset.
  always_ff @(posedge clk) begin
    reset_meta <= !release_out;
    reset_out <= reset_meta;
  end

  assign rst_out = reset_out;

endmodule
