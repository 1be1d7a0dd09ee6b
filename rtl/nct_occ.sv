// On-chip clock controller

module nct_occ (
  input  logic       fast_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] pulses,
  output logic       clk_out
);

  // Count value at which the gate opens
  localparam logic [2:0] OPEN_COUNT = 3'd1;

  logic       scan_en_sync;
  logic [2:0] cycle_count;
  logic [2:0] close_count;
  logic       gate_enable;
  logic       capture_clk;
  logic       test_clk;

  // Synchronize scan_en to the raw fast clock
  nct_sync u_scan_en_sync (
    .clk(fast_clk),
    .d  (scan_en),
    .q  (scan_en_sync)
  );

  // Count fast cycles since the synchronized fall of scan_en
  always_ff @(posedge fast_clk) begin
    if (scan_en_sync || !test_mode)
      cycle_count <= 3'd0;
    else if (cycle_count != 3'd7)
      cycle_count <= cycle_count + 3'd1;
  end

  // Open the gate for exactly the programmed number of cycles
  assign close_count = OPEN_COUNT + {1'b0, pulses};

  always_ff @(posedge fast_clk) begin
    gate_enable <= test_mode && !scan_en_sync && cycle_count >= OPEN_COUNT && cycle_count < close_count;
  end

  nct_icg u_capture_gate (
    .clk        (fast_clk),
    .enable     (gate_enable),
    .test_enable(1'b0),
    .clk_out    (capture_clk)
  );

  // Switch only while both inputs are low. The tester moves scan_en while
  // scan_clk is low, and the gate is closed whenever scan_en is high or has
  // just fallen, so neither switch can cut a pulse.
  nct_clk_mux u_test_mux (
    .clk0   (capture_clk),
    .clk1   (scan_clk),
    .select (scan_en),
    .clk_out(test_clk)
  );

  // Keep the functional path clear of the gate
  nct_clk_mux u_mode_mux (
    .clk0   (fast_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(clk_out)
  );

endmodule
