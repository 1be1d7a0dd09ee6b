// Page map lookup

module nct_page_map
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  // Core write port and handshake
  input  logic                  map_clk,
  input  logic                  map_wr_req,
  output logic                  map_wr_gnt,
  input  logic [3:0]            map_wr_way,
  input  logic [6:0]            map_wr_set,
  input  logic [63:0]           map_wr_data,
  input  logic [MAP_BATCH-1:0][6:0] map_batch_set,
  input  logic [MAP_BATCH-1:0][3:0] map_batch_ways,
  input  logic                  map_ready,
  // Requests, in order
  input  logic [1:0]            request_valid,
  input  logic [1:0]            request_write,
  input  logic [1:0][43:0]      request_page,
  input  logic [1:0]            request_force_miss,
  input  logic [1:0][9:0]       request_address,
  input  logic [1:0][7:0]       request_tag,
  input  logic [1:0][10:0]      request_length,
  input  logic [31:0]           request_timestamp,
  input  logic [1:0][63:0]      request_cqe,
  input  logic [1:0]            request_needs_slot,
  input  logic [1:0]            request_needs_walk,
  output logic [1:0]            request_accepted,
  output logic [1:0][3:0]       request_slot,
  // Later completion entries of a write
  input  logic                  payload_valid,
  input  logic [3:0]            payload_slot,
  input  logic [2:0]            payload_write,
  input  logic [2:0][63:0]      payload_data,
  input  logic                  payload_done,
  input  logic                  payload_bad,
  // Results, in request order
  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [31:0]           result_timestamp,
  output logic                  result_write,
  output logic [7:0]            result_tag,
  output logic [9:0]            result_address,
  output logic [10:0]           result_length,
  output logic                  result_has_slot,
  output logic [3:0]            result_slot,
  output logic                  result_slot_ready,
  output logic                  result_slot_bad,
  output logic                  result_hit,
  output page_class_t           result_class,
  output logic [4:0]            result_queue,
  output logic [9:0]            result_aux,
  output logic                  result_sgl,
  // A second result behind the first, for a request without a slot answered from the cache
  output logic                  second_valid,
  output logic [31:0]           second_timestamp,
  output logic                  second_write,
  output logic [7:0]            second_tag,
  output logic [10:0]           second_length,
  output logic                  second_hit,
  output page_class_t           second_class,
  output logic [4:0]            second_queue,
  output logic [9:0]            second_aux,
  // Completion entry slots
  input  logic [3:0]            slot_read,
  output logic [3:0][63:0]      slot_data,
  input  logic [1:0]            slot_release,
  input  logic [1:0][3:0]       slot_release_index,
  // Status
  output logic [1:0]            drops,
  output logic [1:0]            cache_hits
);

  localparam int QUEUE_DEPTH = 56;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 2;
  localparam int BANK_ROWS = STORE_DEPTH / 2;
  localparam int SLOTS = 16;
  localparam int CACHE_PAGES = 8;

  // A waiting request leaves out its set, which the head register adds from the page
  typedef struct packed {
    logic [43:0] page;
    logic        force_miss;
    logic        write;
    logic [9:0]  address;
    logic [7:0]  tag;
    logic [10:0] length;
    logic [31:0] timestamp;
    logic        has_slot;
  } waiting_t;

  typedef struct packed {
    logic [6:0]  set;
    waiting_t    fields;
  } request_t;

  typedef struct packed {
    logic        hit;
    page_class_t page_class;
    logic [4:0]  queue_index;
    logic [9:0]  aux;
    logic        sgl;
  } way_result_t;

  // A kept result has no SGL flag, because no page with a list entry is kept
  typedef struct packed {
    logic        hit;
    page_class_t page_class;
    logic [4:0]  queue_index;
    logic [9:0]  aux;
  } cached_t;

  // What a second request keeps after its issue
  typedef struct packed {
    logic        cached;
    cached_t     result;
    logic        write;
    logic [7:0]  tag;
    logic [10:0] length;
    logic [31:0] timestamp;
  } second_t;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_CACHED = 2'd1;
  localparam logic [1:0] KIND_MISS = 2'd2;

  localparam logic [1:0] HOLD_IDLE = 2'd0;
  localparam logic [1:0] HOLD_SAMPLE = 2'd1;
  localparam logic [1:0] HOLD_WAIT = 2'd2;
  localparam logic [1:0] HOLD_GRANT = 2'd3;

  // Request queue, in two banks of alternate places, so that each bank takes one write and gives one
  // read per cycle
  waiting_t [1:0][BANK_ROWS-1:0] entries;
  logic [5:0]                 write_pointer;
  logic [5:0]                 write_after;
  logic [5:0]                 read_pointer;
  logic [5:0]                 read_after;
  logic [5:0]                 count;
  waiting_t [1:0]             incoming;
  logic [5:0]                 accepted_count;
  logic [1:0]                 loaded;
  logic [1:0]                 bank_write;
  logic [1:0][4:0]            bank_write_row;
  waiting_t [1:0]             bank_write_data;
  logic [1:0][4:0]            bank_read_row;
  waiting_t [1:0]             bank_read;
  waiting_t [1:0]             queue_out;

  // Completion entry slots
  logic [SLOTS-1:0]           slot_ready;
  logic [SLOTS-1:0]           slot_bad;
  logic [SLOTS-1:0][3:0][63:0] slot_entries;
  logic [3:0]                 slot_tail;
  logic [3:0]                 slot_head;
  logic [4:0]                 slot_used;
  logic [4:0]                 slot_free;
  logic [1:0]                 slot_taken;

  // Write handshake
  logic                       request_sync;
  logic                       ready_sync;
  logic [1:0]                 hold_state;
  logic [MAP_BATCH-1:0][6:0]  hold_set;
  logic [MAP_BATCH-1:0][3:0]  hold_ways;
  logic                       hold_all;
  logic                       hold_active;
  logic                       hold_sample;
  logic                       hold_current;
  logic                       in_flight;

  // Page cache, filled oldest first
  logic [CACHE_PAGES-1:0]       cache_valid;
  logic [CACHE_PAGES-1:0][43:0] cache_page;
  cached_t [CACHE_PAGES-1:0]    cache_result;
  logic [CACHE_PAGES-1:0]       cache_tag_log;
  logic [$clog2(CACHE_PAGES)-1:0] cache_victim;
  logic                         cache_fill;
  logic [CACHE_PAGES-1:0]       fill_select;
  logic [43:0]                  fill_page;
  cached_t                      fill_result;

  // Issue stage, with the two oldest requests in registers of their own
  request_t                   head;
  logic                       head_valid;
  request_t                   next;
  logic                       next_valid;
  request_t [1:0]             load_request;
  logic [1:0][CACHE_PAGES-1:0] load_equal;
  logic [1:0]                 fill_load_equal;
  logic [CACHE_PAGES-1:0]     head_equal;
  logic [CACHE_PAGES-1:0]     next_equal;
  logic [CACHE_PAGES-1:0]     head_equal_kept;
  logic [CACHE_PAGES-1:0]     next_equal_kept;
  logic                       fill_head_equal;
  logic                       fill_next_equal;
  logic [CACHE_PAGES-1:0]     head_hits;
  logic [CACHE_PAGES-1:0]     next_hits;
  cached_t                    head_result;
  cached_t                    next_result;
  logic [1:0]                 kept;
  logic [5:0]                 waiting;
  logic                       head_miss;
  logic                       head_cached;
  logic [3:0]                 head_held;
  logic                       next_miss;
  logic                       next_cached;
  logic                       issue;
  logic                       issue_next;
  logic                       read_enable;
  logic [3:0]                 way_read;

  // Read stage, during the macro output cycle
  logic                       read_valid;
  request_t                   read_request;
  logic [1:0]                 read_kind;
  logic [3:0]                 read_held;
  logic                       read_current;
  logic                       read_stale;
  logic                       read_captured;
  way_result_t [3:0]          captured_compare;
  logic [3:0]                 captured_chosen;
  logic                       captured_list_page;
  way_result_t [3:0]          read_compare;
  logic [3:0]                 read_chosen;
  logic                       read_list_page;
  cached_t                    read_cached;
  logic                       read_filled;
  logic                       read_second_valid;
  second_t                    read_second;
  logic                       read_advance;
  logic [3:0][63:0]           way_data;
  map_entry_t [3:0]           way_entry;
  logic [3:0]                 way_list;
  logic [3:0]                 way_page;
  logic [3:0][9:0]            way_rank;
  logic [3:0][3:0]            way_beats;
  way_result_t [3:0]          way_compare;
  logic [3:0]                 way_chosen;

  // Result stage
  logic                       stage_valid;
  request_t                   stage_request;
  logic [1:0]                 stage_kind;
  logic                       stage_masked;
  logic                       stage_stale;
  logic                       stage_filled;
  way_result_t [3:0]          stage_ways;
  logic [3:0]                 stage_chosen;
  logic                       stage_list_page;
  way_result_t                selected;
  logic                       result_take;
  logic                       stage_second_valid;
  second_t                    stage_second;

  // Accept requests in order while the queue and the slots have room. Results leave in request
  // order, so the slots are taken and given back in turn.
  assign slot_free = 5'(SLOTS) - slot_used;

  // The head registers count as two of the places
  assign waiting = count + 6'(head_valid) + 6'(next_valid);

  always_comb begin
    request_accepted[0] = request_valid[0] && waiting < 6'(QUEUE_DEPTH) && (!request_needs_slot[0] || slot_free != 5'd0);
    request_slot[0] = slot_tail;
    request_accepted[1] = request_valid[1] && waiting + 6'(request_accepted[0]) < 6'(QUEUE_DEPTH)
                       && (!request_needs_slot[1] || slot_free > 5'(request_accepted[0] && request_needs_slot[0]));
    request_slot[1] = slot_tail + 4'(request_accepted[0] && request_needs_slot[0]);
    slot_taken = 2'(request_accepted[0] && request_needs_slot[0]) + 2'(request_accepted[1] && request_needs_slot[1]);
    accepted_count = 6'(request_accepted[0]) + 6'(request_accepted[1]);
    drops = 2'(request_valid[0] && !request_accepted[0]) + 2'(request_valid[1] && !request_accepted[1]);
    for (int port = 0; port < 2; port++) begin
      incoming[port].page = request_page[port];
      incoming[port].force_miss = request_force_miss[port];
      incoming[port].write = request_write[port];
      incoming[port].address = request_address[port];
      incoming[port].tag = request_tag[port];
      incoming[port].length = request_length[port];
      incoming[port].timestamp = request_timestamp;
      incoming[port].has_slot = request_needs_slot[port];
    end
  end

  // Step a place pointer, wrapping at the end of the store
  function automatic logic [5:0] place_after(input logic [5:0] place, input logic [1:0] steps);
    logic [6:0] sum;
    sum = 7'(place) + 7'(steps);
    place_after = (sum >= 7'(STORE_DEPTH)) ? 6'(sum - 7'(STORE_DEPTH)) : 6'(sum);
  endfunction

  assign write_after = place_after(write_pointer, 2'd1);
  assign read_after = place_after(read_pointer, 2'd1);

  // Write the first accepted request at the tail's bank and a second one at the other bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_pointer[0] == 1'(bank)) begin
        bank_write[bank] = request_accepted[0] || request_accepted[1];
        bank_write_row[bank] = write_pointer[5:1];
        bank_write_data[bank] = request_accepted[0] ? incoming[0] : incoming[1];
      end else begin
        bank_write[bank] = request_accepted[0] && request_accepted[1];
        bank_write_row[bank] = write_after[5:1];
        bank_write_data[bank] = incoming[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++)
      if (bank_write[bank])
        entries[bank][bank_write_row[bank]] <= bank_write_data[bank];
  end

  // Read the two oldest places, one from each bank. A pointer past the store, which only a power-up can leave
  // until the first flush, reads zero instead of a row that does not exist.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_row[bank] = (read_pointer[0] == 1'(bank)) ? read_pointer[5:1] : read_after[5:1];
      bank_read[bank] = (bank_read_row[bank] < 5'(BANK_ROWS)) ? entries[bank][bank_read_row[bank]] : '0;
    end
    queue_out[0] = bank_read[read_pointer[0]];
    queue_out[1] = bank_read[!read_pointer[0]];
  end

  // Refill the head registers behind what was issued, oldest first
  assign kept = 2'(head_valid) + 2'(next_valid) - 2'(issue) - 2'(issue_next);
  assign loaded = (kept == 2'd2 || count == 6'd0) ? 2'd0 : (kept == 2'd0 && count != 6'd1) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      write_pointer <= place_after(write_pointer, accepted_count[1:0]);
      read_pointer <= place_after(read_pointer, loaded);
      count <= count + accepted_count - 6'(loaded);
      head_valid <= kept != 2'd0 || loaded != 2'd0;
      next_valid <= kept + loaded == 2'd2;
    end
  end

  assign load_request[0] = {map_set(queue_out[0].page), queue_out[0]};
  assign load_request[1] = {map_set(queue_out[1].page), queue_out[1]};

  always_ff @(posedge clk) begin
    if (issue && next_valid && !issue_next)
      head <= next;
    else if (kept == 2'd0 && loaded != 2'd0)
      head <= load_request[0];
    if (kept == 2'd1 && loaded != 2'd0)
      next <= load_request[0];
    else if (kept == 2'd0 && loaded == 2'd2)
      next <= load_request[1];
  end

  // Compare a request with every cached page as it enters the head registers, and keep the compare
  // current while it waits there. A fill replaces the victim entry at the same edge, so that entry's
  // bit takes the compare with the filled page instead. Invalid entries are masked at the issue.
  assign fill_page = stage_request.fields.page;
  assign fill_select = cache_fill ? CACHE_PAGES'(1) << cache_victim : '0;
  assign fill_head_equal = head.fields.page == fill_page;
  assign fill_next_equal = next.fields.page == fill_page;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      fill_load_equal[port] = load_request[port].fields.page == fill_page;
      for (int index = 0; index < CACHE_PAGES; index++)
        load_equal[port][index] = fill_select[index] ? fill_load_equal[port]
                                                     : load_request[port].fields.page == cache_page[index];
    end
    head_equal_kept = (head_equal & ~fill_select) | (fill_head_equal ? fill_select : '0);
    next_equal_kept = (next_equal & ~fill_select) | (fill_next_equal ? fill_select : '0);
  end

  always_ff @(posedge clk) begin
    if (issue && next_valid && !issue_next)
      head_equal <= next_equal_kept;
    else if (kept == 2'd0 && loaded != 2'd0)
      head_equal <= load_equal[0];
    else
      head_equal <= head_equal_kept;
    if (kept == 2'd1 && loaded != 2'd0)
      next_equal <= load_equal[0];
    else if (kept == 2'd0 && loaded == 2'd2)
      next_equal <= load_equal[1];
    else
      next_equal <= next_equal_kept;
  end

  // Keep completion entries until their events are out. The slot of a result is the one after
  // that of the last result that had a slot.
  always_ff @(posedge clk) begin
    if (flush) begin
      slot_tail <= '0;
      slot_head <= '0;
      slot_used <= '0;
      slot_ready <= '0;
      slot_bad <= '0;
    end else begin
      slot_tail <= slot_tail + 4'(slot_taken);
      slot_head <= slot_head + 4'(result_take && stage_request.fields.has_slot);
      slot_used <= slot_used + 5'(slot_taken) - 5'(slot_release[0]) - 5'(slot_release[1]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (payload_valid && payload_done && payload_slot == 4'(slot)) begin
          slot_ready[slot] <= 1'b1;
          slot_bad[slot] <= payload_bad;
        end
        for (int port = 0; port < 2; port++) begin
          if (request_accepted[port] && request_needs_slot[port] && request_slot[port] == 4'(slot)) begin
            slot_ready[slot] <= !request_needs_walk[port];
            slot_bad[slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int port = 0; port < 2; port++)
        if (request_accepted[port] && request_needs_slot[port] && request_slot[port] == 4'(slot))
          slot_entries[slot][0] <= request_cqe[port];
      for (int index = 0; index < 3; index++)
        if (payload_valid && payload_write[index] && payload_slot == 4'(slot))
          slot_entries[slot][index + 1] <= payload_data[index];
    end
  end

  assign slot_data = slot_entries[slot_read];

  // Write handshake with the core
  nct_sync u_request_sync (
    .clk(clk),
    .d  (map_wr_req),
    .q  (request_sync)
  );

  nct_sync u_ready_sync (
    .clk(clk),
    .d  (map_ready),
    .q  (ready_sync)
  );

  assign hold_active = hold_state != HOLD_IDLE;
  assign hold_sample = hold_state == HOLD_IDLE && request_sync;

  // Ways of a set that the sampled batch writes
  function automatic logic [3:0] held_ways(input logic [6:0] set);
    logic [3:0] ways;
    ways = 4'd0;
    for (int index = 0; index < MAP_BATCH; index++)
      if (hold_set[index] == set)
        ways = ways | hold_ways[index];
    if (hold_all)
      ways = 4'hF;
    held_ways = hold_active ? ways : 4'd0;
  endfunction

  function automatic logic set_held(input logic [6:0] set);
    set_held = |held_ways(set);
  endfunction

  // The head's held ways are compared one cycle after the batch is sampled, so a read issued before then
  // may have read a word that the batch writes. The grant waits until the compare of every such read is in
  // registers, and not for its result to leave, since the result can wait on the FIFO, which can wait on
  // the core, which can wait on this grant.
  assign hold_current = hold_state == HOLD_WAIT || hold_state == HOLD_GRANT;

  always_comb begin
    in_flight = read_valid && read_kind == KIND_READ && !read_current && !read_captured;
  end

  // The batch's sets and ways are sampled once the synchronized request is seen, and the core holds them
  // until the grant falls
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_state <= HOLD_IDLE;
      map_wr_gnt <= 1'b0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          if (request_sync) begin
            hold_state <= HOLD_SAMPLE;
            hold_set <= map_batch_set;
            hold_ways <= map_batch_ways;
            hold_all <= !ready_sync;
          end
        end
        HOLD_SAMPLE: begin
          if (!request_sync)
            hold_state <= HOLD_IDLE;
          else
            hold_state <= HOLD_WAIT;
        end
        HOLD_WAIT: begin
          if (!request_sync) begin
            hold_state <= HOLD_IDLE;
          end else if (!in_flight) begin
            hold_state <= HOLD_GRANT;
            map_wr_gnt <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            hold_state <= HOLD_IDLE;
            map_wr_gnt <= 1'b0;
          end
        end
      endcase
    end
  end

  // Four ways, written by the core and read here
  for (genvar way = 0; way < 4; way++) begin : g_way
    nct_rf_128x64 u_way (
      .wr_clk (map_clk),
      .wr_en  (map_wr_way[way]),
      .wr_addr(map_wr_set),
      .wr_data(map_wr_data),
      .wr_mask({64{1'b1}}),
      .rd_clk (clk),
      .rd_en  (way_read[way]),
      .rd_addr(head.set),
      .rd_data(way_data[way])
    );
  end

  // Compare a request with the batch's sets as it enters the head register, and again in every cycle
  // that it stays there, so the held ways follow a batch that is sampled or ends
  always_ff @(posedge clk) begin
    if (issue && next_valid && !issue_next)
      head_held <= held_ways(next.set);
    else if (kept == 2'd0 && loaded != 2'd0)
      head_held <= held_ways(load_request[0].set);
    else
      head_held <= held_ways(head.set);
  end

  // Issue the oldest request: a forced miss, a cache hit or a read of the ways that no batch holds. The
  // next request goes with it when neither has a slot and the next one needs no read of the ways and no
  // tag-log entry, so that cache hits are answered two per cycle.
  assign head_miss = head.fields.force_miss || !ready_sync;
  assign head_hits = head_equal & cache_valid;
  assign head_cached = |head_hits;

  assign next_miss = next.fields.force_miss || !ready_sync;
  assign next_hits = next_equal & cache_valid & ~cache_tag_log;
  assign next_cached = |next_hits;

  // Take the cached results, at most one entry of a page being valid
  always_comb begin
    head_result = '0;
    next_result = '0;
    for (int index = 0; index < CACHE_PAGES; index++) begin
      cache_tag_log[index] = cache_result[index].hit
                             && (cache_result[index].page_class == PAGE_SQ || cache_result[index].page_class == PAGE_LIST);
      head_result = head_result | ({$bits(cached_t){head_hits[index]}} & cache_result[index]);
      next_result = next_result | ({$bits(cached_t){next_hits[index]}} & cache_result[index]);
    end
  end

  assign read_advance = !stage_valid || result_take;
  assign issue = !flush && head_valid && (!read_valid || read_advance);
  assign issue_next = issue && next_valid && !head.fields.has_slot && !next.fields.has_slot && (next_miss || next_cached);
  assign read_enable = issue && !head_miss && !head_cached;
  assign way_read = read_enable ? ~head_held : 4'd0;
  assign cache_hits = 2'(issue && !head_miss && head_cached) + 2'(issue_next && !next_miss);

  always_ff @(posedge clk) begin
    if (flush)
      read_valid <= 1'b0;
    else if (issue)
      read_valid <= 1'b1;
    else if (read_advance)
      read_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_current <= hold_current;
    else if (hold_sample)
      read_current <= 1'b0;
  end

  // Mark a read stale once a batch is sampled after it was issued, or was pending at its issue without
  // its ways being left out yet. A stale result fills no cache entry, because it may leave after the batch
  // has written its set and the hold has ended.
  always_ff @(posedge clk) begin
    if (issue)
      read_stale <= hold_sample || hold_state == HOLD_SAMPLE;
    else if (hold_sample)
      read_stale <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_second_valid <= issue_next;
      read_second.cached <= !next_miss;
      read_second.result <= next_result;
      read_second.write <= next.fields.write;
      read_second.tag <= next.fields.tag;
      read_second.length <= next.fields.length;
      read_second.timestamp <= next.fields.timestamp;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_request <= head;
      read_held <= head_held;
      read_cached <= head_result;
      read_filled <= cache_fill && fill_head_equal;
      if (head_miss)
        read_kind <= KIND_MISS;
      else if (head_cached)
        read_kind <= KIND_CACHED;
      else
        read_kind <= KIND_READ;
    end
  end

  // Compare every way read against the page. A held way is not read, and its macro output is ignored.
  // The macro output holds while this stage waits.
  assign way_entry = way_data;

  // A list entry takes only reads at or above its start
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_list[way] = way_entry[way].kind == ENTRY_PRP_LIST || way_entry[way].kind == ENTRY_SGL_LIST;
      way_page[way] = !read_held[way] && way_entry[way].kind != ENTRY_FREE
                      && way_entry[way].page_high == read_request.fields.page[PAGE_BITS-1:7];
      way_rank[way] = {way_list[way], way_entry[way].start};
      way_compare[way].hit = way_page[way]
                             && (!way_list[way] || way_entry[way].start <= read_request.fields.address[9:1]);
      way_compare[way].queue_index = way_entry[way].queue;
      way_compare[way].aux = way_entry[way].aux;
      way_compare[way].sgl = way_entry[way].kind == ENTRY_SGL_LIST;
      case (way_entry[way].kind)
        ENTRY_SQ: way_compare[way].page_class = PAGE_SQ;
        ENTRY_CQ: way_compare[way].page_class = PAGE_CQ;
        ENTRY_DATA: way_compare[way].page_class = PAGE_DATA;
        default: way_compare[way].page_class = PAGE_LIST;
      endcase
    end
    if (read_kind == KIND_CACHED) begin
      way_compare[0] = {read_cached, 1'b0};
      for (int way = 1; way < 4; way++)
        way_compare[way].hit = 1'b0;
    end else if (read_kind == KIND_MISS) begin
      for (int way = 0; way < 4; way++)
        way_compare[way].hit = 1'b0;
    end
  end

  // Rank the ways: a list before any other entry, a later list start first, then the lower way. Choose
  // here, so that the result stage keeps a plain one-hot select.
  always_comb begin
    way_beats = '0;
    for (int way = 0; way < 4; way++)
      for (int other = way + 1; other < 4; other++) begin
        way_beats[way][other] = way_rank[way] >= way_rank[other];
        way_beats[other][way] = way_rank[way] < way_rank[other];
      end
    for (int way = 0; way < 4; way++) begin
      way_chosen[way] = way_compare[way].hit;
      for (int other = 0; other < 4; other++)
        if (other != way && way_compare[other].hit && !way_beats[way][other])
          way_chosen[way] = 1'b0;
    end
  end

  // Keep the compare of a read that waits for the result stage in registers, so that the macro output is
  // no longer needed and a batch can be granted
  always_ff @(posedge clk) begin
    if (flush || issue || read_advance)
      read_captured <= 1'b0;
    else if (read_valid)
      read_captured <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_advance && !read_captured) begin
      captured_compare <= way_compare;
      captured_chosen <= way_chosen;
      captured_list_page <= read_kind == KIND_READ && |(way_page & way_list);
    end
  end

  assign read_compare = read_captured ? captured_compare : way_compare;
  assign read_chosen = read_captured ? captured_chosen : way_chosen;
  assign read_list_page = read_captured ? captured_list_page : read_kind == KIND_READ && |(way_page & way_list);

  always_ff @(posedge clk) begin
    if (read_valid && read_advance)
      stage_stale <= read_stale || hold_sample;
    else if (hold_sample)
      stage_stale <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (flush)
      stage_valid <= 1'b0;
    else if (read_valid && read_advance)
      stage_valid <= 1'b1;
    else if (result_take)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_advance) begin
      stage_request <= read_request;
      stage_kind <= read_kind;
      stage_masked <= |read_held;
      stage_filled <= read_filled || (cache_fill && read_request.fields.page == fill_page);
      stage_ways <= read_compare;
      stage_chosen <= read_chosen;
      stage_list_page <= read_list_page;
      stage_second_valid <= read_second_valid;
      stage_second <= read_second;
    end
  end

  // Take the chosen way
  always_comb begin
    selected = stage_ways[3];
    for (int way = 2; way >= 0; way--)
      if (stage_chosen[way])
        selected = stage_ways[way];
    selected.hit = |{stage_ways[3].hit, stage_ways[2].hit, stage_ways[1].hit, stage_ways[0].hit};
  end

  assign result_valid = stage_valid;
  assign result_take = stage_valid && result_ready;
  assign result_timestamp = stage_request.fields.timestamp;
  assign result_write = stage_request.fields.write;
  assign result_tag = stage_request.fields.tag;
  assign result_address = stage_request.fields.address;
  assign result_length = stage_request.fields.length;
  assign result_has_slot = stage_request.fields.has_slot;
  assign result_slot = slot_head;
  assign result_slot_ready = slot_ready[slot_head];
  assign result_slot_bad = slot_bad[slot_head];
  assign result_hit = selected.hit;
  assign result_class = selected.page_class;
  assign result_queue = selected.queue_index;
  assign result_aux = selected.aux;
  assign result_sgl = selected.sgl;

  assign second_valid = stage_valid && stage_second_valid;
  assign second_timestamp = stage_second.timestamp;
  assign second_write = stage_second.write;
  assign second_tag = stage_second.tag;
  assign second_length = stage_second.length;
  assign second_hit = stage_second.cached && stage_second.result.hit;
  assign second_class = stage_second.result.page_class;
  assign second_queue = stage_second.result.queue_index;
  assign second_aux = stage_second.result.aux;

  // Keep each read result in the oldest filled entry unless its set is being written, it was read
  // without the held ways or it is stale. A page with a list entry is never kept, because its result
  // depends on the address within the page. A read whose page was filled after its issue fills nothing, so
  // that a page has one entry at most.
  always_comb begin
    cache_fill = result_take && stage_kind == KIND_READ && ready_sync && !stage_list_page && !stage_filled
                 && !stage_masked && !stage_stale && !set_held(stage_request.set);
  end

  assign fill_result = {selected.hit, selected.page_class, selected.queue_index, selected.aux};

  always_ff @(posedge clk) begin
    if (flush || !ready_sync) begin
      cache_valid <= '0;
    end else begin
      for (int index = 0; index < CACHE_PAGES; index++)
        if (fill_select[index])
          cache_valid[index] <= 1'b1;
        else if (set_held(map_set(cache_page[index])))
          cache_valid[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      cache_victim <= '0;
    else if (cache_fill)
      cache_victim <= cache_victim + 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CACHE_PAGES; index++)
      if (fill_select[index]) begin
        cache_page[index] <= fill_page;
        cache_result[index] <= fill_result;
      end
  end

  logic unused_bits;
  assign unused_bits = ^{stage_request.fields.force_miss, slot_release_index, write_after[0], read_after[0]};

endmodule
