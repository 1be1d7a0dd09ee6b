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
  output logic [3:0]       slot_read,
  input  logic [3:0][63:0] slot_data,
  output logic [1:0]       slot_release,
  output logic [1:0][3:0]  slot_release_index,
  // Work still in the pipelines, oldest first
  input  logic [3:0]       down_age_valid,
  input  logic [3:0][31:0] down_age,
  input  logic [3:0]       up_age_valid,
  input  logic [3:0][31:0] up_age,
  // Event FIFO
  output logic             evt_wr_valid,
  output logic [255:0]     evt_wr_data,
  input  logic             evt_wr_full,
  // Counts
  output logic             written,
  output logic [2:0]       dropped,
  output logic [7:0]       cqe_excess
);

  // Timestamps are compared by their difference, so that the counter may wrap
  function automatic logic not_after(input logic [31:0] first, input logic [31:0] second);
    not_after = $signed(second - first) >= 0;
  endfunction

  logic flush;

  assign flush = rst || !enable;

  // Link timestamp
  always_ff @(posedge clk) begin
    if (rst)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  // Upstream events, one per cycle from each lookup result
  logic        serial_valid;
  logic        serial_cqe;
  logic [31:0] serial_timestamp;
  logic [4:0]  serial_queue;
  logic [9:0]  serial_aux;
  logic        serial_write;
  logic [10:0] serial_length;
  logic [7:0]  serial_entry;
  logic        serial_has_slot;
  logic [3:0]  serial_slot;
  logic [2:0]  serial_count;
  logic [1:0]  serial_index;
  logic        serial_last;
  logic        serial_done;
  logic        serial_free;
  logic [8:0]  result_entries;
  logic [2:0]  result_cqe_count;
  logic [7:0]  result_cqe_excess;
  logic        result_good;
  logic        result_cq;
  logic        result_data;
  logic        result_take;
  logic [63:0] entry_words;
  ev_data_t    data_payload;
  ev_cqe_t     cqe_payload;
  logic        up_accepted;

  // Up to four completion entries per write, the rest are counted
  assign result_entries = result_length[10:2];
  assign result_cqe_count = (result_entries >= 9'd4) ? 3'd4 : result_entries[2:0];
  assign result_cqe_excess = (result_entries > 9'd4) ? 8'(result_entries - 9'd4) : 8'd0;
  assign result_good = !(result_has_slot && result_slot_bad);
  assign result_cq = result_good && result_hit && result_write && result_class == PAGE_CQ && result_cqe_count != 3'd0;
  assign result_data = result_good && result_hit && result_class == PAGE_DATA;
  assign serial_last = !serial_cqe || 3'(serial_index) + 3'd1 == serial_count;
  assign serial_done = serial_valid && up_accepted && serial_last;
  assign serial_free = !serial_valid || serial_done;

  // A result waits until the later entries of its write are in its slot
  assign result_ready = serial_free && (!result_has_slot || result_slot_ready);
  assign result_take = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (flush)
      serial_valid <= 1'b0;
    else if (result_take && (result_cq || result_data))
      serial_valid <= 1'b1;
    else if (serial_done)
      serial_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      serial_cqe <= result_cq;
      serial_timestamp <= result_timestamp;
      serial_queue <= result_queue;
      serial_aux <= result_aux;
      serial_write <= result_write;
      serial_length <= result_length;
      serial_entry <= result_address[9:2];
      serial_has_slot <= result_has_slot;
      serial_slot <= result_slot;
      serial_count <= result_cqe_count;
      serial_index <= 2'd0;
    end else if (serial_valid && up_accepted) begin
      serial_index <= serial_index + 1'b1;
    end
  end

  // Release slots after the last entry, or at once when no entry is sent
  assign slot_read = serial_slot;
  assign slot_release[0] = serial_done && serial_cqe && serial_has_slot;
  assign slot_release_index[0] = serial_slot;
  assign slot_release[1] = result_take && result_has_slot && !result_cq;
  assign slot_release_index[1] = result_slot;
  assign cqe_excess = (result_take && result_cq) ? result_cqe_excess : 8'd0;

  // Queued events keep only the payload bits that their kinds use. The widest are the 79 of a
  // completion entry and the 217 of an SGL event, and the padding above them is rebuilt as zero.
  localparam int UP_FIELD_BITS = 79;
  localparam int DOWN_FIELD_BITS = 217;

  typedef struct packed {
    logic                       cqe;
    logic [TS_BITS-1:0]         timestamp;
    logic [UP_FIELD_BITS-1:0]   fields;
  } up_entry_t;

  typedef struct packed {
    logic [2:0]                 kind;
    logic [TS_BITS-1:0]         timestamp;
    logic [DOWN_FIELD_BITS-1:0] fields;
  } queued_event_t;

  up_entry_t up_push;

  // Build the data or completion entry fields
  assign entry_words = slot_data[serial_index];

  always_comb begin
    data_payload = '0;
    data_payload.bytes = {serial_length, 2'b00};
    data_payload.queue = serial_queue;
    data_payload.cmd = serial_aux;
    data_payload.is_write = serial_write;
    cqe_payload = '0;
    cqe_payload.cid = entry_words[47:32];
    cqe_payload.status = entry_words[63:49];
    cqe_payload.phase = entry_words[48];
    cqe_payload.sq_head = entry_words[15:0];
    cqe_payload.sqid = entry_words[31:16];
    cqe_payload.cq = serial_queue;
    cqe_payload.cq_slot = {serial_aux[1:0], serial_entry + 8'(serial_index)};
    up_push.cqe = serial_cqe;
    up_push.timestamp = serial_timestamp;
    if (serial_cqe)
      up_push.fields = UP_FIELD_BITS'(cqe_payload);
    else
      up_push.fields = UP_FIELD_BITS'(data_payload);
  end

  // Per-direction queues. Doorbells wait in a deeper queue of their own, so that a burst of them
  // does not overflow. Every downstream event keeps its place in the order as a number.
  localparam int ORDER_BITS = 5;
  localparam int DOORBELL_DEPTH = 16;

  typedef struct packed {
    logic [ORDER_BITS-1:0] order;
    queued_event_t         content;
  } wide_entry_t;

  typedef struct packed {
    logic [ORDER_BITS-1:0] order;
    logic [31:0]           timestamp;
    logic                  is_cq;
    logic [4:0]            queue_index;
    logic [15:0]           value;
  } bell_entry_t;

  logic [3:0]                  wide_valid;
  wide_entry_t [3:0]           wide_push;
  logic [3:0]                  wide_accepted;
  logic                        wide_head_valid;
  wide_entry_t                 wide_head;
  logic                        wide_waiting;
  logic                        wide_next;
  logic [1:0]                  bell_valid;
  bell_entry_t [1:0]           bell_push;
  logic [1:0]                  bell_accepted;
  logic                        bell_head_valid;
  bell_entry_t                 bell_head;
  logic                        bell_waiting;
  logic [3:0]                  down_accepted;
  logic [3:0][ORDER_BITS-1:0]  push_order;
  logic [ORDER_BITS-1:0]       order_count;
  logic [ORDER_BITS-1:0]       next_push;
  logic [ORDER_BITS-1:0]       next_pop;
  logic                        bell_next;
  ev_doorbell_t                bell_payload;
  logic                        down_head_valid;
  queued_event_t               down_head;
  logic                        down_pop;
  logic                        down_busy;
  logic                        up_head_valid;
  up_entry_t                   up_entry;
  queued_event_t               up_head;
  logic                        up_pop;
  logic                        up_waiting;
  logic                        up_busy;

  // Number the accepted events in arrival order
  always_comb begin
    order_count = next_push;
    for (int port = 0; port < 4; port++) begin
      wide_valid[port] = down_valid[port] && down_events[port].kind != EV_DOORBELL;
      wide_push[port].content.kind = 3'(down_events[port].kind);
      wide_push[port].content.timestamp = down_events[port].timestamp;
      wide_push[port].content.fields = DOWN_FIELD_BITS'(down_events[port].payload);
      down_accepted[port] = wide_accepted[port] || (port >= 2 && bell_accepted[port % 2]);
      push_order[port] = order_count;
      wide_push[port].order = order_count;
      order_count = order_count + ORDER_BITS'(down_accepted[port]);
    end
    for (int slot = 0; slot < 2; slot++) begin
      bell_valid[slot] = down_valid[slot + 2] && down_events[slot + 2].kind == EV_DOORBELL;
      bell_push[slot].order = push_order[slot + 2];
      bell_push[slot].timestamp = down_events[slot + 2].timestamp;
      bell_push[slot].is_cq = down_events[slot + 2].payload[21];
      bell_push[slot].queue_index = down_events[slot + 2].payload[20:16];
      bell_push[slot].value = down_events[slot + 2].payload[15:0];
    end
  end

  nct_lnk_queue #(
    .WIDTH($bits(wide_entry_t)),
    .DEPTH(4),
    .PORTS(4)
  ) u_down_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (wide_valid),
    .push_data    (wide_push),
    .push_accepted(wide_accepted),
    .pop          (down_pop && wide_next),
    .head_valid   (wide_head_valid),
    .head_data    (wide_head),
    .waiting      (wide_waiting)
  );

  nct_lnk_queue #(
    .WIDTH($bits(bell_entry_t)),
    .DEPTH(DOORBELL_DEPTH),
    .PORTS(2)
  ) u_doorbell_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (bell_valid),
    .push_data    (bell_push),
    .push_accepted(bell_accepted),
    .pop          (down_pop && bell_next),
    .head_valid   (bell_head_valid),
    .head_data    (bell_head),
    .waiting      (bell_waiting)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      next_push <= '0;
      next_pop <= '0;
    end else begin
      next_push <= order_count;
      next_pop <= next_pop + ORDER_BITS'(down_pop);
    end
  end

  // The downstream head is whichever queue holds the next number. While the next event is still
  // on its way to a head register, the direction is busy and the other one waits.
  assign bell_next = bell_head_valid && bell_head.order == next_pop;
  assign wide_next = wide_head_valid && wide_head.order == next_pop;
  assign down_head_valid = bell_next || wide_next;
  assign down_busy = !down_head_valid && (wide_head_valid || wide_waiting || bell_head_valid || bell_waiting);
  assign up_busy = !up_head_valid && up_waiting;

  always_comb begin
    bell_payload = '0;
    bell_payload.value = bell_head.value;
    bell_payload.queue = bell_head.queue_index;
    bell_payload.is_cq = bell_head.is_cq;
    if (bell_next) begin
      down_head.kind = 3'(EV_DOORBELL);
      down_head.timestamp = bell_head.timestamp;
      down_head.fields = DOWN_FIELD_BITS'(bell_payload);
    end else begin
      down_head = wide_head.content;
    end
  end

  nct_lnk_queue #(
    .WIDTH($bits(up_entry_t)),
    .DEPTH(2),
    .PORTS(1)
  ) u_up_queue (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (serial_valid),
    .push_data    (up_push),
    .push_accepted(up_accepted),
    .pop          (up_pop),
    .head_valid   (up_head_valid),
    .head_data    (up_entry),
    .waiting      (up_waiting)
  );

  // Rebuild the upstream head
  assign up_head.kind = up_entry.cqe ? 3'(EV_CQE) : 3'(EV_DATA);
  assign up_head.timestamp = up_entry.timestamp;
  assign up_head.fields = DOWN_FIELD_BITS'(up_entry.fields);

  // Oldest timestamp that each direction may still produce
  logic [31:0] down_horizon;
  logic [31:0] up_horizon;

  always_ff @(posedge clk) begin
    down_horizon <= timestamp;
    for (int stage = 3; stage >= 0; stage--)
      if (down_age_valid[stage])
        down_horizon <= down_age[stage];
    up_horizon <= timestamp;
    for (int stage = 3; stage >= 0; stage--)
      if (up_age_valid[stage])
        up_horizon <= up_age[stage];
    if (serial_valid)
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

  // Choose the oldest of the gap and both heads, downstream first on a tie
  logic [31:0] down_bound;
  logic [31:0] up_bound;
  logic        gap_ok;
  logic        down_ok;
  logic        up_ok;

  assign down_bound = down_head_valid ? down_head.timestamp : down_horizon;
  assign up_bound = up_head_valid ? up_head.timestamp : up_horizon;
  assign gap_open = gap_pending && !gap_in_output;
  assign gap_ok = enable && !down_busy && !up_busy && gap_open && not_after(gap_timestamp, down_bound)
               && not_after(gap_timestamp, up_bound);
  assign down_ok = enable && !up_busy && down_head_valid && !(gap_open && not_after(gap_timestamp, down_head.timestamp))
                && not_after(down_head.timestamp, up_bound);
  assign up_ok = enable && !down_busy && up_head_valid && !(gap_open && not_after(gap_timestamp, up_head.timestamp))
              && !not_after(down_bound, up_head.timestamp);

  // Output register, which drops an event at a full FIFO and holds a gap
  logic        output_valid;
  logic        output_active;
  logic        output_gap;
  queued_event_t output_event;
  event_t      output_word;
  logic        output_write;
  logic        output_drop;
  logic        output_stuck;
  logic        output_free;
  logic        load;
  logic        merge_drop;

  assign output_active = output_valid && enable;
  assign output_write = output_active && !evt_wr_full;
  assign output_drop = output_active && !output_gap && evt_wr_full;
  assign output_stuck = output_active && output_gap && evt_wr_full;
  assign output_free = !output_valid || output_write || output_drop;
  assign load = output_free && !output_drop && (gap_ok || down_ok || up_ok);
  assign merge_drop = output_stuck && (down_ok || up_ok);
  assign down_pop = (load || merge_drop) && down_ok;
  assign up_pop = (load || merge_drop) && up_ok;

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
      output_gap <= gap_ok;
      output_event <= down_ok ? down_head : up_head;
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

  assign output_word.kind = event_kind_t'({1'b0, output_event.kind});
  assign output_word.timestamp = output_event.timestamp;
  assign output_word.payload = 220'(output_event.fields);

  assign evt_wr_valid = output_active;
  assign evt_wr_data = output_gap ? gap_event : output_word;

  // Count drops and keep the oldest lost timestamp for the gap. An event dropped at the output is
  // older than any pending gap, and a queue overflow is younger than one, so no comparison is needed.
  logic [2:0]  drop_count;
  logic        overflow_found;
  logic [31:0] overflow_timestamp;
  logic [31:0] drop_timestamp;
  logic        gap_written;
  logic [2:0]  late_count;
  logic [31:0] late_timestamp;
  logic [16:0] gap_sum;

  always_comb begin
    drop_count = 3'(output_drop) + 3'(merge_drop);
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

  assign drop_timestamp = output_drop ? output_event.timestamp : overflow_timestamp;
  assign gap_written = output_write && output_gap;

  // Add drops to the count one cycle late to keep the merge decision off the adder. Drops in the
  // cycle before a gap is written go into the next gap.
  always_ff @(posedge clk) begin
    late_count <= rst ? 3'd0 : drop_count;
    late_timestamp <= drop_timestamp;
  end

  assign gap_sum = {1'b0, gap_count} + 17'(late_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_pending <= 1'b1;
      gap_reset <= 1'b1;
      gap_count <= '0;
      gap_timestamp <= '0;
      gap_in_output <= 1'b0;
    end else begin
      if (gap_written) begin
        gap_pending <= late_count != 3'd0 || output_drop || overflow_found;
        gap_reset <= 1'b0;
        gap_count <= 16'(late_count);
        gap_timestamp <= (late_count != 3'd0) ? late_timestamp : drop_timestamp;
      end else begin
        gap_pending <= gap_pending || output_drop || overflow_found;
        gap_count <= gap_sum[16] ? 16'hFFFF : gap_sum[15:0];
        if (output_drop || (!gap_pending && overflow_found))
          gap_timestamp <= drop_timestamp;
      end
      if (!enable || gap_written)
        gap_in_output <= 1'b0;
      else if (load && gap_ok)
        gap_in_output <= 1'b1;
    end
  end

  assign written = output_write;

  logic unused_bits;
  assign unused_bits = ^{result_address[1:0], data_payload[219:UP_FIELD_BITS], cqe_payload[219:UP_FIELD_BITS],
                         bell_payload[219:DOWN_FIELD_BITS]};
  assign dropped = drop_count;

endmodule
