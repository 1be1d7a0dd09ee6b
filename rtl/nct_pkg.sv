// Iocaste-NCT shared definitions

package nct_pkg;

  // Sizes
  localparam int QUEUE_BITS = 5;
  localparam int SLOT_BITS = 10;
  localparam int CMD_BITS = 10;
  localparam int PAGE_BITS = 44;
  localparam int TS_BITS = 32;
  localparam int EVENT_BITS = 256;
  localparam int RECORD_BITS = 128;
  localparam int MAP_SETS = 128;
  localparam int MAP_WAYS = 4;
  localparam int MAP_BATCH = 16;
  localparam int TABLE_SETS = 256;
  localparam int OVERFLOW_ENTRIES = 32;

  // Event kinds
  typedef enum logic [3:0] {
    EV_NONE     = 4'd0,
    EV_DOORBELL = 4'd1,
    EV_SQE      = 4'd2,
    EV_PRP      = 4'd3,
    EV_SGL      = 4'd4,
    EV_CQE      = 4'd5,
    EV_DATA     = 4'd6,
    EV_GAP      = 4'd7,
    EV_PAIR     = 4'd8,
    EV_SKIP     = 4'd9
  } event_kind_t;

  // Event payloads, each padded to 220 bits
  typedef struct packed {
    logic [197:0] unused;
    logic         is_cq;
    logic [QUEUE_BITS-1:0] queue;
    logic [15:0]  value;
  } ev_doorbell_t;

  typedef struct packed {
    logic [34:0]  unused;
    logic [SLOT_BITS-1:0] slot;
    logic [QUEUE_BITS-1:0] queue;
    logic [15:0]  nlb;
    logic [63:0]  dptr2;
    logic [63:0]  dptr1;
    logic [1:0]   psdt;
    logic [15:0]  cid;
    logic [7:0]   opcode;
  } ev_sqe_t;

  typedef struct packed {
    logic [24:0]  unused;
    logic [QUEUE_BITS-1:0] queue;
    logic [3:0]   entry_valid;
    logic [CMD_BITS-1:0] cmd;
    logic [PAGE_BITS-1:0] page3;
    logic [PAGE_BITS-1:0] page2;
    logic [PAGE_BITS-1:0] page1;
    logic [PAGE_BITS-1:0] page0;
  } ev_prp_t;

  typedef struct packed {
    logic [3:0]   desc_type;
    logic [31:0]  length;
    logic [63:0]  address;
  } sgl_desc_t;

  typedef struct packed {
    logic [2:0]   unused;
    logic [QUEUE_BITS-1:0] queue;
    logic [1:0]   desc_valid;
    logic [CMD_BITS-1:0] cmd;
    sgl_desc_t    desc1;
    sgl_desc_t    desc0;
  } ev_sgl_t;

  typedef struct packed {
    logic [140:0] unused;
    logic [SLOT_BITS-1:0] cq_slot;
    logic [QUEUE_BITS-1:0] cq;
    logic [15:0]  sqid;
    logic [15:0]  sq_head;
    logic         phase;
    logic [14:0]  status;
    logic [15:0]  cid;
  } ev_cqe_t;

  typedef struct packed {
    logic [190:0] unused;
    logic         is_write;
    logic [CMD_BITS-1:0] cmd;
    logic [QUEUE_BITS-1:0] queue;
    logic [12:0]  bytes;
  } ev_data_t;

  typedef struct packed {
    logic [202:0] unused;
    logic         link_reset;
    logic [15:0]  dropped;
  } ev_gap_t;

  typedef struct packed {
    event_kind_t  kind;
    logic [TS_BITS-1:0] timestamp;
    logic [219:0] payload;
  } event_t;

  // Doorbells, completion entries, data and gap events also fit in half a FIFO entry, so that two of
  // them can share one write
  localparam int NARROW_PAYLOAD_BITS = 90;

  typedef struct packed {
    event_kind_t  kind;
    logic [TS_BITS-1:0] timestamp;
    logic [NARROW_PAYLOAD_BITS-1:0] payload;
  } narrow_event_t;

  typedef struct packed {
    event_kind_t   kind;
    narrow_event_t first;
    narrow_event_t second;
  } event_pair_t;

  // Page map entry, one 64-bit word of a way
  typedef enum logic [1:0] {
    PAGE_SQ   = 2'd0,
    PAGE_CQ   = 2'd1,
    PAGE_LIST = 2'd2,
    PAGE_DATA = 2'd3
  } page_class_t;

  typedef enum logic [2:0] {
    ENTRY_FREE     = 3'd0,
    ENTRY_SQ       = 3'd1,
    ENTRY_CQ       = 3'd2,
    ENTRY_PRP_LIST = 3'd3,
    ENTRY_SGL_LIST = 3'd4,
    ENTRY_DATA     = 3'd5
  } entry_kind_t;

  // The set supplies page bits 6 to 0, so only the rest is kept. A list entry keeps the list's start
  // (address bits 11 to 3), because each list in a page is held for its own command.
  typedef struct packed {
    logic [8:0]   start;
    logic [CMD_BITS-1:0] aux;
    logic [QUEUE_BITS-1:0] queue;
    entry_kind_t  kind;
    logic [PAGE_BITS-8:0] page_high;
  } map_entry_t;

  // Trace record kinds
  typedef enum logic [3:0] {
    REC_NONE      = 4'd0,
    REC_COMPLETE  = 4'd1,
    REC_UNTRACKED = 4'd2,
    REC_GAP       = 4'd3
  } record_kind_t;

  typedef struct packed {
    record_kind_t kind;
    logic         tail_error;
    logic         phase_error;
    logic         double_hit;
    logic         pages_incomplete;
    logic [7:0]   opcode;
    logic [15:0]  cid;
    logic [15:0]  sqid;
    logic [7:0]   cq;
    logic [7:0]   bin;
    logic [14:0]  status;
    logic         phase;
    logic [15:0]  sq_head;
    logic [31:0]  latency;
  } record_t;

  // Page-map set of a page number
  function automatic logic [6:0] map_set(input logic [PAGE_BITS-1:0] page);
    map_set = page[6:0] ^ page[13:7] ^ page[20:14] ^ page[27:21];
  endfunction

  // CRC-8 of a 21-bit key, most significant bit first, from zero
  function automatic logic [7:0] crc8_key(input logic [20:0] key, input logic [7:0] poly);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      feedback = key[bit_index] ^ crc[7];
      crc = {crc[6:0], 1'b0} ^ (feedback ? poly : 8'h00);
    end
    crc8_key = crc;
  endfunction

  // Command-table set of a (queue, command identifier) key, one hash per way
  function automatic logic [7:0] table_set(input logic way, input logic [QUEUE_BITS-1:0] queue,
                                           input logic [15:0] cid);
    table_set = crc8_key({queue, cid}, way ? 8'h2F : 8'h07);
  endfunction

  // Latency histogram bin: command class and log2 of the latency in ns
  function automatic logic [2:0] command_class(input logic admin, input logic [7:0] opcode);
    if (admin)
      command_class = 3'd7;
    else begin
      case (opcode)
        8'h02: command_class = 3'd0;
        8'h01: command_class = 3'd1;
        8'h00: command_class = 3'd2;
        8'h08: command_class = 3'd3;
        8'h09: command_class = 3'd4;
        8'h05: command_class = 3'd5;
        default: command_class = 3'd6;
      endcase
    end
  endfunction

  function automatic logic [4:0] latency_log2(input logic [31:0] latency);
    latency_log2 = 5'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++)
      if (latency[bit_index])
        latency_log2 = 5'(bit_index);
  endfunction

endpackage
