// Order of the downstream events between their two queues

module nct_lnk_order #(
  parameter int DEPTH = 128
) (
  input  logic       clk,
  input  logic       flush,
  input  logic [3:0] push_valid,
  input  logic [3:0] push_data,
  input  logic [1:0] pop_count,
  output logic [1:0] head_valid,
  output logic [1:0] head_data
);

  localparam int PLACE_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]      entries;
  logic [PLACE_BITS-1:0] head;
  logic [PLACE_BITS-1:0] tail;
  logic [PLACE_BITS:0]   count;
  logic [PLACE_BITS:0]   count_next;
  logic [2:0]            pushed;
  logic [3:0]            packed_data;
  logic [3:0]            ahead;

  // Pack the pushes in port order
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    packed_data = '0;
    for (int port = 0; port < 4; port++) begin
      if (push_valid[port]) begin
        packed_data[rank[1:0]] = push_data[port];
        rank = rank + 3'd1;
      end
    end
    pushed = rank;
  end

  // Write the four places at the tail in every cycle, so that the enables come from the tail alone.
  // Places past the pushes are written again before they are read, since the ring holds four more
  // places than the events it can hold.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++)
      entries[PLACE_BITS'(tail + PLACE_BITS'(slot))] <= packed_data[slot];
  end

  // Read the four places from the head, and those just written where the ring holds fewer
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (count > (PLACE_BITS + 1)'(slot))
        ahead[slot] = entries[PLACE_BITS'(head + PLACE_BITS'(slot))];
      else
        ahead[slot] = packed_data[2'(slot - int'(count))];
    end
  end

  assign count_next = count + (PLACE_BITS + 1)'(pushed) - (PLACE_BITS + 1)'(pop_count);

  // Work out the head flags for each pop count ahead of the pops, which come late in the cycle
  logic [PLACE_BITS:0] count_pushed;
  logic [3:0][1:0]     head_valid_after;

  assign count_pushed = count + (PLACE_BITS + 1)'(pushed);

  always_comb begin
    for (int popped = 0; popped < 4; popped++)
      head_valid_after[popped] = {count_pushed > (PLACE_BITS + 1)'(popped + 1), count_pushed > (PLACE_BITS + 1)'(popped)};
  end

  // Keep both heads in flops
  always_ff @(posedge clk) begin
    if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      head_valid <= '0;
    end else begin
      head <= head + PLACE_BITS'(pop_count);
      tail <= tail + PLACE_BITS'(pushed);
      count <= count_next;
      head_valid <= head_valid_after[pop_count];
    end
  end

  always_ff @(posedge clk) begin
    case (pop_count)
      2'd0: head_data <= ahead[1:0];
      2'd1: head_data <= ahead[2:1];
      default: head_data <= ahead[3:2];
    endcase
  end

endmodule
