// TLP start alignment

module nct_lnk_align (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  beat_valid,
  input  logic [7:0][31:0]      beat_data,
  input  logic [1:0]            beat_sop,
  input  logic [1:0][2:0]       beat_start_position,
  input  logic [1:0][7:0]       beat_start_select,
  input  logic [1:0]            beat_closed,
  input  logic                  beat_end,
  input  logic [2:0]            beat_end_position,
  input  logic                  beat_err,
  input  logic [31:0]           beat_timestamp,
  output logic [1:0]            window_load,
  output logic [1:0][7:0][31:0] window_next,
  output logic [1:0]            window_valid,
  output logic [1:0]            window_bad,
  output logic [1:0][7:0]       window_bad_words,
  output logic [1:0][7:0][31:0] window,
  output logic [31:0]           window_timestamp,
  output logic                  chunk_valid,
  output logic [7:0][31:0]      chunk,
  output logic                  chunk_last,
  output logic [7:0]            chunk_bad_words,
  output logic                  held_valid,
  output logic [31:0]           held_timestamp
);

  // Previous beat and the work still waiting in it
  logic                  previous_valid;
  logic [7:0][31:0]      previous_data;
  logic [1:0]            previous_sop;
  logic [1:0][2:0]       previous_start_position;
  logic [1:0][7:0]       previous_start_select;
  logic [1:0]            previous_closed;
  logic                  previous_end;
  logic                  previous_err;
  logic [31:0]           previous_timestamp;
  logic [1:0]            pending_start;
  logic                  pending_chunk;
  logic                  chunk_closed;

  // TLP still open at the start of the previous beat
  logic                  open_valid;
  logic [7:0]            open_select;
  logic [2:0]            open_position;

  logic [15:0][31:0]     view;
  logic [7:0][31:0]      chunk_next;
  logic                  chunk_load;
  logic                  last_slot;
  logic                  opens;
  logic                  next_open_valid;
  logic [7:0]            next_open_select;
  logic [2:0]            next_open_position;
  logic                  next_chunk_exists;
  logic                  next_chunk_closed;
  logic [1:0]            window_bad_next;
  logic [1:0][7:0]       window_bad_words_next;
  logic                  chunk_last_next;
  logic [7:0]            chunk_bad_words_next;

  assign view = {beat_data, previous_data};

  // Select eight words behind each start and behind the open TLP
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < 8; word++) begin
        window_next[slot][word] = '0;
        for (int position = 0; position < 8; position++)
          window_next[slot][word] = window_next[slot][word] | (view[position + word] & {32{previous_start_select[slot][position]}});
      end
    end
    for (int word = 0; word < 8; word++) begin
      chunk_next[word] = '0;
      for (int position = 0; position < 8; position++)
        chunk_next[word] = chunk_next[word] | (view[position + word] & {32{open_select[position]}});
    end
  end

  // Send a start or a chunk once all its words are in view
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      window_load[slot] = previous_valid && pending_start[slot] && (beat_valid || previous_closed[slot]);
  end

  assign chunk_load = previous_valid && pending_chunk && (beat_valid || chunk_closed);

  // Find the TLP that stays open into the next beat
  assign last_slot = previous_sop[1];
  assign opens = (|previous_sop) && !previous_closed[last_slot];

  always_comb begin
    next_open_valid = open_valid;
    next_open_select = open_select;
    next_open_position = open_position;
    if (previous_valid) begin
      if (|previous_sop)
        next_open_valid = opens;
      else if (previous_end)
        next_open_valid = 1'b0;
      if (opens) begin
        next_open_select = previous_start_select[last_slot];
        next_open_position = previous_start_position[last_slot];
      end
    end
  end

  // An open TLP gives a chunk when it still has words at or beyond its start position
  assign next_chunk_exists = next_open_valid && (!beat_end || beat_end_position >= next_open_position);
  assign next_chunk_closed = next_open_valid && beat_end && beat_end_position >= next_open_position;

  always_ff @(posedge clk) begin
    if (flush) begin
      previous_valid <= 1'b0;
      pending_start <= '0;
      pending_chunk <= 1'b0;
      open_valid <= 1'b0;
    end else if (beat_valid) begin
      previous_valid <= 1'b1;
      pending_start <= beat_sop;
      pending_chunk <= next_chunk_exists;
      open_valid <= next_open_valid;
    end else begin
      pending_start <= pending_start & ~window_load;
      pending_chunk <= pending_chunk && !chunk_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous_data <= beat_data;
      previous_sop <= beat_sop;
      previous_start_position <= beat_start_position;
      previous_start_select <= beat_start_select;
      previous_closed <= beat_closed;
      previous_end <= beat_end;
      previous_err <= beat_err;
      previous_timestamp <= beat_timestamp;
      chunk_closed <= next_chunk_closed;
      open_select <= next_open_select;
      open_position <= next_open_position;
    end
  end

  // Register the windows and the chunk
  always_ff @(posedge clk) begin
    if (flush) begin
      window_valid <= '0;
      chunk_valid <= 1'b0;
    end else begin
      window_valid <= window_load;
      chunk_valid <= chunk_load;
    end
  end

  // A TLP that ends within its window or chunk takes the error flag of the beat where it ends
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      window_bad_next[slot] = previous_closed[slot] ? previous_err
                            : beat_valid && beat_end && beat_end_position < previous_start_position[slot] && beat_err;
  end

  assign chunk_last_next = chunk_closed || (beat_valid && beat_end && beat_end_position < open_position);

  // Mark the words that lie in the errored last beat of their TLP. The words of a window or chunk
  // at and above 8 minus its start position come from the newer beat.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      for (int slot = 0; slot < 2; slot++)
        window_bad_words_next[slot][word] = previous_closed[slot] ? previous_err
                                          : beat_valid && beat_end && beat_err && 4'(previous_start_position[slot]) + 4'(word) >= 4'd8;
      chunk_bad_words_next[word] = chunk_closed ? previous_err
                                 : beat_valid && beat_end && beat_err && 4'(open_position) + 4'(word) >= 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
    window_bad <= window_bad_next;
    window_bad_words <= window_bad_words_next;
    window_timestamp <= previous_timestamp;
    chunk <= chunk_next;
    chunk_last <= chunk_last_next;
    chunk_bad_words <= chunk_bad_words_next;
  end

  assign held_valid = previous_valid && ((|pending_start) || pending_chunk);
  assign held_timestamp = previous_timestamp;

endmodule
