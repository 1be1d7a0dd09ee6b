// Core event dispatch

module nct_core_dispatch
  import nct_pkg::*;
#(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  sweep_done,
  input  logic                  port_stall,
  input  logic                  install_room,

  input  logic                  evt_rd_avail,
  output logic                  evt_rd_en,
  output logic                  evt_rd_discard,
  input  logic [EVENT_BITS-1:0] evt_rd_data,

  output logic                  event_valid,
  output logic                  event_doorbell,
  output logic                  event_sqe,
  output logic                  event_prp,
  output logic                  event_sgl,
  output logic                  event_cqe,
  output logic                  event_data,
  output logic                  event_gap,
  output logic [TS_BITS-1:0]    event_timestamp,
  output logic [219:0]          event_payload,
  output logic [QUEUE_BITS-1:0] key_queue,
  output logic [15:0]           key_cid,
  output logic                  key_in_range,
  output logic [7:0]            key_set0,
  output logic [7:0]            key_set1
);

  typedef enum logic [1:0] {
    WAIT_SWEEP,
    DISCARD,
    RUN
  } dispatch_state_t;

  dispatch_state_t state;
  logic            read_pending;
  logic            pair_read;
  logic            skip_read;
  logic            second_waiting;
  logic            second_issue;
  logic            second_pending;
  logic            load;

  // Sequence after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_SWEEP;
    end else begin
      case (state)
        WAIT_SWEEP:
          if (sweep_done)
            state <= DISCARD;
        DISCARD:
          if (!evt_rd_avail)
            state <= RUN;
        default:
          state <= RUN;
      endcase
    end
  end

  // Read one entry per cycle unless a record waits at the port, and drop a skip entry. While the
  // install queue is short of room, read no further until the event just read is loaded, so that no
  // completion entry waits behind an event held for installs. The second event of a pair is issued
  // like a read, in place of one, so that as many events are in flight behind a stall as with single
  // events, and the macro output holds until it is taken.
  assign second_issue = (pair_read || second_waiting) && !port_stall;
  assign evt_rd_en = (state == RUN) && evt_rd_avail && !port_stall && !pair_read && !second_waiting
                  && !(read_pending && !install_room);
  assign evt_rd_discard = (state == DISCARD) && evt_rd_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      second_waiting <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      read_pending <= evt_rd_en || (read_pending && !load && !skip_read);
      second_waiting <= (pair_read || second_waiting) && port_stall;
      second_pending <= second_issue;
    end
  end

  // Decode the event leaving the FIFO macro
  event_t       entry;
  event_pair_t  pair;
  narrow_event_t half;
  event_t       fifo_event;
  event_kind_t  kind;
  logic         taken;

  // The payload is a union of the event formats
  /* verilator lint_off UNUSEDSIGNAL */
  ev_sqe_t      fifo_sqe;
  ev_cqe_t      fifo_cqe;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [QUEUE_BITS-1:0] next_queue;
  logic [15:0]  next_cid;
  logic         next_in_range;

  assign entry = event_t'(evt_rd_data);
  assign pair = event_pair_t'(evt_rd_data);
  assign pair_read = read_pending && entry.kind == EV_PAIR;
  assign skip_read = read_pending && entry.kind == EV_SKIP;

  logic unused_bits;
  assign unused_bits = ^pair.kind;
  assign half = second_pending ? pair.second : pair.first;

  // Take a whole entry, or one half of a pair
  always_comb begin
    if (pair_read || second_pending) begin
      fifo_event.kind = half.kind;
      fifo_event.timestamp = half.timestamp;
      fifo_event.payload = 220'(half.payload);
    end else begin
      fifo_event = entry;
    end
  end

  // Hold an event that brings page installs at the macro output, which keeps its word. The events of
  // a pair bring none.
  assign load = read_pending && !skip_read && (install_room || !(kind == EV_SQE || kind == EV_PRP || kind == EV_SGL));
  assign taken = load || second_pending;
  assign fifo_sqe = ev_sqe_t'(fifo_event.payload);
  assign fifo_cqe = ev_cqe_t'(fifo_event.payload);
  assign kind = fifo_event.kind;

  // The set hashes are linear, so each set bit is the parity of a fixed subset of key bits.
  // Build the subsets from the shared hash once and give each bit a balanced XOR tree.
  localparam int KEY_BITS = QUEUE_BITS + 16;

  typedef logic [7:0][KEY_BITS-1:0] hash_masks_t;

  function automatic hash_masks_t hash_masks(input logic way);
    logic [KEY_BITS-1:0] key;
    logic [7:0]          column;
    for (int key_bit = 0; key_bit < KEY_BITS; key_bit++) begin
      key = KEY_BITS'(1) << key_bit;
      column = table_set(way, key[KEY_BITS-1:16], key[15:0]);
      for (int set_bit = 0; set_bit < 8; set_bit++)
        hash_masks[set_bit][key_bit] = column[set_bit];
    end
  endfunction

  localparam hash_masks_t MASKS0 = hash_masks(1'b0);
  localparam hash_masks_t MASKS1 = hash_masks(1'b1);

  function automatic logic [7:0] hash(input hash_masks_t masks, input logic [KEY_BITS-1:0] key);
    for (int set_bit = 0; set_bit < 8; set_bit++)
      hash[set_bit] = ^(key & masks[set_bit]);
  endfunction

  // Hash both key formats while the kind decodes, then select
  logic [7:0] cqe_set0;
  logic [7:0] cqe_set1;
  logic [7:0] sqe_set0;
  logic [7:0] sqe_set1;
  logic [7:0] next_set0;
  logic [7:0] next_set1;

  assign cqe_set0 = hash(MASKS0, {fifo_cqe.sqid[QUEUE_BITS-1:0], fifo_cqe.cid});
  assign cqe_set1 = hash(MASKS1, {fifo_cqe.sqid[QUEUE_BITS-1:0], fifo_cqe.cid});
  assign sqe_set0 = hash(MASKS0, {fifo_sqe.queue, fifo_sqe.cid});
  assign sqe_set1 = hash(MASKS1, {fifo_sqe.queue, fifo_sqe.cid});

  // A completion uses its SQ identifier as the key queue, a submission its queue
  always_comb begin
    if (kind == EV_CQE) begin
      next_queue = fifo_cqe.sqid[QUEUE_BITS-1:0];
      next_cid = fifo_cqe.cid;
      next_in_range = fifo_cqe.sqid < 16'(QUEUE_PAIRS);
      next_set0 = cqe_set0;
      next_set1 = cqe_set1;
    end else begin
      next_queue = fifo_sqe.queue;
      next_cid = fifo_sqe.cid;
      next_in_range = 1'b1;
      next_set0 = sqe_set0;
      next_set1 = sqe_set1;
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_doorbell <= 1'b0;
      event_sqe <= 1'b0;
      event_prp <= 1'b0;
      event_sgl <= 1'b0;
      event_cqe <= 1'b0;
      event_data <= 1'b0;
      event_gap <= 1'b0;
    end else begin
      event_valid <= taken;
      event_doorbell <= taken && kind == EV_DOORBELL;
      event_sqe <= taken && kind == EV_SQE;
      event_prp <= taken && kind == EV_PRP;
      event_sgl <= taken && kind == EV_SGL;
      event_cqe <= taken && kind == EV_CQE;
      event_data <= taken && kind == EV_DATA;
      event_gap <= taken && kind == EV_GAP;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      event_timestamp <= fifo_event.timestamp;
      event_payload <= fifo_event.payload;
      key_queue <= next_queue;
      key_cid <= next_cid;
      key_in_range <= next_in_range;
      key_set0 <= next_set0;
      key_set1 <= next_set1;
    end
  end

endmodule
