// Link event merge

module nct_lnk_events
  import nct_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  output logic [31:0]      timestamp,
  // Downstream events, oldest first
  input  logic [3:0]       down_valid,
  input  event_t [3:0]     down_events,
  input  logic [7:0]       walk_bound,
  // Lookup results
  input  logic             result_valid,
  output logic             result_ready,
  input  logic [31:0]      result_timestamp,
  input  logic             result_write,
  input  logic [9:0]       result_address,
  input  logic [10:0]      result_length,
  input  logic             result_has_slot,
  input  logic [3:0]       result_slot,
  input  logic             result_slot_ready,
  input  logic             result_slot_bad,
  input  logic             result_hit,
  input  page_class_t      result_class,
  input  logic [4:0]       result_queue,
  input  logic [9:0]       result_aux,
  input  logic             second_valid,
  input  logic [31:0]      second_timestamp,
  input  logic             second_write,
  input  logic [10:0]      second_length,
  input  logic             second_hit,
  input  page_class_t      second_class,
  input  logic [4:0]       second_queue,
  input  logic [9:0]       second_aux,
  output logic [3:0]       slot_read,
  input  logic [3:0][63:0] slot_data,
  output logic [1:0]       slot_release,
  output logic [1:0][3:0]  slot_release_index,
  // Work still in the pipelines, oldest first
  input  logic [3:0]       down_age_valid,
  input  logic [3:0][31:0] down_age,
  input  logic [3:0]       up_age_valid,
  input  logic [3:0][31:0] up_age,
  // Requests accepted into the lookup, in order
  input  logic [1:0]       lookup_accepted,
  input  logic [1:0]       lookup_write,
  input  logic [1:0][10:0] lookup_length,
  input  logic [31:0]      lookup_timestamp,
  // Event FIFO
  output logic             evt_wr_valid,
  output logic [6:0]       evt_wr_addr,
  output logic [255:0]     evt_wr_data,
  output logic             evt_publish,
  input  logic [7:0]       evt_wr_pointer,
  input  logic [7:0]       evt_rd_pointer,
  input  logic             evt_pointer_reset,
  // Counts
  output logic [1:0]       written,
  output logic [2:0]       dropped,
  output logic [7:0]       cqe_excess
);

  // Timestamps are compared by their difference, so that the counter may wrap
  function automatic logic not_after(input logic [31:0] first, input logic [31:0] second);
    not_after = $signed(second - first) >= 0;
  endfunction

  logic flush;

  // Give up what waits while the FIFO is cleared after a core reset too,
  // because the reservations name places of the old pointers
  assign flush = rst || !enable || evt_pointer_reset;

  // Link timestamp
  always_ff @(posedge clk) begin
    if (rst)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  // Reservations, one per direction, for a TLP whose events come after those of later TLPs of the
  // other direction
  logic       down_reserved;
  logic       down_reserve_open;
  logic [7:0] down_reserve_base;
  logic [7:0] down_reserve_size;
  logic [7:0] down_reserve_used;
  logic [7:0] down_reserve_given;
  logic [31:0] down_reserve_timestamp;
  logic       reserve_down;
  logic       reserve_up;
  logic [7:0] reserve_base;
  logic       up_first;

  // Lookups still to give their events, oldest first. Each keeps its TLP's timestamp and how many events
  // it can give, so that places can be reserved for the lookups that a downstream event waits behind.
  localparam int LOOKUPS = 64;
  localparam int LOOKUP_ROWS = LOOKUPS / 4;
  localparam int RECORDS = 64;
  localparam logic [6:0] RESERVE_BACKLOG = 7'd12;

  typedef struct packed {
    logic [31:0] timestamp;
    logic [1:0]  need;
  } lookup_t;

  lookup_t [3:0][LOOKUP_ROWS-1:0] lookups;
  lookup_t [3:0]   lookup_read;
  lookup_t [3:0]   open_lookup;
  lookup_t [1:0]   lookup_push;
  logic [1:0]      lookup_push_valid;
  logic [6:0]      lookup_head;
  logic [6:0]      lookup_tail;
  logic [6:0]      lookup_count;
  logic [6:0]      lookup_reserved;
  logic [5:0]      lookup_open;
  logic [6:0]      open_count;
  logic [1:0]      lookup_popped;
  logic [1:0]      lookup_popped_reserved;
  logic            lookup_flush;

  // Upstream reservations in place order, each of one or two places for one lookup, or of one place for
  // two lookups of one event each. The oldest is filled first.
  logic [RECORDS-1:0][7:0] record_base;
  logic [RECORDS-1:0][1:0] record_places;
  logic [RECORDS-1:0][2:0] record_requests;
  logic [RECORDS-1:0][2:0] record_events;
  logic [RECORDS-1:0]      record_final;
  logic [6:0]      record_head;
  logic [6:0]      record_tail;
  logic [6:0]      record_count;
  logic [6:0]      record_accum;
  logic [2:0]      accum_taken;
  logic [2:0]      accum_events;
  logic            up_reserved;
  logic [7:0]      up_reserve_base;
  logic [1:0]      up_reserve_places;
  logic [1:0]      up_reserve_used;
  logic [2:0]      up_reserve_left;
  logic            up_reserve_final;
  logic            reserve_advance;
  logic            head_final;
  logic [2:0]      head_left;
  logic [1:0]      reserve_places;
  logic [2:0]      reserve_requests;
  logic            reserve_wanted;
  logic            reserve_seen;
  logic [2:0]      up_normal_events;
  logic            normal_in_flight;
  logic            up_blocked;
  logic            take_first_reserved;
  logic            take_second_reserved;
  logic            take_held;

  // Upstream events, up to two per cycle from one or two lookup results
  localparam int UP_FIELD_BITS = 79;

  typedef struct packed {
    logic                     reserved;
    logic                     cqe;
    logic [TS_BITS-1:0]       timestamp;
    logic [UP_FIELD_BITS-1:0] fields;
  } up_entry_t;

  logic        serial_valid;
  logic        serial_cqe;
  logic        serial_reserved;
  logic        serial_extra_reserved;
  logic [31:0] serial_timestamp;
  logic [4:0]  serial_queue;
  logic [9:0]  serial_aux;
  logic        serial_write;
  logic [10:0] serial_length;
  logic [7:0]  serial_entry;
  logic        serial_has_slot;
  logic [3:0]  serial_slot;
  logic [2:0]  serial_count;
  logic        serial_extra;
  logic [31:0] extra_timestamp;
  logic [4:0]  extra_queue;
  logic [9:0]  extra_aux;
  logic        extra_write;
  logic [10:0] extra_length;
  logic [2:0]  serial_index;
  logic [2:0]  serial_total;
  logic [2:0]  serial_pushed;
  logic        serial_done;
  logic        serial_free;
  logic [8:0]  result_entries;
  logic [2:0]  result_cqe_count;
  logic [7:0]  result_cqe_excess;
  logic        result_good;
  logic        result_cq_page;
  logic        result_cq;
  logic        result_data;
  logic        result_take;
  logic        second_data;
  logic [1:0]  up_push_valid;
  up_entry_t [1:0] up_push;
  logic [1:0]  up_accepted;

  // Up to four completion entries per write, the rest are counted
  assign result_entries = result_length[10:2];
  assign result_cqe_count = (result_entries >= 9'd4) ? 3'd4 : result_entries[2:0];
  assign result_cqe_excess = (result_entries > 9'd4) ? 8'(result_entries - 9'd4) : 8'd0;
  assign result_good = !(result_has_slot && result_slot_bad);
  assign result_cq_page = result_hit && result_write && result_class == PAGE_CQ && result_cqe_count != 3'd0;
  assign result_cq = result_good && result_cq_page;
  assign result_data = result_good && result_hit && result_class == PAGE_DATA;
  assign second_data = second_valid && second_hit && second_class == PAGE_DATA;
  assign serial_total = serial_count + 3'(serial_extra);
  assign serial_pushed = 3'(up_accepted[0]) + 3'(up_accepted[1]);
  assign serial_done = serial_valid && serial_index + serial_pushed == serial_total;
  assign serial_free = !serial_valid || serial_done;

  // A result waits until the later entries of its write are in its slot. The second result is
  // taken with the first.
  assign result_ready = serial_free && (!result_has_slot || result_slot_ready) && !take_held;
  assign result_take = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (flush)
      serial_valid <= 1'b0;
    else if (result_take && (result_cq || result_data || second_data))
      serial_valid <= 1'b1;
    else if (serial_done)
      serial_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      serial_cqe <= result_cq;
      serial_reserved <= take_first_reserved;
      serial_extra_reserved <= take_second_reserved;
      serial_timestamp <= result_timestamp;
      serial_queue <= result_queue;
      serial_aux <= result_aux;
      serial_write <= result_write;
      serial_length <= result_length;
      serial_entry <= result_address[9:2];
      serial_has_slot <= result_has_slot;
      serial_slot <= result_slot;
      serial_count <= result_cq ? result_cqe_count : 3'(result_data);
      serial_extra <= second_data;
      extra_timestamp <= second_timestamp;
      extra_queue <= second_queue;
      extra_aux <= second_aux;
      extra_write <= second_write;
      extra_length <= second_length;
      serial_index <= 3'd0;
    end else if (serial_valid) begin
      serial_index <= serial_index + serial_pushed;
    end
  end

  // Release slots after the last entry, or at once when no entry is sent
  assign slot_read = serial_slot;
  assign slot_release[0] = serial_done && serial_cqe && serial_has_slot;
  assign slot_release_index[0] = serial_slot;
  assign slot_release[1] = result_take && result_has_slot && !result_cq;
  assign slot_release_index[1] = result_slot;
  assign cqe_excess = (result_take && result_cq) ? result_cqe_excess : 8'd0;

  // Build the next two events of the results being sent
  logic [1:0][2:0] event_index;
  ev_data_t  [1:0] data_payload;
  ev_cqe_t   [1:0] cqe_payload;
  logic [1:0][63:0] entry_words;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      event_index[port] = serial_index + 3'(port);
      entry_words[port] = slot_data[event_index[port][1:0]];
      data_payload[port] = '0;
      cqe_payload[port] = '0;
      cqe_payload[port].cid = entry_words[port][47:32];
      cqe_payload[port].status = entry_words[port][63:49];
      cqe_payload[port].phase = entry_words[port][48];
      cqe_payload[port].sq_head = entry_words[port][15:0];
      cqe_payload[port].sqid = entry_words[port][31:16];
      cqe_payload[port].cq = serial_queue;
      cqe_payload[port].cq_slot = {serial_aux[1:0], serial_entry + 8'(event_index[port])};
      up_push[port].reserved = (event_index[port] < serial_count) ? serial_reserved : serial_extra_reserved;
      if (event_index[port] < serial_count) begin
        data_payload[port].bytes = {serial_length, 2'b00};
        data_payload[port].queue = serial_queue;
        data_payload[port].cmd = serial_aux;
        data_payload[port].is_write = serial_write;
        up_push[port].cqe = serial_cqe;
        up_push[port].timestamp = serial_timestamp;
      end else begin
        data_payload[port].bytes = {extra_length, 2'b00};
        data_payload[port].queue = extra_queue;
        data_payload[port].cmd = extra_aux;
        data_payload[port].is_write = extra_write;
        up_push[port].cqe = 1'b0;
        up_push[port].timestamp = extra_timestamp;
      end
      if (up_push[port].cqe)
        up_push[port].fields = UP_FIELD_BITS'(cqe_payload[port]);
      else
        up_push[port].fields = UP_FIELD_BITS'(data_payload[port]);
      up_push_valid[port] = serial_valid && event_index[port] < serial_total;
    end
  end

  logic [1:0]      up_head_valid;
  up_entry_t [1:0] up_head;
  logic [1:0]      up_pop;

  nct_lnk_queue #(
    .WIDTH($bits(up_entry_t)),
    .DEPTH(4),
    .PORTS(2)
  ) u_up_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (up_push_valid),
    .push_data    (up_push),
    .push_accepted(up_accepted),
    .pop_count    (up_pop),
    .head_valid   (up_head_valid),
    .head_data    (up_head)
  );

  // Downstream queues. Wide events keep only the payload bits that their kinds use, 217 for an SGL
  // event. Doorbells wait in a deeper queue of their own, and a queue of one bit per event keeps
  // the order in which the two were filled. A walk's events wait in the wide queue while upstream
  // TLPs that started before the walk are still being looked up. Doorbells that wait behind a full
  // lookup queue pass from an overflow ring into the doorbell queue's 16 flops.
  localparam int DOWN_FIELD_BITS = 217;
  localparam int DOORBELL_FRONT = 16;
  localparam int DOORBELL_DEPTH = 80;
  localparam int WIDE_DEPTH = 26;

  typedef struct packed {
    logic                       reserved;
    logic [2:0]                 kind;
    logic [TS_BITS-1:0]         timestamp;
    logic [DOWN_FIELD_BITS-1:0] fields;
  } wide_entry_t;

  typedef struct packed {
    logic [31:0]           timestamp;
    logic                  is_cq;
    logic [4:0]            queue_index;
    logic [15:0]           value;
  } bell_entry_t;

  logic [3:0]                  wide_valid;
  wide_entry_t [3:0]           wide_push;
  logic [3:0]                  wide_accepted;
  logic [1:0]                  wide_head_valid;
  wide_entry_t [1:0]           wide_head;
  logic [1:0]                  wide_pop;
  logic [1:0]                  bell_valid;
  bell_entry_t [1:0]           bell_push;
  logic [1:0]                  bell_accepted;
  logic [1:0]                  bell_head_valid;
  bell_entry_t [1:0]           bell_head;
  logic [1:0]                  bell_pop;
  logic [3:0]                  down_accepted;
  logic [3:0]                  down_is_bell;
  logic [1:0]                  order_valid;
  logic [1:0]                  order_bell;
  logic [1:0]                  order_pop;
  logic                        walk_reserved;
  logic [2:0]                  walk_pushed;

  // Walked events count against the walk's reservation from the cycle in which it is made
  assign walk_reserved = reserve_down || (down_reserve_open && down_age_valid[0] && down_age[0] == down_reserve_timestamp);

  // Note the queue of each accepted event in arrival order
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      wide_valid[port] = down_valid[port] && down_events[port].kind != EV_DOORBELL;
      wide_push[port].reserved = port < 2 && walk_reserved;
      wide_push[port].kind = 3'(down_events[port].kind);
      wide_push[port].timestamp = down_events[port].timestamp;
      wide_push[port].fields = DOWN_FIELD_BITS'(down_events[port].payload);
      down_is_bell[port] = port >= 2 && bell_accepted[port % 2];
      down_accepted[port] = wide_accepted[port] || down_is_bell[port];
    end
    for (int slot = 0; slot < 2; slot++) begin
      bell_valid[slot] = down_valid[slot + 2] && down_events[slot + 2].kind == EV_DOORBELL;
      bell_push[slot].timestamp = down_events[slot + 2].timestamp;
      bell_push[slot].is_cq = down_events[slot + 2].payload[21];
      bell_push[slot].queue_index = down_events[slot + 2].payload[20:16];
      bell_push[slot].value = down_events[slot + 2].payload[15:0];
    end
    walk_pushed = 3'(wide_accepted[0] && walk_reserved) + 3'(wide_accepted[1] && walk_reserved);
  end

  nct_lnk_queue #(
    .WIDTH($bits(wide_entry_t)),
    .DEPTH(WIDE_DEPTH),
    .PORTS(4)
  ) u_down_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (wide_valid),
    .push_data    (wide_push),
    .push_accepted(wide_accepted),
    .pop_count    (wide_pop),
    .head_valid   (wide_head_valid),
    .head_data    (wide_head)
  );

  // Every accepted event has a place here, since the ring holds more than the other two queues
  nct_lnk_order #(
    .DEPTH(128)
  ) u_order_queue (
    .clk        (clk),
    .flush      (flush),
    .push_valid (down_accepted),
    .push_data  (down_is_bell),
    .pop_count  (order_pop),
    .head_valid (order_valid),
    .head_data  (order_bell)
  );

  nct_lnk_spill #(
    .WIDTH($bits(bell_entry_t)),
    .FRONT(DOORBELL_FRONT),
    .BACK(DOORBELL_DEPTH - DOORBELL_FRONT)
  ) u_doorbell_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (bell_valid),
    .push_data    (bell_push),
    .push_accepted(bell_accepted),
    .pop_count    (bell_pop),
    .head_valid   (bell_head_valid),
    .head_data    (bell_head)
  );

  // The downstream head is whichever queue holds the next number. Two doorbells in a row can leave
  // together.
  logic                  bell_next;
  logic                  wide_next;
  logic                  bell_pair;
  logic                  down_head_valid;
  logic                  down_head_reserved;
  logic [31:0]           down_head_timestamp;
  logic [31:0]           down_second_timestamp;
  narrow_event_t [1:0]   bell_events;
  event_t                wide_event;

  assign bell_next = order_valid[0] && order_bell[0];
  assign wide_next = order_valid[0] && !order_bell[0];
  assign bell_pair = bell_next && order_valid[1] && order_bell[1];
  assign down_head_valid = bell_next || wide_next;
  assign down_head_reserved = wide_next && wide_head[0].reserved;
  assign down_head_timestamp = bell_next ? bell_head[0].timestamp : wide_head[0].timestamp;
  assign down_second_timestamp = bell_head[1].timestamp;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      bell_events[index].kind = EV_DOORBELL;
      bell_events[index].timestamp = bell_head[index].timestamp;
      bell_events[index].payload = NARROW_PAYLOAD_BITS'({bell_head[index].is_cq, bell_head[index].queue_index,
                                                         bell_head[index].value});
    end
    wide_event.kind = event_kind_t'({1'b0, wide_head[0].kind});
    wide_event.timestamp = wide_head[0].timestamp;
    wide_event.payload = 220'(wide_head[0].fields);
  end

  // Rebuild the upstream heads
  narrow_event_t [1:0] up_events;
  logic                up_pair;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      up_events[index].kind = up_head[index].cqe ? EV_CQE : EV_DATA;
      up_events[index].timestamp = up_head[index].timestamp;
      up_events[index].payload = NARROW_PAYLOAD_BITS'(up_head[index].fields);
    end
  end

  assign up_pair = up_head_valid[1] && up_head[1].reserved == up_head[0].reserved;

  // Oldest timestamp that each direction may still produce. A reserved TLP no longer holds the
  // other direction back.
  logic [31:0] down_horizon;
  logic [31:0] up_horizon;

  always_ff @(posedge clk) begin
    down_horizon <= timestamp;
    for (int stage = 3; stage >= 1; stage--)
      if (down_age_valid[stage])
        down_horizon <= down_age[stage];
    if (down_age_valid[0] && !walk_reserved)
      down_horizon <= down_age[0];
    up_horizon <= timestamp;
    for (int stage = 3; stage >= 1; stage--)
      if (up_age_valid[stage])
        up_horizon <= up_age[stage];
    // A lookup reserved in this cycle still bounds the next one, which only holds the downstream head a
    // cycle longer
    if (open_count != 7'd0)
      up_horizon <= open_lookup[0].timestamp;
    if (serial_valid && serial_extra && !serial_extra_reserved)
      up_horizon <= extra_timestamp;
    if (serial_valid && !serial_reserved)
      up_horizon <= serial_timestamp;
  end

  // Gap state
  logic        gap_pending;
  logic        gap_reset;
  logic [15:0] gap_count;
  logic [31:0] gap_timestamp;
  logic        gap_in_output;
  logic        gap_open;
  ev_gap_t     gap_payload;
  event_t      gap_event;

  // Choose the oldest of the gap and both heads, downstream first on a tie. Reserved events are
  // written at their own places first.
  logic [31:0] down_bound;
  logic [31:0] up_bound;
  logic        gap_ok;
  logic        down_ok;
  logic        up_ok;
  logic        down_pair_ok;
  logic        up_pair_ok;
  logic        up_head_reserved;
  logic        down_normal;
  logic        up_normal;

  assign up_head_reserved = up_head_valid[0] && up_head[0].reserved;
  assign down_normal = down_head_valid && !down_head_reserved;
  assign up_normal = up_head_valid[0] && !up_head_reserved;
  assign down_bound = down_normal ? down_head_timestamp : down_horizon;
  assign up_bound = up_normal ? up_head[0].timestamp : up_horizon;
  assign gap_open = gap_pending && !gap_in_output;
  assign gap_ok = enable && !down_head_reserved && !up_head_reserved && gap_open && not_after(gap_timestamp, down_bound)
               && not_after(gap_timestamp, up_bound);
  assign down_ok = enable && !up_blocked && down_normal && !(gap_open && not_after(gap_timestamp, down_head_timestamp))
                && not_after(down_head_timestamp, up_bound);
  assign up_ok = enable && !down_head_reserved && up_normal && !(gap_open && not_after(gap_timestamp, up_head[0].timestamp))
              && !not_after(down_bound, up_head[0].timestamp);
  assign down_pair_ok = bell_pair && !(gap_open && not_after(gap_timestamp, down_second_timestamp))
                     && not_after(down_second_timestamp, up_bound);
  assign up_pair_ok = up_pair && !(gap_open && not_after(gap_timestamp, up_head[1].timestamp))
                   && !not_after(down_bound, up_head[1].timestamp);

  // Room in the FIFO, counted from the core's read pointer
  logic [7:0] allocated;
  logic [7:0] used;
  logic       full;

  assign used = allocated - evt_rd_pointer;
  assign full = used[7];

  // Output register, which drops an event at a full FIFO and holds a gap
  logic          output_valid;
  logic          output_active;
  logic          output_gap;
  logic          output_placed;
  logic          output_first;
  logic [7:0]    output_address;
  logic [255:0]  output_entry;
  logic [1:0]    output_events;
  logic [31:0]   output_timestamp;
  logic          output_write;
  logic          output_drop;
  logic          output_stuck;
  logic          output_free;
  logic          load;
  logic          merge_drop;
  logic          down_take;
  logic          up_take;
  logic          cross_take;

  // Reserved places are filled first, in the order of their own TLP, then ended with skip entries
  // once the TLP has given all it will
  logic place_down;
  logic place_up;
  logic skip_down;
  logic skip_up;
  logic down_skip_armed;
  logic up_skip_armed;
  logic placing;

  assign place_down = down_head_reserved;
  assign place_up = !place_down && up_head_reserved && up_reserve_final
                 && (up_reserve_left > 3'd1 ? up_head_valid[1] && up_head[1].reserved : up_reserve_left == 3'd1);
  assign skip_down = !place_down && !place_up && down_skip_armed;
  assign skip_up = !place_down && !place_up && !down_skip_armed && up_skip_armed;
  assign placing = place_down || place_up || skip_down || skip_up;

  // A gap held at a full FIFO gives way to a reserved place, whose room is already counted
  assign output_active = output_valid && enable;
  assign output_write = output_active && (output_placed || !full);
  assign output_drop = output_active && !output_placed && !output_gap && full;
  assign output_stuck = output_active && output_gap && full;
  assign output_free = !output_valid || output_write || output_drop || (output_stuck && placing);

  // Reserve places for a walked completion downstream, which holds the upstream events back for long
  assign reserve_down = enable && !down_reserved && output_free && !placing && down_age_valid[0]
                     && down_horizon == down_age[0] && !down_head_valid && up_normal
                     && not_after(down_horizon, up_head[0].timestamp)
                     && !(gap_open && not_after(gap_timestamp, down_horizon))
                     && 9'(used) + 9'(output_write && !output_placed) + 9'(walk_bound) <= 9'd128;

  // Reserve places for the oldest lookups still to give their events, while a wide downstream event
  // waits behind them and its wait would be long: behind a lookup that holds many requests, or behind a
  // write that takes several beats. A record takes two lookups of one event each, or one lookup with the
  // places that its completion entries can need. The upstream events ahead of it are written first, so
  // the results behind them wait meanwhile. Doorbells wait in their own deep queue instead, because the
  // reservations would take cycles of the merge that a dense mix of doorbells and reads cannot spare.
  always_comb begin
    reserve_requests = 3'd1;
    if (open_lookup[0].need == 2'd0)
      for (int slot = 1; slot < 4; slot++)
        if (reserve_requests == 3'(slot) && open_count > 7'(slot) && open_lookup[slot].need == 2'd0
            && !not_after(down_head_timestamp, open_lookup[slot].timestamp))
          reserve_requests = 3'(slot + 1);
    reserve_places = (open_lookup[0].need == 2'd2 || reserve_requests > 3'd2) ? 2'd2 : 2'd1;
  end
  assign reserve_wanted = enable && down_normal && wide_next && open_count != 7'd0
                       && (lookup_count >= RESERVE_BACKLOG || open_lookup[0].need != 2'd0)
                       && !not_after(down_head_timestamp, open_lookup[0].timestamp)
                       && !(gap_open && not_after(gap_timestamp, open_lookup[0].timestamp))
                       && record_count != 7'(RECORDS)
                       && 9'(used) + 9'(output_write && !output_placed) + 9'(reserve_places) <= 9'd128;
  assign reserve_up = reserve_wanted && reserve_seen && output_free && !reserve_down && !normal_in_flight;

  always_ff @(posedge clk) begin
    if (flush)
      reserve_seen <= 1'b0;
    else
      reserve_seen <= reserve_wanted;
  end

  // Merge, pairing two narrow events of one direction, or a doorbell with an upstream event. An entry
  // that may find the FIFO full carries one event, so that a gap names a run of events in link order.
  logic        down_two;
  logic        up_two;
  logic        bell_then_up;
  logic        up_then_bell;
  logic [31:0] down_after_head;
  logic [31:0] up_after_head;
  logic        pair_room;
  event_pair_t pair_entry;
  logic [255:0] normal_entry;
  logic [1:0]  normal_events;
  logic [31:0] normal_timestamp;
  logic        normal;

  assign pair_room = !full && !(used == 8'd127 && output_write && !output_placed);
  assign down_two = pair_room && down_ok && down_pair_ok;
  assign up_two = pair_room && !down_ok && up_ok && up_pair_ok;

  // Pair the two oldest events across the directions when they are a doorbell and an upstream event.
  // The second must come before whatever its own direction's head leaves next.
  assign down_after_head = order_valid[1] ? (order_bell[1] ? bell_head[1].timestamp : wide_head[0].timestamp)
                                          : down_horizon;
  assign up_after_head = up_head_valid[1] ? up_head[1].timestamp : up_horizon;
  assign bell_then_up = pair_room && down_ok && bell_next && !down_pair_ok && up_normal
                     && !(gap_open && not_after(gap_timestamp, up_head[0].timestamp))
                     && !not_after(down_after_head, up_head[0].timestamp);
  assign up_then_bell = pair_room && !down_ok && up_ok && !up_pair_ok && bell_next && down_normal
                     && !(up_head_valid[1] && up_head[1].reserved)
                     && !(gap_open && not_after(gap_timestamp, down_head_timestamp))
                     && not_after(down_head_timestamp, up_after_head);

  always_comb begin
    pair_entry.kind = EV_PAIR;
    pair_entry.first = down_ok ? bell_events[0] : up_events[0];
    if (down_two)
      pair_entry.second = bell_events[1];
    else if (up_then_bell)
      pair_entry.second = bell_events[0];
    else
      pair_entry.second = up_events[down_ok ? 0 : 1];
    normal_timestamp = down_ok ? down_head_timestamp : up_head[0].timestamp;
    normal_events = (down_two || up_two || bell_then_up || up_then_bell) ? 2'd2 : 2'd1;
    if (down_two || up_two || bell_then_up || up_then_bell)
      normal_entry = pair_entry;
    else if (down_ok && wide_next)
      normal_entry = wide_event;
    else if (down_ok)
      normal_entry = {EV_DOORBELL, bell_events[0].timestamp, 220'(bell_events[0].payload)};
    else
      normal_entry = {up_events[0].kind, up_events[0].timestamp, 220'(up_events[0].payload)};
  end

  // Entries written at reserved places
  event_pair_t  up_pair_entry;
  logic [255:0] placed_entry;
  logic [7:0]   placed_pointer;
  logic [1:0]   placed_events;

  always_comb begin
    up_pair_entry.kind = EV_PAIR;
    up_pair_entry.first = up_events[0];
    up_pair_entry.second = up_events[1];
    if (place_down) begin
      placed_entry = wide_event;
      placed_pointer = down_reserve_base + down_reserve_used;
      placed_events = 2'd1;
    end else if (place_up) begin
      placed_entry = (up_reserve_left > 3'd1) ? up_pair_entry
                                             : {up_events[0].kind, up_events[0].timestamp, 220'(up_events[0].payload)};
      placed_pointer = up_reserve_base + 8'(up_reserve_used);
      placed_events = (up_reserve_left > 3'd1) ? 2'd2 : 2'd1;
    end else begin
      placed_entry = {EV_SKIP, 252'd0};
      placed_pointer = skip_down ? down_reserve_base + down_reserve_used : up_reserve_base + 8'(up_reserve_used);
      placed_events = 2'd0;
    end
  end

  // After a drop, write the gap and then hold further events until 16 entries are free. Under
  // sustained overload the losses then come in runs that share one gap record, since every gap
  // record takes a core cycle that an event would otherwise have had.
  localparam logic [7:0] RESUME_USED = 8'd112;

  logic drop_hold;

  always_ff @(posedge clk) begin
    if (flush)
      drop_hold <= 1'b0;
    else if (output_drop)
      drop_hold <= 1'b1;
    else if (used <= RESUME_USED)
      drop_hold <= 1'b0;
  end

  // A cycle that reserves upstream places can still load a placed entry. It loads no other entry, because
  // the lookups it reserves are older than the downstream head and no upstream event waits without a place.
  assign normal = gap_ok || ((down_ok || up_ok) && !drop_hold);
  assign load = output_free && !output_drop && (placing || (normal && !reserve_down));
  assign merge_drop = output_stuck && !placing && (down_ok || up_ok);
  assign down_take = ((load && !placing && !gap_ok) || merge_drop) && down_ok;
  assign up_take = ((load && !placing && !gap_ok) || merge_drop) && up_ok && !down_ok;
  assign cross_take = load && !placing && !gap_ok && (bell_then_up || up_then_bell);

  // Pop what was taken
  always_comb begin
    wide_pop = 2'd0;
    bell_pop = 2'd0;
    up_pop = 2'd0;
    if (load && place_down)
      wide_pop = 2'd1;
    if (load && place_up)
      up_pop = (up_reserve_left > 3'd1) ? 2'd2 : 2'd1;
    if (down_take) begin
      if (wide_next)
        wide_pop = 2'd1;
      else
        bell_pop = (down_two && !merge_drop) ? 2'd2 : 2'd1;
    end
    if (up_take)
      up_pop = (up_two && !merge_drop) ? 2'd2 : 2'd1;
    if (cross_take) begin
      bell_pop = 2'd1;
      up_pop = 2'd1;
    end
  end

  // Only one of the two queues gives events in a cycle
  assign order_pop = wide_pop | bell_pop;

  always_ff @(posedge clk) begin
    if (flush)
      output_valid <= 1'b0;
    else if (load)
      output_valid <= 1'b1;
    else if (output_free)
      output_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      output_placed <= placing;
      output_first <= up_first ^ (place_down || skip_down);
      output_gap <= !placing && gap_ok;
      output_address <= placed_pointer;
      output_entry <= placing ? placed_entry : normal_entry;
      output_events <= placing ? placed_events : gap_ok ? 2'd1 : normal_events;
      output_timestamp <= normal_timestamp;
    end
  end

  always_comb begin
    gap_payload = '0;
    gap_payload.dropped = gap_count;
    gap_payload.link_reset = gap_reset;
    gap_event.kind = EV_GAP;
    gap_event.timestamp = gap_timestamp;
    gap_event.payload = gap_payload;
  end

  assign evt_wr_valid = output_write;
  assign evt_wr_addr = output_placed ? output_address[6:0] : allocated[6:0];
  assign evt_wr_data = output_gap ? gap_event : output_entry;

  // Allocate, reserve and publish. The core sees an entry once every entry before it is written,
  // so the write pointer stops at the first reserved place still open.
  logic [7:0] first_open;
  logic [7:0] down_open_distance;
  logic [7:0] up_open_distance;
  logic [7:0] allocated_distance;
  logic [7:0] open_distance;
  logic       held_first;

  assign down_open_distance = down_reserve_base + down_reserve_used - evt_wr_pointer;
  assign up_open_distance = up_reserve_base + 8'(up_reserve_used) - evt_wr_pointer;
  assign allocated_distance = allocated - evt_wr_pointer;

  always_comb begin
    open_distance = allocated_distance;
    if (down_reserved && down_reserve_used != down_reserve_size && down_open_distance < open_distance)
      open_distance = down_open_distance;
    up_first = up_reserved && up_open_distance < open_distance;
    if (up_first)
      open_distance = up_open_distance;
    first_open = evt_wr_pointer + open_distance;
  end

  // A place counts as used once its entry is loaded, a cycle before the write. In a flush cycle that
  // write never happens (the FIFO ignores writes during a link reset, and the output register writes
  // nothing while disabled), so when the held place was the first one open, the flush gives it up too
  // and nothing is published in that cycle.
  assign held_first = output_valid && output_placed && output_first;
  assign evt_publish = open_distance != 8'd0 && !(flush && held_first);

  // A reservation starts behind the entry written in the same cycle
  assign reserve_base = allocated + 8'(output_write && !output_placed);

  // A flush gives up the open places and the entries behind them
  always_ff @(posedge clk) begin
    if (evt_pointer_reset)
      allocated <= '0;
    else if (flush)
      allocated <= held_first ? output_address : first_open;
    else if (reserve_down)
      allocated <= reserve_base + walk_bound;
    else if (reserve_up)
      allocated <= reserve_base + 8'(reserve_places);
    else if (output_write && !output_placed)
      allocated <= allocated + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      down_reserved <= 1'b0;
      down_reserve_open <= 1'b0;
    end else if (reserve_down) begin
      down_reserved <= 1'b1;
      down_reserve_open <= 1'b1;
    end else begin
      if (down_reserve_open && !walk_reserved)
        down_reserve_open <= 1'b0;
      if (down_reserved && !down_reserve_open && down_reserve_used == down_reserve_size)
        down_reserved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_down) begin
      down_reserve_base <= reserve_base;
      down_reserve_size <= walk_bound;
      down_reserve_used <= '0;
      down_reserve_given <= 8'(walk_pushed);
      down_reserve_timestamp <= down_age[0];
    end else begin
      if (load && (place_down || skip_down))
        down_reserve_used <= down_reserve_used + 1'b1;
      // Count each skip entry as given too, so that a walk several events short arms one skip entry after another
      down_reserve_given <= down_reserve_given + 8'(walk_pushed) + 8'(load && skip_down);
    end
  end

  // Note each accepted lookup with the places that its events can need
  function automatic logic [1:0] lookup_need(input logic write, input logic [8:0] entries);
    if (write && entries >= 9'd3)
      lookup_need = 2'd2;
    else if (write && entries == 9'd2)
      lookup_need = 2'd1;
    else
      lookup_need = 2'd0;
  endfunction

  // The lookup list follows the page map, which a core reset does not clear
  assign lookup_flush = rst || !enable;

  always_comb begin
    lookup_push[1] = '{timestamp: lookup_timestamp, need: lookup_need(lookup_write[1], lookup_length[1][10:2])};
    if (lookup_accepted[0])
      lookup_push[0] = '{timestamp: lookup_timestamp, need: lookup_need(lookup_write[0], lookup_length[0][10:2])};
    else
      lookup_push[0] = lookup_push[1];
    lookup_push_valid = {&lookup_accepted, |lookup_accepted};
  end

  // Write up to two lookups a cycle into four banks, so that each bank takes one
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [5:0] place;
      place = lookup_tail[5:0] + 6'(slot);
      if (lookup_push_valid[slot])
        lookups[place[1:0]][place[5:2]] <= lookup_push[slot];
    end
  end

  // Read the three oldest lookups without a reservation, one from each of three banks
  assign lookup_count = lookup_tail - lookup_head;
  assign lookup_open = lookup_head[5:0] + lookup_reserved[5:0];
  assign open_count = lookup_count - lookup_reserved;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      logic [3:0] row;
      offset = 2'(bank) - lookup_open[1:0];
      row = 4'((lookup_open + 6'(offset)) >> 2);
      lookup_read[bank] = lookups[bank][row];
    end
    for (int slot = 0; slot < 4; slot++)
      open_lookup[slot] = lookup_read[2'(lookup_open[1:0] + 2'(slot))];
  end

  // A result leaves with the lookups that it answers. Those inside the reservations fill them.
  assign lookup_popped = result_take ? (second_valid ? 2'd2 : 2'd1) : 2'd0;
  assign take_first_reserved = lookup_reserved != 7'd0;
  assign take_second_reserved = second_valid && lookup_reserved > 7'd1;
  assign lookup_popped_reserved = result_take ? 2'(take_first_reserved) + 2'(take_second_reserved) : 2'd0;

  always_ff @(posedge clk) begin
    if (lookup_flush) begin
      lookup_head <= '0;
      lookup_tail <= '0;
    end else begin
      lookup_head <= lookup_head + 7'(lookup_popped);
      lookup_tail <= lookup_tail + 7'(lookup_push_valid[0]) + 7'(lookup_push_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      lookup_reserved <= '0;
    else
      lookup_reserved <= lookup_reserved + (reserve_up ? 7'(reserve_requests) : 7'd0) - 7'(lookup_popped_reserved);
  end

  // Keep the reservations. Each holds its base, its places and its requests, and, once the last of its
  // results is taken, the number of events that they give.
  assign record_count = record_tail - record_head;
  assign up_reserved = record_count != 7'd0;
  assign up_reserve_final = up_reserved && head_final;
  assign up_reserve_left = head_left;

  always_ff @(posedge clk) begin
    if (reserve_up) begin
      record_base[record_tail[5:0]] <= reserve_base;
      record_places[record_tail[5:0]] <= reserve_places;
      record_requests[record_tail[5:0]] <= reserve_requests;
    end
  end

  // Count the results of the oldest reservation still taking them, and close it with its events. The
  // second result of a cycle can close the next one too.
  logic [2:0] first_events;
  logic [2:0] second_events;
  logic [5:0] accum_next;
  logic [2:0] accum_need;
  logic [2:0] accum_next_need;
  logic       first_closes;
  logic       second_closes;
  logic [2:0] closed_events;
  logic [2:0] next_closed_events;
  logic       hold_open;

  assign first_events = result_cq ? result_cqe_count : 3'(result_data);
  assign second_events = 3'(second_data);
  assign accum_next = record_accum[5:0] + 6'd1;
  assign accum_need = record_requests[record_accum[5:0]];
  assign accum_next_need = record_requests[accum_next];
  assign first_closes = take_first_reserved && accum_taken + 3'd1 == accum_need;
  assign second_closes = take_second_reserved
                      && (first_closes ? accum_next_need == 3'd1 : accum_taken + 3'd2 == accum_need);
  assign closed_events = accum_events + first_events + ((take_second_reserved && !first_closes) ? second_events : 3'd0);
  assign next_closed_events = second_events;

  // Write the closes into the ring a cycle later, which keeps the result's take off the ring's enables
  logic       close_valid;
  logic       close_next_valid;
  logic [5:0] close_index;
  logic [2:0] close_events;
  logic [2:0] close_next_events;

  always_ff @(posedge clk) begin
    if (flush) begin
      close_valid <= 1'b0;
      close_next_valid <= 1'b0;
    end else begin
      close_valid <= result_take && (first_closes || second_closes);
      close_next_valid <= result_take && first_closes && second_closes;
    end
  end

  always_ff @(posedge clk) begin
    close_index <= record_accum[5:0];
    close_events <= closed_events;
    close_next_events <= next_closed_events;
  end

  // Keep the oldest reservation's close and its events still to place in flops, taken from the ring as it
  // becomes the oldest, or from a close on its way into the ring, so that the merge starts from flops
  function automatic logic closing(input logic [5:0] index);
    closing = (close_valid && close_index == index) || (close_next_valid && 6'(close_index + 6'd1) == index)
           || (result_take && (first_closes || second_closes) && record_accum[5:0] == index)
           || (result_take && first_closes && second_closes && accum_next == index);
  endfunction

  function automatic logic [2:0] closing_events(input logic [5:0] index);
    if (close_valid && close_index == index)
      closing_events = close_events;
    else if (close_next_valid && 6'(close_index + 6'd1) == index)
      closing_events = close_next_events;
    else if (record_accum[5:0] == index)
      closing_events = closed_events;
    else
      closing_events = next_closed_events;
  endfunction

  logic [5:0] record_after;

  assign record_after = record_head[5:0] + 6'd1;

  always_ff @(posedge clk) begin
    if (reserve_advance && record_count > 7'd1) begin
      up_reserve_base <= record_base[record_after];
      up_reserve_places <= record_places[record_after];
    end else if (reserve_up && (!up_reserved || reserve_advance)) begin
      up_reserve_base <= reserve_base;
      up_reserve_places <= reserve_places;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head_final <= 1'b0;
      head_left <= '0;
    end else if (reserve_advance) begin
      if (record_count > 7'd1) begin
        head_final <= record_final[record_after] || closing(record_after);
        head_left <= closing(record_after) ? closing_events(record_after) : record_events[record_after];
      end else begin
        head_final <= 1'b0;
        head_left <= '0;
      end
    end else if (!up_reserved) begin
      head_final <= 1'b0;
      head_left <= '0;
    end else if (!head_final && closing(record_head[5:0])) begin
      head_final <= 1'b1;
      head_left <= closing_events(record_head[5:0]);
    end else if (load && place_up) begin
      head_left <= head_left - 3'(placed_events);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_up)
      record_final[record_tail[5:0]] <= 1'b0;
    if (close_valid) begin
      record_final[close_index] <= 1'b1;
      record_events[close_index] <= close_events;
    end
    if (close_next_valid) begin
      record_final[6'(close_index + 6'd1)] <= 1'b1;
      record_events[6'(close_index + 6'd1)] <= close_next_events;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      record_accum <= '0;
      accum_taken <= '0;
      accum_events <= '0;
    end else if (result_take && (take_first_reserved || take_second_reserved)) begin
      if (first_closes && second_closes) begin
        record_accum <= record_accum + 7'd2;
        accum_taken <= '0;
        accum_events <= '0;
      end else if (first_closes && take_second_reserved) begin
        record_accum <= record_accum + 7'd1;
        accum_taken <= 3'd1;
        accum_events <= second_events;
      end else if (first_closes || second_closes) begin
        record_accum <= record_accum + 7'd1;
        accum_taken <= '0;
        accum_events <= '0;
      end else begin
        accum_taken <= accum_taken + 3'(take_first_reserved) + 3'(take_second_reserved);
        accum_events <= accum_events + (take_first_reserved ? first_events : 3'd0)
                      + (take_second_reserved ? second_events : 3'd0);
      end
    end
  end

  // Hold a result that a reservation of this cycle covers, or that would leave without its place while a
  // reservation waits for the upstream events ahead of it
  assign hold_open = reserve_seen && (lookup_reserved == 7'd0 || (lookup_reserved == 7'd1 && second_valid));
  assign take_held = hold_open;

  // Move on to the next reservation once the last place of the oldest is loaded
  assign reserve_advance = load && (place_up || skip_up) && up_reserve_used + 2'd1 == up_reserve_places;

  always_ff @(posedge clk) begin
    if (flush) begin
      record_head <= '0;
      record_tail <= '0;
      up_reserve_used <= '0;
    end else begin
      if (reserve_up)
        record_tail <= record_tail + 7'd1;
      if (reserve_advance) begin
        record_head <= record_head + 7'd1;
        up_reserve_used <= '0;
      end else if (load && (place_up || skip_up)) begin
        up_reserve_used <= up_reserve_used + 2'd1;
      end
    end
  end

  // Count the upstream events held without a place. While such an event waits behind reserved ones, the
  // downstream head waits too, and no further places are reserved.
  always_ff @(posedge clk) begin
    if (flush)
      up_normal_events <= '0;
    else
      up_normal_events <= up_normal_events + 3'(up_accepted[0] && !up_push[0].reserved)
                        + 3'(up_accepted[1] && !up_push[1].reserved) - ((up_take || cross_take) ? 3'(up_pop) : 3'd0);
  end

  assign normal_in_flight = up_normal_events != 3'd0
                         || (serial_valid && (!serial_reserved || (serial_extra && !serial_extra_reserved)));
  assign up_blocked = up_head_reserved && up_normal_events != 3'd0;

  // Arm a skip entry from the state of the cycle before, and pause after each one, so that the
  // comparisons stay off the merge decision
  always_ff @(posedge clk) begin
    if (flush) begin
      down_skip_armed <= 1'b0;
      up_skip_armed <= 1'b0;
    end else begin
      down_skip_armed <= down_reserved && !down_reserve_open && down_reserve_given == down_reserve_used
                      && down_reserve_used != down_reserve_size && !(load && (place_down || skip_down));
      up_skip_armed <= up_reserve_final && up_reserve_left == 3'd0 && up_reserve_used != up_reserve_places
                    && !(load && (place_up || skip_up));
    end
  end

  // Count drops and note the oldest lost timestamp of each source: the event dropped at the output or
  // in the merge, and the first event that a downstream queue refused. Ports are oldest first.
  logic [2:0]  drop_count;
  logic        early_found;
  logic [31:0] early_timestamp;
  logic        overflow_found;
  logic [31:0] overflow_timestamp;

  always_comb begin
    drop_count = (output_drop ? 3'(output_events) : 3'd0) + 3'(merge_drop);
    overflow_found = 1'b0;
    overflow_timestamp = down_events[0].timestamp;
    for (int port = 0; port < 4; port++) begin
      if (down_valid[port] && !down_accepted[port]) begin
        drop_count = drop_count + 3'd1;
        if (!overflow_found)
          overflow_timestamp = down_events[port].timestamp;
        overflow_found = 1'b1;
      end
    end
  end

  assign early_found = output_drop || merge_drop;
  assign early_timestamp = output_drop ? output_timestamp : normal_timestamp;

  // Take the drops into the gap one cycle late, with their count, to keep the merge decision off the
  // adder and the comparisons. Drops in the cycle before a gap is written go into the next gap.
  logic        gap_written;
  logic [2:0]  late_count;
  logic        late_early;
  logic [31:0] late_early_timestamp;
  logic        late_overflow;
  logic [31:0] late_overflow_timestamp;
  logic        late_found;
  logic        early_first;
  logic        gap_kept;
  logic        gap_holds;
  logic [31:0] late_oldest;
  logic [16:0] gap_sum;

  always_ff @(posedge clk) begin
    late_count <= rst ? 3'd0 : drop_count;
    late_early <= !rst && early_found;
    late_overflow <= !rst && overflow_found;
    late_early_timestamp <= early_timestamp;
    late_overflow_timestamp <= overflow_timestamp;
  end

  // Keep the oldest timestamp of every event that the gap counts. A walked event carries its TLP's
  // start, so a later drop can be older than the gap.
  assign gap_written = output_write && output_gap;
  assign gap_holds = gap_pending && !gap_written;
  assign late_found = late_early || late_overflow;
  assign early_first = late_early && (!late_overflow || not_after(late_early_timestamp, late_overflow_timestamp));
  assign late_oldest = early_first ? late_early_timestamp : late_overflow_timestamp;
  assign gap_kept = gap_holds && (!late_early || not_after(gap_timestamp, late_early_timestamp))
                 && (!late_overflow || not_after(gap_timestamp, late_overflow_timestamp));
  assign gap_sum = {1'b0, gap_count} + 17'(late_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_pending <= 1'b1;
      gap_reset <= 1'b1;
      gap_count <= '0;
      gap_timestamp <= '0;
      gap_in_output <= 1'b0;
    end else begin
      gap_pending <= gap_holds || late_found;
      if (gap_written) begin
        gap_reset <= 1'b0;
        gap_count <= 16'(late_count);
      end else begin
        gap_count <= gap_sum[16] ? 16'hFFFF : gap_sum[15:0];
      end
      if (late_found && !gap_kept)
        gap_timestamp <= late_oldest;
      if (flush || gap_written || (load && placing))
        gap_in_output <= 1'b0;
      else if (load && gap_ok)
        gap_in_output <= 1'b1;
    end
  end

  assign written = output_write ? output_events : 2'd0;

  logic unused_bits;
  assign unused_bits = ^{result_address[1:0], data_payload[1][219:UP_FIELD_BITS], data_payload[0][219:UP_FIELD_BITS],
                         cqe_payload[1][219:UP_FIELD_BITS], cqe_payload[0][219:UP_FIELD_BITS], up_age_valid[0], up_age[0],
                         lookup_length[1][1:0], lookup_length[0][1:0],
                         wide_head_valid, wide_head[1], bell_head_valid};
  assign dropped = drop_count;

endmodule
