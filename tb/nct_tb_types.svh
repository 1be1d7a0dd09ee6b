// Testbench types

typedef enum int {
  READY_HIGH,
  READY_LOW,
  READY_RANDOM,
  READY_PAUSE
} ready_mode_t;

typedef enum int {
  EVENT_DOORBELL,
  EVENT_SUBMISSION,
  EVENT_PRP,
  EVENT_SGL,
  EVENT_COMPLETION,
  EVENT_DATA,
  EVENT_GAP
} model_kind_t;

typedef enum int {
  CLASS_SQ,
  CLASS_CQ,
  CLASS_LIST,
  CLASS_DATA
} map_class_t;

// Drivers write the bench interfaces this long after the edge that they
// follow, so that no write falls in the instant of a clock edge. The design
// sees each write later, where nct_tb copies it.
localparam realtime DRIVE_SKEW_NS = 0.05;

localparam bit [3:0] RECORD_COMPLETED = 4'd1;
localparam bit [3:0] RECORD_UNTRACKED = 4'd2;
localparam bit [3:0] RECORD_GAP = 4'd3;

// Trace record, field by field from bit 127 down
typedef struct packed {
  bit [3:0]         kind;
  bit               tail_error;
  bit               phase_error;
  bit               double_hit;
  bit               pages_incomplete;
  bit [7:0]         opcode;
  bit [15:0]        cid;
  bit [15:0]        sqid;
  bit [7:0]         cq;
  bit [7:0]         bin;
  bit [14:0]        status;
  bit               phase;
  bit [15:0]        sq_head;
  bit [31:0]        latency;
} trace_record_t;

typedef enum int {
  TAG_UNKNOWN,
  TAG_NONE,
  TAG_DATA,
  TAG_SQ,
  TAG_PRP,
  TAG_SGL,
  TAG_VAGUE
} tag_state_t;

typedef struct {
  tag_state_t       state;
  int               queue;
  int               page_index;
  int               command;
  longint unsigned  address;
  int               bytes;
} tag_entry_t;

typedef struct {
  model_kind_t      kind;
  bit [31:0]        timestamp;
  int               queue;
  bit               is_cq;
  bit [15:0]        value;
  int               slot;
  bit [7:0]         opcode;
  bit [1:0]         psdt;
  bit [15:0]        cid;
  bit [63:0]        dptr1;
  bit [63:0]        dptr2;
  bit [15:0]        nlb;
  int               command;
  int               count;
  bit [63:0]        address [4];
  bit [31:0]        length [4];
  bit [3:0]         desc_type [4];
  int               bytes;
  bit               is_write;
  bit [15:0]        sqid;
  bit [15:0]        sq_head;
  bit               phase;
  bit [14:0]        status;
  int               dropped;
  bit               link_reset;
  int               generation;
} model_event_t;

typedef struct {
  bit               valid;
  bit [43:0]        page;
  map_class_t       page_class;
  int               queue;
  int               aux;
  bit               sgl;
  int               owner;
  int               start;
} map_slot_t;

typedef struct {
  bit               valid;
  int               id;
  int               queue;
  bit [15:0]        cid;
  bit [7:0]         opcode;
  bit [31:0]        timestamp;
  bit               pages_incomplete;
  int               generation;
} table_entry_t;

typedef struct {
  bit [63:0]        sq_base;
  bit [63:0]        cq_base;
  bit [31:0]        size;
  bit               enable;
  bit               pages_incomplete;
  int               sq_tail;
  int               sq_head;
  int               cq_head;
  int               expected_tail;
  bit               expected_phase;
  bit [31:0]        read_bytes;
  bit [31:0]        write_bytes;
} queue_state_t;
