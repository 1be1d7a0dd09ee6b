// Completion payload walker

module nct_lnk_walk
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  start_valid,
  input  logic [31:0]           start_timestamp,
  input  logic [7:0][31:0]      start_window,
  input  logic [7:0]            start_bad_words,
  input  logic [10:0]           start_length,
  input  logic                  start_list,
  input  logic                  start_sgl,
  input  logic [4:0]            start_queue,
  input  logic [9:0]            start_command,
  input  logic [13:0]           start_base,
  input  logic [10:0]           start_words,
  input  logic                  next_start,
  input  logic                  chunk_valid,
  input  logic [7:0][31:0]      chunk,
  input  logic                  chunk_last,
  input  logic [7:0]            chunk_bad_words,
  input  logic [1:0]            short_valid,
  input  logic [31:0]           short_timestamp,
  input  logic [1:0][7:0][31:0] short_window,
  input  logic [1:0][7:0]       short_bad_words,
  input  logic [1:0][10:0]      short_length,
  input  logic [1:0]            short_sgl,
  input  logic [1:0][4:0]       short_queue,
  input  logic [1:0][9:0]       short_command,
  output logic [1:0]            walk_valid,
  output event_t [1:0]          walk_events,
  output logic [1:0]            short_event_valid,
  output event_t [1:0]          short_events,
  output logic                  partial,
  output logic                  active,
  output logic [31:0]           active_timestamp,
  output logic [7:0]            active_bound
);

  // Walk state, with the flags of the coming chunk in flops so that the event valids start from them
  logic               list;
  logic               sgl;
  logic [4:0]         queue;
  logic [9:0]         command;
  logic [31:0]        timestamp;
  logic [10:0]        length;
  logic [7:0]         chunk_index;
  logic [7:0]         last_chunk;
  logic [7:0][31:0]   history;
  logic [1:0]         history_bad;
  logic signed [11:0] remaining;

  // Submission entry tracking
  logic [7:0]         entry_select;
  logic [1:0]         entry_wait;
  logic               entry_emit;
  logic [9:0]         slot;
  logic [31:0]        word0;
  logic [31:0]        word6;
  logic               partial_check;
  logic               partial_phase;
  logic [3:0]         skip;

  logic [3:0]         start_skip;
  logic [3:0]         start_phase;
  logic               slot_load;
  logic [13:0]        slot_base;
  logic [10:0]        slot_words;
  logic [13:0]        slot_position;
  logic [5:0]         start_end_word;
  logic [11:0]        start_last_word;
  logic               take_chunk;
  logic               final_chunk;
  logic               lane_fits;
  logic               group_ready;
  logic               tail_ready;
  logic [15:0][31:0]  view;
  logic [7:0][31:0]   group_words;
  logic [7:0][31:0]   tail_words;
  logic [3:0]         group_available;
  logic [3:0]         tail_available;
  logic               capture;
  logic               entry_full;
  logic               entry_ready;
  logic [31:0]        word7;
  logic [31:0]        word8;
  logic [31:0]        word9;
  logic [31:0]        word12;
  ev_sqe_t            sqe;
  logic [1:0][7:0][31:0] short_words;
  logic [1:0][3:0]    short_available;
  logic [1:0]         short_bad;

  // Word that ends each event: history word 4 or 6 or chunk word 0 or 2 for a group, chunk word 4 or 6
  // for the tail. History keeps the errored flags of its words 4 and 6 only.
  logic [3:0]         group_end;
  logic               tail_end_high;
  logic               group_bad;
  logic               tail_bad;
  logic               entry_bad;

  // Take a list entry group of up to eight words
  function automatic event_t list_event(
    input logic [7:0][31:0] words,
    input logic [3:0]       available,
    input logic             sgl_list,
    input logic [4:0]       list_queue,
    input logic [9:0]       list_command,
    input logic [31:0]      list_timestamp
  );
    ev_prp_t prp;
    ev_sgl_t descriptors;
    prp = '0;
    descriptors = '0;
    prp.page0 = {words[1][23:0], words[0][31:12]};
    prp.page1 = {words[3][23:0], words[2][31:12]};
    prp.page2 = {words[5][23:0], words[4][31:12]};
    prp.page3 = {words[7][23:0], words[6][31:12]};
    prp.cmd = list_command;
    prp.queue = list_queue;
    for (int entry = 0; entry < 4; entry++)
      prp.entry_valid[entry] = available >= 4'(2 * entry + 2);
    descriptors.desc0.address = {words[1], words[0]};
    descriptors.desc0.length = words[2];
    descriptors.desc0.desc_type = words[3][31:28];
    descriptors.desc1.address = {words[5], words[4]};
    descriptors.desc1.length = words[6];
    descriptors.desc1.desc_type = words[7][31:28];
    descriptors.cmd = list_command;
    descriptors.queue = list_queue;
    descriptors.desc_valid[0] = available >= 4'd4;
    descriptors.desc_valid[1] = available >= 4'd8;
    list_event.timestamp = list_timestamp;
    if (sgl_list) begin
      list_event.kind = EV_SGL;
      list_event.payload = descriptors;
    end else begin
      list_event.kind = EV_PRP;
      list_event.payload = prp;
    end
  endfunction

  // Pick a word at a fixed distance from the one-hot lane
  function automatic logic [31:0] pick_word(
    input logic [15:0][31:0] words,
    input logic [7:0]        select,
    input int                offset
  );
    pick_word = '0;
    for (int position = 0; position < 8; position++)
      pick_word = pick_word | (words[position + offset] & {32{select[position]}});
  endfunction

  // Limit a signed word count to one group
  function automatic logic [3:0] group_count(input logic signed [11:0] words);
    if (words <= 12'sd0)
      group_count = 4'd0;
    else if (words >= 12'sd8)
      group_count = 4'd8;
    else
      group_count = words[3:0];
  endfunction

  // Find the group word that ends the last whole entry or descriptor, as a one-hot of words 1, 3, 5 and 7
  function automatic logic [3:0] group_last(input logic [3:0] available, input logic sgl_list);
    if (sgl_list)
      group_last = (available >= 4'd8) ? 4'b1000 : 4'b0010;
    else if (available >= 4'd8)
      group_last = 4'b1000;
    else if (available >= 4'd6)
      group_last = 4'b0100;
    else if (available >= 4'd4)
      group_last = 4'b0010;
    else
      group_last = 4'b0001;
  endfunction

  // Place the first whole submission entry from the completion position
  // The entry phase needs only the low bits at once. The slot takes the full
  // difference a cycle later, because the tag-log read that gives the base
  // leaves no time for a 14-bit subtraction in the start cycle.
  assign start_phase = start_base[3:0] - start_words[3:0];
  assign start_skip = ~start_phase;
  assign slot_position = slot_base - {3'd0, slot_words};
  assign start_end_word = 6'd18 + {2'b00, start_skip};
  assign start_last_word = {1'b0, start_length} + 12'd2;

  // Assemble the groups of this chunk
  assign take_chunk = active && chunk_valid;
  assign view = {chunk, history};

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      group_words[word] = history[word + 3];
      tail_words[word] = chunk[word + 3];
    end
    for (int word = 5; word < 8; word++) begin
      group_words[word] = chunk[word - 5];
      tail_words[word] = 32'd0;
    end
  end

  assign group_available = group_count(remaining);
  assign tail_available = group_count(remaining - 12'sd8);

  // Submission entries alternate a capture chunk and an emit chunk
  assign capture = !list && entry_wait == 2'd0 && !entry_emit;
  assign entry_full = !final_chunk || lane_fits;
  assign entry_ready = !list && entry_wait == 2'd0 && entry_emit && entry_full;

  // Words 7 to 12 of the entry whose last word is in this chunk
  assign word7 = pick_word(view, entry_select, 0);
  assign word8 = pick_word(view, entry_select, 1);
  assign word9 = pick_word(view, entry_select, 2);
  assign word12 = pick_word(view, entry_select, 5);

  // Drop an event whose last word lies in the errored last beat
  assign group_bad = (group_end[0] && history_bad[0]) || (group_end[1] && history_bad[1])
                  || (group_end[2] && chunk_bad_words[0]) || (group_end[3] && chunk_bad_words[2]);
  assign tail_bad = tail_end_high ? chunk_bad_words[6] : chunk_bad_words[4];
  assign entry_bad = |(entry_select & chunk_bad_words);

  always_comb begin
    sqe = '0;
    sqe.opcode = word0[7:0];
    sqe.psdt = word0[15:14];
    sqe.cid = word0[31:16];
    sqe.dptr1 = {word7, word6};
    sqe.dptr2 = {word9, word8};
    sqe.nlb = word12[15:0];
    sqe.queue = queue;
    sqe.slot = slot;
    walk_valid[0] = take_chunk && (list ? group_ready && !group_bad : entry_ready && !entry_bad);
    walk_valid[1] = take_chunk && list && final_chunk && tail_ready && !tail_bad;
    walk_events[1] = list_event(tail_words, tail_available, sgl, queue, command, timestamp);
    if (list) begin
      walk_events[0] = list_event(group_words, group_available, sgl, queue, command, timestamp);
    end else begin
      walk_events[0].kind = EV_SQE;
      walk_events[0].timestamp = timestamp;
      walk_events[0].payload = sqe;
    end
  end

  // Completions that fit in their first window
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      for (int word = 0; word < 5; word++)
        short_words[index][word] = short_window[index][word + 3];
      for (int word = 5; word < 8; word++)
        short_words[index][word] = 32'd0;
      short_available[index] = group_count({1'b0, short_length[index]});
      short_bad[index] = (short_available[index] >= 4'd4) ? short_bad_words[index][6] : short_bad_words[index][4];
      short_event_valid[index] = short_valid[index] && !short_bad[index] && short_available[index] >= (short_sgl[index] ? 4'd4 : 4'd2);
      short_events[index] = list_event(short_words[index], short_available[index], short_sgl[index], short_queue[index], short_command[index], short_timestamp);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      active <= 1'b0;
      partial_check <= 1'b0;
    end else begin
      partial_check <= start_valid && !start_list;
      if (start_valid)
        active <= 1'b1;
      else if (next_start || (take_chunk && (final_chunk || chunk_last)))
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      list <= start_list;
      sgl <= start_sgl;
      queue <= start_queue;
      command <= start_command;
      timestamp <= start_timestamp;
      length <= start_length;
      chunk_index <= 8'd1;
      last_chunk <= start_last_word[10:3];
      // Words 0 to 2 hold the completion header, which no entry or list group reads
      history[7:3] <= start_window[7:3];
      history_bad <= {start_bad_words[6], start_bad_words[4]};
      remaining <= {1'b0, start_length};
      final_chunk <= start_last_word[10:3] == 8'd1;
      lane_fits <= start_end_word[2:0] <= start_last_word[2:0];
      group_ready <= start_length >= (start_sgl ? 11'd4 : 11'd2);
      tail_ready <= start_length >= (start_sgl ? 11'd12 : 11'd10);
      group_end <= group_last(group_count({1'b0, start_length}), start_sgl);
      tail_end_high <= start_sgl || start_length >= 11'd12;
      entry_select <= 8'd1 << start_end_word[2:0];
      entry_wait <= 2'(start_end_word[5:3] - 3'd2);
      entry_emit <= 1'b0;
      slot_base <= start_base;
      slot_words <= start_words;
      partial_phase <= start_phase != 4'hF;
      skip <= start_skip;
    end else if (take_chunk) begin
      chunk_index <= chunk_index + 1'b1;
      history <= chunk;
      history_bad <= {chunk_bad_words[6], chunk_bad_words[4]};
      remaining <= remaining - 12'sd8;
      final_chunk <= chunk_index + 8'd1 == last_chunk;
      group_ready <= remaining - 12'sd8 >= (sgl ? 12'sd4 : 12'sd2);
      tail_ready <= remaining - 12'sd8 >= (sgl ? 12'sd12 : 12'sd10);
      group_end <= group_last(group_count(remaining - 12'sd8), sgl);
      tail_end_high <= sgl || remaining - 12'sd8 >= 12'sd12;
      if (!list) begin
        if (entry_wait != 2'd0)
          entry_wait <= entry_wait - 1'b1;
        else
          entry_emit <= !entry_emit;
      end
      if (capture) begin
        word0 <= pick_word(view, entry_select, 1);
        word6 <= pick_word(view, entry_select, 7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush)
      slot_load <= 1'b0;
    else
      slot_load <= start_valid;
  end

  always_ff @(posedge clk) begin
    if (slot_load)
      slot <= slot_position[13:4] + 10'(take_chunk && entry_ready);
    else if (take_chunk && entry_ready)
      slot <= slot + 1'b1;
  end

  // Count a completion that starts or ends inside an entry
  assign partial = partial_check && (partial_phase || {7'd0, skip} > length || (length[3:0] - skip) != 4'd0);

  assign active_timestamp = timestamp;

  // Events that the walk can still give, at most
  logic [11:0] words_left;

  assign words_left = remaining[11] ? 12'd0 : remaining;
  assign active_bound = list ? 8'((words_left + 12'd7) >> 3) : 8'(((words_left + 12'd15) >> 4) + 12'd1);

  logic unused_bits;
  assign unused_bits = ^{slot_position[3:0], word0[13:8], word12[31:16], start_last_word[11], start_window[2:0],
                         start_bad_words[7], start_bad_words[5], start_bad_words[3:0], short_bad_words[1][7], short_bad_words[1][5],
                         short_bad_words[1][3:0], short_bad_words[0][7], short_bad_words[0][5], short_bad_words[0][3:0]};

endmodule
