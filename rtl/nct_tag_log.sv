// Device read tag log

module nct_tag_log
  import nct_pkg::*;
(
  input  logic             clk,
  input  logic             flush,
  // Completion reads
  input  logic [1:0]       read_valid,
  input  logic [1:0][7:0]  read_tag,
  output logic [1:0]       read_unresolved,
  output logic [1:0]       read_walk,
  output logic [1:0]       read_lost,
  output logic [1:0]       read_list,
  output logic [1:0]       read_sgl,
  output logic [1:0][4:0]  read_queue,
  output logic [1:0][9:0]  read_command,
  output logic [1:0][13:0] read_start,
  // Read requests seen upstream
  input  logic [1:0]       pending_valid,
  input  logic [1:0][7:0]  pending_tag,
  input  logic [1:0]       pending_unknown,
  // Lookup results of read requests
  input  logic             resolve_valid,
  input  logic [7:0]       resolve_tag,
  input  logic             resolve_hit,
  input  page_class_t      resolve_class,
  input  logic [4:0]       resolve_queue,
  input  logic [9:0]       resolve_aux,
  input  logic             resolve_sgl,
  input  logic [9:0]       resolve_address,
  input  logic [10:0]      resolve_length,
  // A second result in the same cycle, never a walk
  input  logic             resolve_second_valid,
  input  logic [7:0]       resolve_second_tag
);

  localparam logic [1:0] TAG_UNKNOWN = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_NONE = 2'd2;
  localparam logic [1:0] TAG_WALK = 2'd3;

  // Tag state in flops, so that a link reset or a disable forgets every tag at once
  logic [255:0][1:0] state;
  logic [1:0][1:0]   read_state;
  logic              read_conflict;
  logic [1:0]        read_denied;
  logic [1:0]        read_bank;
  logic              conflict;
  logic              resolve_walk;
  logic [13:0]       resolve_start;
  logic [63:0]       write_data;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [1:0][6:0]   bank_address;
  logic [1:0][63:0]  bank_data;
  logic [1:0][63:0]  entry;

  // Give each bank one read, the later completion first
  assign conflict = read_valid[0] && read_valid[1] && read_tag[0][0] == read_tag[1][0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = (read_valid[1] && read_tag[1][0] == bank[0]) || (read_valid[0] && !conflict && read_tag[0][0] == bank[0]);
      bank_address[bank] = (read_valid[1] && read_tag[1][0] == bank[0]) ? read_tag[1][7:1] : read_tag[0][7:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      read_state[slot] <= state[read_tag[slot]];
      read_bank[slot] <= read_tag[slot][0];
    end
    read_conflict <= conflict;
  end

  // Only the earlier completion of a conflict loses its read
  assign read_denied = {1'b0, read_conflict};

  // Decode the entry of each completion
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      entry[slot] = bank_data[read_bank[slot]];
      read_unresolved[slot] = read_state[slot] == TAG_UNKNOWN || read_state[slot] == TAG_PENDING;
      read_walk[slot] = read_state[slot] == TAG_WALK && !read_denied[slot];
      read_lost[slot] = read_state[slot] == TAG_WALK && read_denied[slot];
      read_list[slot] = entry[slot][0];
      read_sgl[slot] = entry[slot][1];
      read_queue[slot] = entry[slot][6:2];
      read_command[slot] = entry[slot][16:7];
      read_start[slot] = entry[slot][30:17];
    end
  end

  // Build the entry of a resolved read. A queue read keeps its slot times 16 plus its start word,
  // its length in words and 15; a completion subtracts its byte count in words and finds its first
  // whole entry in bits 13 to 4 and the words to skip before it in the inverted bits 3 to 0.
  assign resolve_walk = resolve_hit && (resolve_class == PAGE_SQ || resolve_class == PAGE_LIST);
  assign resolve_start = {resolve_aux[3:0], resolve_address} + {3'd0, resolve_length} + 14'd15;
  assign write_data = {33'd0, resolve_start, resolve_aux, resolve_queue, resolve_sgl, resolve_class == PAGE_LIST};

  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      bank_write[bank] = resolve_valid && resolve_walk && resolve_tag[0] == bank[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    nct_rf_128x64 u_bank (
      .wr_clk (clk),
      .wr_en  (bank_write[bank]),
      .wr_addr(resolve_tag[7:1]),
      .wr_data(write_data),
      .wr_mask({64{1'b1}}),
      .rd_clk (clk),
      .rd_en  (bank_read[bank]),
      .rd_addr(bank_address[bank]),
      .rd_data(bank_data[bank])
    );
  end

  // Update the state, the newest request last
  always_ff @(posedge clk) begin
    if (flush) begin
      state <= '0;
    end else begin
      for (int tag = 0; tag < 256; tag++) begin
        if (pending_valid[1] && pending_tag[1] == tag[7:0])
          state[tag] <= pending_unknown[1] ? TAG_UNKNOWN : TAG_PENDING;
        else if (pending_valid[0] && pending_tag[0] == tag[7:0])
          state[tag] <= pending_unknown[0] ? TAG_UNKNOWN : TAG_PENDING;
        else if (resolve_second_valid && resolve_second_tag == tag[7:0])
          state[tag] <= TAG_NONE;
        else if (resolve_valid && resolve_tag == tag[7:0])
          state[tag] <= resolve_walk ? TAG_WALK : TAG_NONE;
      end
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{entry[1][63:31], entry[0][63:31]};

endmodule
