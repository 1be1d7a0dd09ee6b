// Command table

module nct_cmd_table
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  event_sqe,
  input  logic                  event_cqe,
  input  logic [QUEUE_BITS-1:0] key_queue,
  input  logic [15:0]           key_cid,
  input  logic                  key_in_range,
  input  logic [7:0]            key_set0,
  input  logic [7:0]            key_set1,
  input  logic [TS_BITS-1:0]    event_timestamp,
  input  logic [7:0]            sqe_opcode,

  output logic                  insert_done,
  output logic [CMD_BITS-1:0]   insert_command,
  output logic                  insert_failed,

  output logic                  hit_way0,
  output logic                  hit_way1,
  output logic                  hit_overflow,
  output logic                  multiple_hits,
  output logic [31:0]           latency_way0,
  output logic [31:0]           latency_way1,
  output logic [31:0]           latency_overflow,
  output logic [7:0]            opcode_way0,
  output logic [7:0]            opcode_way1,
  output logic [7:0]            opcode_overflow,
  output logic                  incomplete_way0,
  output logic                  incomplete_way1,
  output logic                  incomplete_overflow,

  output logic                  freed_way0,
  output logic [7:0]            freed_set0,
  output logic                  freed_way1,
  output logic [7:0]            freed_set1,
  output logic [OVERFLOW_ENTRIES-1:0] freed_overflow,

  input  logic                  flag_set_full,
  input  logic [CMD_BITS-1:0]   flag_set_full_command,

  input  logic [CMD_BITS-1:0]   query_command,
  output logic                  query_valid,

  output logic [31:0]           table_used
);

  localparam int KEY_BITS = QUEUE_BITS + 16;

  typedef struct packed {
    logic [66:0]          unused;
    logic [7:0]           opcode;
    logic [TS_BITS-1:0]   timestamp;
    logic [KEY_BITS-1:0]  key;
  } table_entry_t;

  // Valid bits and flags of the two ways
  logic [TABLE_SETS-1:0] valid0;
  logic [TABLE_SETS-1:0] valid1;
  logic [TABLE_SETS-1:0] incomplete0;
  logic [TABLE_SETS-1:0] incomplete1;

  // Overflow store
  logic [OVERFLOW_ENTRIES-1:0] overflow_valid;
  logic [OVERFLOW_ENTRIES-1:0] overflow_stale;
  logic [OVERFLOW_ENTRIES-1:0] overflow_incomplete;
  logic [KEY_BITS-1:0]         overflow_key [OVERFLOW_ENTRIES];
  logic [TS_BITS-1:0]          overflow_timestamp [OVERFLOW_ENTRIES];
  logic [7:0]                  overflow_opcode [OVERFLOW_ENTRIES];

  // Compare step registers
  logic                  compare_lookup;
  logic                  compare_live0;
  logic                  compare_live1;
  logic [7:0]            compare_set0;
  logic [7:0]            compare_set1;
  logic [KEY_BITS-1:0]   compare_key;
  logic [TS_BITS-1:0]    compare_timestamp;
  logic                  compare_incomplete0;
  logic                  compare_incomplete1;
  logic [OVERFLOW_ENTRIES-1:0] compare_overflow_hits;
  logic                  compare_overflow_young;
  logic [TS_BITS-1:0]    compare_overflow_timestamp;
  logic [7:0]            compare_overflow_opcode;
  logic                  compare_overflow_incomplete;

  // Only the key, timestamp and opcode of a read entry are used
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t read0;
  table_entry_t read1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         clear0;
  logic         clear1;

  // Read step: live entries, with the clears of the compare step forwarded
  logic [KEY_BITS-1:0] key;
  logic                lookup;
  logic                insert;
  logic                live0;
  logic                live1;
  logic [OVERFLOW_ENTRIES-1:0] overflow_live;
  logic [OVERFLOW_ENTRIES-1:0] overflow_match;
  logic [OVERFLOW_ENTRIES-1:0] overflow_young;
  logic                insert_way0;
  logic                insert_way1;
  logic                insert_overflow;
  logic [4:0]          overflow_free_index;

  assign key = {key_queue, key_cid};
  assign lookup = event_cqe && key_in_range;
  assign insert = event_sqe;

  assign live0 = valid0[key_set0] && !(clear0 && compare_set0 == key_set0);
  assign live1 = valid1[key_set1] && !(clear1 && compare_set1 == key_set1);
  assign overflow_live = overflow_valid & ~(compare_lookup ? compare_overflow_hits : '0);

  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
      overflow_match[entry] = overflow_live[entry] && overflow_key[entry] == key;
  end

  assign overflow_young = overflow_match & ~overflow_stale;

  // Pick the first free overflow entry
  logic overflow_has_free;

  nct_core_priority #(
    .WIDTH (OVERFLOW_ENTRIES)
  ) u_overflow_free (
    .bits  (~overflow_live),
    .found (overflow_has_free),
    .index (overflow_free_index)
  );

  assign insert_way0 = insert && !live0;
  assign insert_way1 = insert && live0 && !live1;
  assign insert_overflow = insert && live0 && live1 && overflow_has_free;

  // Count the overflow hits of the compare step in a tree of adders
  logic [5:0] overflow_count;

  always_comb begin
    logic [5:0] partial [OVERFLOW_ENTRIES];
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
      partial[entry] = 6'(compare_overflow_hits[entry]);
    for (int step = 1; step < OVERFLOW_ENTRIES; step = step * 2)
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry = entry + 2 * step)
        partial[entry] = partial[entry] + partial[entry + step];
    overflow_count = partial[0];
  end

  // Select the youngest overflow hit, one AND-OR tree per bit
  logic [TS_BITS-1:0] young_timestamp;
  logic [7:0]         young_opcode;
  logic               young_incomplete;

  always_comb begin
    logic [OVERFLOW_ENTRIES-1:0] column;
    for (int bit_index = 0; bit_index < TS_BITS; bit_index++) begin
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        column[entry] = overflow_timestamp[entry][bit_index];
      young_timestamp[bit_index] = |(column & overflow_young);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++)
        column[entry] = overflow_opcode[entry][bit_index];
      young_opcode[bit_index] = |(column & overflow_young);
    end
    young_incomplete = |(overflow_incomplete & overflow_young);
  end

  // Way memories. An insert writes in the same step in which a lookup reads.
  table_entry_t write_entry;

  assign write_entry = '{unused: '0, opcode: sqe_opcode, timestamp: event_timestamp, key: key};

  nct_ram_256x128 u_way0 (
    .clk     (clk),
    .enable  (lookup || insert_way0),
    .write   (insert_way0),
    .addr    (key_set0),
    .wr_data (write_entry),
    .rd_data (read0)
  );

  nct_ram_256x128 u_way1 (
    .clk     (clk),
    .enable  (lookup || insert_way1),
    .write   (insert_way1),
    .addr    (key_set1),
    .wr_data (write_entry),
    .rd_data (read1)
  );

  // Compare step: key match and clear
  assign clear0 = compare_lookup && compare_live0 && read0.key == compare_key;
  assign clear1 = compare_lookup && compare_live1 && read1.key == compare_key;

  // Valid bits: clears first, so that an insert into a freed entry wins
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= '0;
      valid1 <= '0;
      overflow_valid <= '0;
    end else begin
      if (clear0)
        valid0[compare_set0] <= 1'b0;
      if (clear1)
        valid1[compare_set1] <= 1'b0;
      if (compare_lookup)
        overflow_valid <= overflow_valid & ~compare_overflow_hits;
      if (insert_way0)
        valid0[key_set0] <= 1'b1;
      if (insert_way1)
        valid1[key_set1] <= 1'b1;
      if (insert_overflow)
        overflow_valid[overflow_free_index] <= 1'b1;
    end
  end

  // Page install flags
  always_ff @(posedge clk) begin
    if (rst) begin
      incomplete0 <= '0;
      incomplete1 <= '0;
      overflow_incomplete <= '0;
    end else begin
      if (flag_set_full) begin
        case (flag_set_full_command[9:8])
          2'd0: incomplete0[flag_set_full_command[7:0]] <= 1'b1;
          2'd1: incomplete1[flag_set_full_command[7:0]] <= 1'b1;
          default: overflow_incomplete[flag_set_full_command[4:0]] <= 1'b1;
        endcase
      end
      if (insert_way0)
        incomplete0[key_set0] <= 1'b0;
      if (insert_way1)
        incomplete1[key_set1] <= 1'b0;
      if (insert_overflow)
        overflow_incomplete[overflow_free_index] <= 1'b0;
    end
  end

  // Overflow contents. An overflow insert marks the older entries of its key stale, so that
  // the one entry left unmarked is the youngest.
  always_ff @(posedge clk) begin
    if (insert_overflow) begin
      overflow_stale <= overflow_stale | overflow_match;
      overflow_stale[overflow_free_index] <= 1'b0;
      overflow_key[overflow_free_index] <= key;
      overflow_timestamp[overflow_free_index] <= event_timestamp;
      overflow_opcode[overflow_free_index] <= sqe_opcode;
    end
  end

  // Read step registers
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_lookup <= 1'b0;
      insert_done <= 1'b0;
      insert_failed <= 1'b0;
    end else begin
      compare_lookup <= lookup;
      insert_done <= insert_way0 || insert_way1 || insert_overflow;
      insert_failed <= insert && live0 && live1 && !overflow_has_free;
    end
  end

  always_ff @(posedge clk) begin
    compare_live0 <= live0;
    compare_live1 <= live1;
    compare_set0 <= key_set0;
    compare_set1 <= key_set1;
    compare_key <= key;
    compare_timestamp <= event_timestamp;
    compare_incomplete0 <= incomplete0[key_set0];
    compare_incomplete1 <= incomplete1[key_set1];
    compare_overflow_hits <= lookup ? overflow_match : '0;
    compare_overflow_young <= lookup && |overflow_young;
    compare_overflow_timestamp <= young_timestamp;
    compare_overflow_opcode <= young_opcode;
    compare_overflow_incomplete <= young_incomplete;
    if (insert_way0)
      insert_command <= {2'b00, key_set0};
    else if (insert_way1)
      insert_command <= {2'b01, key_set1};
    else
      insert_command <= {5'b10000, overflow_free_index};
  end

  // Compare step registers
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_way0 <= 1'b0;
      hit_way1 <= 1'b0;
      hit_overflow <= 1'b0;
      multiple_hits <= 1'b0;
      freed_way0 <= 1'b0;
      freed_way1 <= 1'b0;
      freed_overflow <= '0;
    end else begin
      hit_way0 <= clear0;
      hit_way1 <= clear1;
      hit_overflow <= compare_overflow_young;
      multiple_hits <= (clear0 && clear1)
                       || ((clear0 || clear1) && overflow_count != 6'd0)
                       || overflow_count > 6'd1;
      freed_way0 <= clear0;
      freed_way1 <= clear1;
      freed_overflow <= compare_lookup ? compare_overflow_hits : '0;
    end
  end

  always_ff @(posedge clk) begin
    freed_set0 <= compare_set0;
    freed_set1 <= compare_set1;
    latency_way0 <= compare_timestamp - read0.timestamp;
    latency_way1 <= compare_timestamp - read1.timestamp;
    latency_overflow <= compare_timestamp - compare_overflow_timestamp;
    opcode_way0 <= read0.opcode;
    opcode_way1 <= read1.opcode;
    opcode_overflow <= compare_overflow_opcode;
    incomplete_way0 <= compare_incomplete0;
    incomplete_way1 <= compare_incomplete1;
    incomplete_overflow <= compare_overflow_incomplete;
  end

  // Live commands, counted a cycle after the inserts and clears
  logic       count_insert;
  logic [5:0] count_removed;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_insert <= 1'b0;
      count_removed <= 6'd0;
      table_used <= 32'd0;
    end else begin
      count_insert <= insert_done;
      count_removed <= 6'(clear0) + 6'(clear1) + overflow_count;
      table_used <= table_used + 32'(count_insert) - 32'(count_removed);
    end
  end

  // Live query for the map writer
  always_comb begin
    case (query_command[9:8])
      2'd0: query_valid = valid0[query_command[7:0]];
      2'd1: query_valid = valid1[query_command[7:0]];
      default: query_valid = query_command[7:5] == 3'd0 && overflow_valid[query_command[4:0]];
    endcase
  end

endmodule
