// Event queue with several push ports and two heads

module nct_lnk_queue #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4,
  parameter int PORTS = 1
) (
  input  logic                        clk,
  input  logic                        flush,
  input  logic [PORTS-1:0]            push_valid,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  output logic [PORTS-1:0]            push_accepted,
  input  logic [1:0]                  pop_count,
  output logic [1:0]                  head_valid,
  output logic [1:0][WIDTH-1:0]       head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 2;

  logic [DEPTH-1:0][WIDTH-1:0]      entries;
  logic [DEPTH-1:0][WIDTH-1:0]      filled;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            count_next;
  logic [COUNT_BITS-1:0]            accepted_count;
  logic [PORTS-1:0][COUNT_BITS-1:0] position;

  // Accept pushes in port order while there is room. The pops of this cycle make no room, so that
  // acceptance and placement stay off the merge decision.
  always_comb begin
    accepted_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      position[port] = count + accepted_count;
      push_accepted[port] = push_valid[port] && (count + accepted_count < COUNT_BITS'(DEPTH));
      if (push_accepted[port])
        accepted_count = accepted_count + 1'b1;
    end
  end

  // Place the pushes behind the entries held, then shift out the pops last. Entry 0 is the oldest,
  // so both heads come straight from flops.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      filled[index] = entries[index];
      for (int port = 0; port < PORTS; port++)
        if (push_accepted[port] && position[port] == COUNT_BITS'(index))
          filled[index] = push_data[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop_count == 2'd2 && index + 2 < DEPTH)
        entries[index] <= filled[index + 2];
      else if (pop_count == 2'd1 && index + 1 < DEPTH)
        entries[index] <= filled[index + 1];
      else
        entries[index] <= filled[index];
    end
  end

  // Keep the head flags in flops of their own, so that the merge starts from them
  assign count_next = count + accepted_count - COUNT_BITS'(pop_count);

  // Work out the head flags for each pop count ahead of the pops, which come late in the cycle
  logic [COUNT_BITS-1:0] count_accepted;
  logic [3:0][1:0]       head_valid_after;

  assign count_accepted = count + accepted_count;

  always_comb begin
    for (int popped = 0; popped < 4; popped++)
      head_valid_after[popped] = {count_accepted > COUNT_BITS'(popped + 1), count_accepted > COUNT_BITS'(popped)};
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      count <= '0;
      head_valid <= '0;
    end else begin
      count <= count_next;
      head_valid <= head_valid_after[pop_count];
    end
  end

  assign head_data = {entries[1], entries[0]};

endmodule
