// Event FIFO, link to core

module nct_event_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_publish,
  output logic [7:0]   wr_pointer,
  output logic [7:0]   wr_read_pointer,
  output logic         wr_pointer_reset,
  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_avail,
  input  logic         rd_en,
  input  logic         rd_discard,
  output logic [255:0] rd_data
);

  localparam int ADDR_BITS = 7;
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam int BANKS = 4;

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic                    rd_clear_at_wr;
  logic                    wr_cleared;
  logic                    wr_push;
  logic                    wr_store;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [ADDR_BITS-1:0]    rd_address;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic                    rd_clear;
  logic                    wr_cleared_at_rd;
  logic                    rd_step;
  logic                    rd_read;

  // Cross the pointers and the clear handshake
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    nct_sync u_rd_gray_sync (
      .clk(wr_clk),
      .d  (rd_gray[bit_index]),
      .q  (rd_gray_at_wr[bit_index])
    );

    nct_sync u_wr_gray_sync (
      .clk(rd_clk),
      .d  (wr_gray[bit_index]),
      .q  (wr_gray_at_rd[bit_index])
    );
  end

  nct_sync u_rd_clear_sync (
    .clk(wr_clk),
    .d  (rd_clear),
    .q  (rd_clear_at_wr)
  );

  nct_sync u_wr_cleared_sync (
    .clk(rd_clk),
    .d  (wr_cleared),
    .q  (wr_cleared_at_rd)
  );

  // Keep only the Gray form of the read pointer in flops, because then every
  // power-up value is a consistent pointer. The read address is the decoded
  // pointer modulo 128, as the link side allocates write addresses in binary.
  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++)
      rd_binary[bit_index] = ^(rd_gray >> bit_index);
  end

  assign rd_address = rd_binary[ADDR_BITS-1:0];

  // Write side. The link side stores entries at the addresses it has allocated, possibly out of
  // order, and publishes them to the core one at a time in order. A clear holds the pointer at 0,
  // and the link side restarts its allocation while it lasts.
  assign wr_store = wr_valid && !wr_rst;
  assign wr_push = wr_publish && !wr_rst && !rd_clear_at_wr;
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_pointer = wr_binary;
  assign wr_pointer_reset = rd_clear_at_wr;

  // Convert the synchronized read pointer for the link side's room count, and register it to keep
  // the conversion off the merge decision. The count it gives is one cycle late, so never too high.
  logic [POINTER_BITS-1:0] rd_binary_at_wr;

  always_comb begin
    rd_binary_at_wr[POINTER_BITS-1] = rd_gray_at_wr[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      rd_binary_at_wr[bit_index] = rd_binary_at_wr[bit_index + 1] ^ rd_gray_at_wr[bit_index];
  end

  always_ff @(posedge wr_clk)
    wr_read_pointer <= rd_binary_at_wr;

  // Clear both pointers after every core reset, which discards the contents
  // anyway. The read side asks until the write side answers, because lnk_clk
  // may start long after the core reset.
  // The write pointer keeps its binary form in flops too, because the link
  // side's merge reads it in the same cycle. The clear sets both forms before
  // the core reads, so a power-up value in which they disagree never counts.
  always_ff @(posedge wr_clk) begin
    if (rd_clear_at_wr) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Answer one cycle after the pointer reads 0, to keep the answer behind the
  // pointer at the read side
  always_ff @(posedge wr_clk) begin
    wr_cleared <= rd_clear_at_wr && wr_gray == '0;
  end

  // Read side. The request leads the pointer's jump by one cycle, and the
  // read side takes no word until the answer.
  assign rd_avail = !rd_rst && !rd_clear && rd_gray != wr_gray_at_rd;
  assign rd_read = rd_en && rd_avail;
  assign rd_step = (rd_en || rd_discard) && rd_avail;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst)
      rd_clear <= 1'b1;
    else if (wr_cleared_at_rd)
      rd_clear <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear)
      rd_gray <= '0;
    else if (rd_step)
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
  end

  // Storage, with the write mask tied
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    nct_rf_128x64 u_ram (
      .wr_clk (wr_clk),
      .wr_en  (wr_store),
      .wr_addr(wr_addr),
      .wr_data(wr_data[64*bank +: 64]),
      .wr_mask({64{1'b1}}),
      .rd_clk (rd_clk),
      .rd_en  (rd_read),
      .rd_addr(rd_address),
      .rd_data(rd_data[64*bank +: 64])
    );
  end

endmodule
