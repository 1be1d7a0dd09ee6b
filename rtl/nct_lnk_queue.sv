// Event queue with several push ports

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
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic                        waiting
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 2;

  logic [DEPTH-1:0][WIDTH-1:0]        entries;
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [COUNT_BITS-1:0]              count;
  logic [COUNT_BITS-1:0]              accepted_count;
  logic [PORTS-1:0][POINTER_BITS-1:0] position;
  logic                               head_load;

  // Accept pushes in port order while there is room
  always_comb begin
    accepted_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      position[port] = write_pointer + accepted_count[POINTER_BITS-1:0];
      push_accepted[port] = push_valid[port] && (count + accepted_count < COUNT_BITS'(DEPTH));
      if (push_accepted[port])
        accepted_count = accepted_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++)
      if (push_accepted[port])
        entries[position[port]] <= push_data[port];
  end

  // Keep the oldest entry in a register of its own, so that the reader starts from a flop
  assign head_load = (!head_valid || pop) && count != '0;

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + accepted_count[POINTER_BITS-1:0];
      read_pointer <= read_pointer + POINTER_BITS'(head_load);
      count <= count + accepted_count - COUNT_BITS'(head_load);
      if (head_load)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= entries[read_pointer];
  end

  assign waiting = count != '0;

endmodule
