// Event FIFO, link to core

module nct_event_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  output logic         wr_full,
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
  logic [ADDR_BITS-1:0]    wr_address;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic                    rd_clear_at_wr;
  logic                    wr_cleared;
  logic                    wr_push;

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

  // Keep only the Gray pointers in flops, because then every power-up value
  // is a consistent pointer. The RAM address is the Gray code of the pointer
  // modulo 128 (bit 6 is the XOR of the two top bits), which needs no decoder.
  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
      wr_binary[bit_index] = ^(wr_gray >> bit_index);
      rd_binary[bit_index] = ^(rd_gray >> bit_index);
    end
  end

  assign wr_address = {wr_gray[ADDR_BITS] ^ wr_gray[ADDR_BITS-1], wr_gray[ADDR_BITS-2:0]};
  assign rd_address = {rd_gray[ADDR_BITS] ^ rd_gray[ADDR_BITS-1], rd_gray[ADDR_BITS-2:0]};

  // Write side, with full masked during a clear while the read pointer jumps
  assign wr_full = !rd_clear_at_wr
                   && wr_gray == {~rd_gray_at_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_wr[POINTER_BITS-3:0]};
  assign wr_push = wr_valid && !wr_full && !wr_rst;
  assign wr_binary_next = wr_binary + 1'b1;

  // Clear both pointers after every core reset, which discards the contents
  // anyway. The read side asks until the write side answers, because lnk_clk
  // may start long after the core reset.
  always_ff @(posedge wr_clk) begin
    if (rd_clear_at_wr)
      wr_gray <= '0;
    else if (wr_push)
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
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
      .wr_en  (wr_push),
      .wr_addr(wr_address),
      .wr_data(wr_data[64*bank +: 64]),
      .wr_mask({64{1'b1}}),
      .rd_clk (rd_clk),
      .rd_en  (rd_read),
      .rd_addr(rd_address),
      .rd_data(rd_data[64*bank +: 64])
    );
  end

endmodule
