// TLP header decode

module nct_lnk_decode
  import nct_pkg::*;
#(
  parameter bit UPSTREAM = 1'b0,
  parameter int QUEUE_PAIRS = 32
) (
  input  logic                  clk,
  input  logic                  flush,
  input  logic [63:0]           cfg_db_page,
  input  logic [1:0]            cfg_dstrd,
  // Aligned starts and chunks
  input  logic [1:0]            window_load,
  input  logic [1:0][7:0][31:0] window_next,
  input  logic [1:0]            window_valid,
  input  logic [1:0]            window_bad,
  input  logic [1:0][7:0]       window_bad_words,
  input  logic [1:0][7:0][31:0] window,
  input  logic [31:0]           window_timestamp,
  input  logic                  chunk_valid,
  input  logic [7:0][31:0]      chunk,
  input  logic                  chunk_last,
  input  logic [7:0]            chunk_bad_words,
  // Tag log reads by completions
  output logic [1:0]            tag_read_valid,
  output logic [1:0][7:0]       tag_read_tag,
  input  logic [1:0]            tag_unresolved,
  input  logic [1:0]            tag_walk,
  input  logic [1:0]            tag_lost,
  input  logic [1:0]            tag_list,
  input  logic [1:0]            tag_sgl,
  input  logic [1:0][4:0]       tag_queue,
  input  logic [1:0][9:0]       tag_command,
  input  logic [1:0][13:0]      tag_start,
  // Events, oldest first
  output logic [3:0]            event_valid,
  output event_t [3:0]          events,
  // Page-map requests
  output logic [1:0]            request_valid,
  output logic [1:0]            request_write,
  output logic [1:0][43:0]      request_page,
  output logic [1:0]            request_force_miss,
  output logic [1:0][9:0]       request_address,
  output logic [1:0][7:0]       request_tag,
  output logic [1:0][10:0]      request_length,
  output logic [1:0][63:0]      request_cqe,
  output logic [1:0]            request_needs_slot,
  output logic [1:0]            request_needs_walk,
  input  logic [1:0]            request_accepted,
  input  logic [1:0][3:0]       request_slot,
  // Tag log writes by read requests
  output logic [1:0]            pending_valid,
  output logic [1:0][7:0]       pending_tag,
  output logic [1:0]            pending_unknown,
  // Completion entries of long writes
  output logic                  payload_valid,
  output logic [3:0]            payload_slot,
  output logic [2:0]            payload_write,
  output logic [2:0][63:0]      payload_data,
  output logic                  payload_done,
  output logic                  payload_bad,
  // Counts and work in progress
  output logic [1:0]            unknown_completions,
  output logic [1:0]            partial_completions,
  output logic [1:0]            ignored_doorbells,
  output logic                  walk_active,
  output logic [31:0]           walk_timestamp,
  output logic [7:0]            walk_bound
);

  // Address bytes are big-endian in the header
  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    swap_bytes = {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // Header fields, with TLP byte 4k+j in bits 8j+7 to 8j of word k
  logic [1:0]       read;
  logic [1:0]       write;
  logic [1:0]       completion_type;
  logic [1:0]       digest;
  logic [1:0][9:0]  length_field;
  logic [1:0][10:0] length;
  logic [1:0][63:0] address;
  logic             last_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      read[slot] = window[slot][0][7:6] == 2'b00 && window[slot][0][4:0] == 5'b00000;
      write[slot] = window[slot][0][7:6] == 2'b01 && window[slot][0][4:0] == 5'b00000;
      completion_type[slot] = window[slot][0][7:5] == 3'b010 && window[slot][0][4:0] == 5'b01010;
      digest[slot] = window[slot][0][23];
      length_field[slot] = {window[slot][0][17:16], window[slot][0][31:24]};
      length[slot] = (length_field[slot] == 10'd0) ? 11'd1024 : {1'b0, length_field[slot]};
      if (window[slot][0][5])
        address[slot] = {swap_bytes(window[slot][2]), swap_bytes(window[slot][3])};
      else
        address[slot] = {32'd0, swap_bytes(window[slot][2])};
    end
  end

  assign last_slot = window_valid[1];

  if (!UPSTREAM) begin : g_down

    // Match doorbells while the window forms, so that decode reads only registered flags
    logic [1:0]       match_hit;
    logic [1:0]       match_bad;
    logic [1:0][4:0]  match_queue;
    logic [1:0]       match_cq;
    logic [1:0][63:0] match_address;
    logic [1:0][9:0]  match_index;
    logic [1:0]       match_aligned;
    logic [1:0]       match_candidate;
    logic [1:0]       match_in_range;
    logic [1:0]       doorbell_hit;
    logic [1:0]       doorbell_bad;
    logic [1:0][4:0]  doorbell_queue;
    logic [1:0]       doorbell_cq;

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        if (window_next[slot][0][5])
          match_address[slot] = {swap_bytes(window_next[slot][2]), swap_bytes(window_next[slot][3])};
        else
          match_address[slot] = {32'd0, swap_bytes(window_next[slot][2])};
        match_index[slot] = match_address[slot][11:2] >> cfg_dstrd;
        case (cfg_dstrd)
          2'd0: match_aligned[slot] = 1'b1;
          2'd1: match_aligned[slot] = match_address[slot][2] == 1'b0;
          2'd2: match_aligned[slot] = match_address[slot][3:2] == 2'b00;
          default: match_aligned[slot] = match_address[slot][4:2] == 3'b000;
        endcase
        match_in_range[slot] = int'(match_index[slot][9:1]) < QUEUE_PAIRS;
        match_candidate[slot] = window_next[slot][0][7:6] == 2'b01 && window_next[slot][0][4:0] == 5'b00000
                             && {window_next[slot][0][17:16], window_next[slot][0][31:24]} == 10'd1
                             && match_address[slot][63:12] == cfg_db_page[63:12];
        match_hit[slot] = match_candidate[slot] && match_aligned[slot] && match_in_range[slot];
        match_bad[slot] = match_candidate[slot] && !(match_aligned[slot] && match_in_range[slot]);
        match_queue[slot] = match_index[slot][5:1];
        match_cq[slot] = match_index[slot][0];
      end
    end

    always_ff @(posedge clk) begin
      doorbell_hit <= match_hit;
      doorbell_bad <= match_bad;
      doorbell_queue <= match_queue;
      doorbell_cq <= match_cq;
    end

    // Read the tag log while the window forms, so that the entry arrives with the window
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        tag_read_valid[slot] = window_load[slot] && window_next[slot][0][7:5] == 3'b010 && window_next[slot][0][4:0] == 5'b01010;
        tag_read_tag[slot] = window_next[slot][2][23:16];
      end
    end

    // Check completions against their tags and place them in their requests
    logic [1:0]            completion;
    logic [1:0]            walk;
    logic [1:0]            fits;
    logic [1:0][11:0]      byte_count;
    logic [1:0][10:0]      count_words;
    logic [1:0]            short_valid;
    logic [1:0]            short_entries;
    logic [1:0]            unknown;
    logic                  start_valid;
    logic [1:0]            walk_valid;
    event_t [1:0]          walk_events;
    logic [1:0]            short_event_valid;
    event_t [1:0]          short_events;
    logic                  walk_partial;
    logic [1:0]            doorbell_valid;
    event_t [1:0]          doorbell_events;
    ev_doorbell_t [1:0]    doorbell_payload;

    // A walked completion is taken even when its last beat is errored, and each event checks its own last word
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        completion[slot] = window_valid[slot] && completion_type[slot];
        walk[slot] = completion[slot] && tag_walk[slot];
        unknown[slot] = completion[slot] && !window_bad[slot] && (tag_unresolved[slot] || tag_lost[slot]);
        fits[slot] = length[slot] < 11'd5 || (length[slot] == 11'd5 && !digest[slot]);
        byte_count[slot] = {window[slot][1][19:16], window[slot][1][31:24]};
        count_words[slot] = (byte_count[slot] == 12'd0) ? 11'd1024 : {1'b0, byte_count[slot][11:2]};
        short_valid[slot] = walk[slot] && fits[slot] && tag_list[slot];
        short_entries[slot] = walk[slot] && fits[slot] && !tag_list[slot];
      end
    end

    assign start_valid = walk[last_slot] && !fits[last_slot] && !window_bad[last_slot];

    nct_lnk_walk u_walk (
      .clk              (clk),
      .flush            (flush),
      .start_valid      (start_valid),
      .start_timestamp  (window_timestamp),
      .start_window     (window[last_slot]),
      .start_bad_words  (window_bad_words[last_slot]),
      .start_length     (length[last_slot]),
      .start_list       (tag_list[last_slot]),
      .start_sgl        (tag_sgl[last_slot]),
      .start_queue      (tag_queue[last_slot]),
      .start_command    (tag_command[last_slot]),
      .start_base       (tag_start[last_slot]),
      .start_words      (count_words[last_slot]),
      .next_start       (|window_valid),
      .chunk_valid      (chunk_valid),
      .chunk            (chunk),
      .chunk_last       (chunk_last),
      .chunk_bad_words  (chunk_bad_words),
      .short_valid      (short_valid),
      .short_timestamp  (window_timestamp),
      .short_window     (window),
      .short_bad_words  (window_bad_words),
      .short_length     (length),
      .short_sgl        (tag_sgl),
      .short_queue      (tag_queue),
      .short_command    (tag_command),
      .walk_valid       (walk_valid),
      .walk_events      (walk_events),
      .short_event_valid(short_event_valid),
      .short_events     (short_events),
      .partial          (walk_partial),
      .active           (walk_active),
      .active_timestamp (walk_timestamp),
      .active_bound     (walk_bound)
    );

    // Doorbell events
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        doorbell_valid[slot] = window_valid[slot] && !window_bad[slot] && doorbell_hit[slot];
        doorbell_payload[slot] = '0;
        doorbell_payload[slot].value = window[slot][0][5] ? window[slot][4][15:0] : window[slot][3][15:0];
        doorbell_payload[slot].queue = doorbell_queue[slot];
        doorbell_payload[slot].is_cq = doorbell_cq[slot];
        doorbell_events[slot].kind = EV_DOORBELL;
        doorbell_events[slot].timestamp = window_timestamp;
        doorbell_events[slot].payload = doorbell_payload[slot];
      end
    end

    // The walked completion is older than the starts in the window
    always_comb begin
      event_valid[0] = walk_valid[0];
      event_valid[1] = walk_valid[1];
      events[0] = walk_events[0];
      events[1] = walk_events[1];
      for (int slot = 0; slot < 2; slot++) begin
        event_valid[slot + 2] = doorbell_valid[slot] || short_event_valid[slot];
        events[slot + 2] = doorbell_valid[slot] ? doorbell_events[slot] : short_events[slot];
      end
    end

    assign unknown_completions = 2'(unknown[0]) + 2'(unknown[1]);
    assign partial_completions = 2'(short_entries[0]) + 2'(short_entries[1]) + 2'(walk_partial);
    assign ignored_doorbells = 2'(window_valid[0] && !window_bad[0] && doorbell_bad[0]) + 2'(window_valid[1] && !window_bad[1] && doorbell_bad[1]);

    // Nothing is requested downstream
    assign request_valid = '0;
    assign request_write = '0;
    assign request_page = '0;
    assign request_force_miss = '0;
    assign request_address = '0;
    assign request_tag = '0;
    assign request_length = '0;
    assign request_cqe = '0;
    assign request_needs_slot = '0;
    assign request_needs_walk = '0;
    assign pending_valid = '0;
    assign pending_tag = '0;
    assign pending_unknown = '0;
    assign payload_valid = 1'b0;
    assign payload_slot = '0;
    assign payload_write = '0;
    assign payload_data = '0;
    assign payload_done = 1'b0;
    assign payload_bad = 1'b0;

    logic unused_inputs;
    assign unused_inputs = ^{request_accepted, request_slot, window_next, window, cfg_db_page[11:0], read, write, address, match_address[1][1:0], match_address[0][1:0]};

  end else begin : g_up

    // Requests from the window of each start
    logic [1:0][8:0]  entries;
    logic [1:0]       needs_slot;
    logic [1:0]       long_tlp;

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        request_length[slot] = length[slot];
        entries[slot] = length[slot][10:2];
        needs_slot[slot] = write[slot] && entries[slot] != 9'd0;
        long_tlp[slot] = window[slot][0][5] ? length[slot] > 11'd4 || (length[slot] == 11'd4 && digest[slot])
                                            : length[slot] > 11'd5 || (length[slot] == 11'd5 && digest[slot]);
        request_valid[slot] = window_valid[slot] && !window_bad[slot] && (read[slot] || write[slot]);
        request_write[slot] = write[slot];
        request_page[slot] = address[slot][55:12];
        request_force_miss[slot] = |address[slot][63:56];
        request_address[slot] = address[slot][11:2];
        request_tag[slot] = window[slot][1][23:16];
        request_cqe[slot] = window[slot][0][5] ? {window[slot][7], window[slot][6]} : {window[slot][6], window[slot][5]};
        request_needs_slot[slot] = needs_slot[slot];
        request_needs_walk[slot] = needs_slot[slot] && long_tlp[slot] && (slot == 1 || !window_valid[1]);
        pending_valid[slot] = window_valid[slot] && !window_bad[slot] && read[slot];
        pending_tag[slot] = request_tag[slot];
        pending_unknown[slot] = !request_accepted[slot];
      end
    end

    // Follow the last write of the window to its end, for entries 1 to 3 and for its error flag
    logic       track_valid;
    logic [3:0] track_slot;
    logic       track_four_word;
    logic [2:0] track_count;
    logic [1:0] track_chunk;
    logic       track_start;
    logic       take_chunk;

    assign track_start = request_valid[last_slot] && request_needs_walk[last_slot] && request_accepted[last_slot];
    assign take_chunk = track_valid && chunk_valid;

    assign payload_valid = track_valid && (take_chunk || (|window_valid));
    assign payload_slot = track_slot;
    assign payload_done = !take_chunk || chunk_last || (|window_valid);
    assign payload_bad = take_chunk && chunk_last && (|chunk_bad_words);

    always_comb begin
      payload_write = '0;
      if (take_chunk && track_chunk == 2'd1) begin
        payload_write[0] = track_count >= 3'd2;
        payload_write[1] = track_count >= 3'd3;
      end
      if (take_chunk && track_chunk == 2'd2)
        payload_write[2] = track_count == 3'd4;
      payload_data[0] = track_four_word ? {chunk[3], chunk[2]} : {chunk[2], chunk[1]};
      payload_data[1] = track_four_word ? {chunk[7], chunk[6]} : {chunk[6], chunk[5]};
      payload_data[2] = track_four_word ? {chunk[3], chunk[2]} : {chunk[2], chunk[1]};
    end

    always_ff @(posedge clk) begin
      if (flush)
        track_valid <= 1'b0;
      else if (track_start)
        track_valid <= 1'b1;
      else if (payload_valid && payload_done)
        track_valid <= 1'b0;
      if (track_start) begin
        track_slot <= request_slot[last_slot];
        track_four_word <= window[last_slot][0][5];
        track_count <= (entries[last_slot] >= 9'd4) ? 3'd4 : entries[last_slot][2:0];
        track_chunk <= 2'd1;
      end else if (take_chunk && track_chunk != 2'd3) begin
        track_chunk <= track_chunk + 2'd1;
      end
    end

    // Nothing is read or emitted upstream
    assign tag_read_valid = '0;
    assign tag_read_tag = '0;
    assign event_valid = '0;
    assign events = '0;
    assign unknown_completions = '0;
    assign partial_completions = '0;
    assign ignored_doorbells = '0;
    assign walk_active = 1'b0;
    assign walk_timestamp = '0;
    assign walk_bound = '0;

    logic unused_inputs;
    assign unused_inputs = ^{cfg_db_page, cfg_dstrd, window_load, window_next, window_timestamp, window_bad_words, tag_unresolved, tag_walk, tag_lost,
                             tag_list, tag_sgl, tag_queue, tag_command, tag_start, chunk[4], chunk[0], window, completion_type, address[1][1:0], address[0][1:0]};

  end

endmodule
