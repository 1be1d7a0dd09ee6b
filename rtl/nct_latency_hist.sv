// Latency histogram

module nct_latency_hist (
  input  logic        clk,
  input  logic        rst,

  input  logic        update_valid,
  input  logic [7:0]  update_bin,
  input  logic        clear,

  input  logic        bus_start,
  input  logic [7:0]  bus_bin,
  output logic        bus_done,
  output logic [31:0] bus_rdata
);

  localparam int WORDS = 128;

  // A cleared word reads as zero until its first update rewrites it whole
  logic [WORDS-1:0] word_valid;

  // Read step
  logic        bus_waiting;
  logic [7:0]  bus_bin_held;
  logic        bus_issue;
  logic        read_enable;
  logic [6:0]  read_word;
  logic [63:0] read_data;

  assign bus_issue = bus_waiting && !update_valid;
  assign read_enable = update_valid || bus_issue;
  assign read_word = update_valid ? update_bin[7:1] : bus_bin_held[7:1];

  // Add step
  logic        add_valid;
  logic [7:0]  add_bin;
  logic        last_valid;
  logic [6:0]  last_word;
  logic [63:0] last_data;
  logic [63:0] current;
  logic [31:0] old_count;
  logic [31:0] new_count;
  logic [63:0] new_word;

  // Forward the word written in the previous cycle, which the read did not see
  always_comb begin
    if (last_valid && last_word == add_bin[7:1])
      current = last_data;
    else if (word_valid[add_bin[7:1]])
      current = read_data;
    else
      current = 64'd0;
  end

  assign old_count = add_bin[0] ? current[63:32] : current[31:0];
  assign new_count = &old_count ? old_count : old_count + 32'd1;

  always_comb begin
    new_word = current;
    if (add_bin[0])
      new_word[63:32] = new_count;
    else
      new_word[31:0] = new_count;
  end

  nct_rf_128x64 u_bins (
    .wr_clk  (clk),
    .wr_en   (add_valid),
    .wr_addr (add_bin[7:1]),
    .wr_data (new_word),
    .wr_mask ({64{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (read_enable),
    .rd_addr (read_word),
    .rd_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      last_valid <= 1'b0;
      word_valid <= '0;
    end else begin
      add_valid <= update_valid;
      last_valid <= add_valid && !clear;
      if (add_valid)
        word_valid[add_bin[7:1]] <= 1'b1;
      if (clear)
        word_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    add_bin <= update_bin;
    last_word <= add_bin[7:1];
    last_data <= new_word;
  end

  // Bus reads take a cycle in which no update reads
  logic bus_reading;
  logic bus_word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_waiting <= 1'b0;
      bus_reading <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      if (bus_start)
        bus_waiting <= 1'b1;
      else if (bus_issue)
        bus_waiting <= 1'b0;
      bus_reading <= bus_issue;
      bus_done <= bus_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_start)
      bus_bin_held <= bus_bin;
    if (bus_issue)
      bus_word_valid <= word_valid[bus_bin_held[7:1]] && !clear;
    if (bus_reading)
      bus_rdata <= !bus_word_valid ? 32'd0
                   : (bus_bin_held[0] ? read_data[63:32] : read_data[31:0]);
  end

endmodule
