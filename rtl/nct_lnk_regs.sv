// Link counters and register read

module nct_lnk_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] timestamp,
  input  logic [1:0]  down_tlps,
  input  logic [1:0]  up_tlps,
  input  logic [1:0]  error_tlps,
  input  logic [1:0]  events_written,
  input  logic [2:0]  events_dropped,
  input  logic [1:0]  lookup_drops,
  input  logic [1:0]  unknown_completions,
  input  logic [1:0]  ignored_doorbells,
  input  logic [1:0]  cache_hits,
  input  logic [1:0]  partial_completions,
  input  logic [7:0]  cqe_excess,
  input  logic        bus_valid,
  input  logic [9:0]  bus_addr,
  output logic        bus_done,
  output logic [31:0] bus_rdata
);

  // Counters in address order from 0x100
  localparam int COUNTERS = 11;
  localparam logic [9:0] FIRST_WORD = 10'h040;
  localparam logic [9:0] TIMESTAMP_WORD = 10'h04B;

  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0][7:0]  increment;
  logic [9:0]                offset;
  logic [3:0]                index;
  logic [15:0]               selected_low;
  logic [15:0]               selected_high;
  logic                      selected_carry;

  // Widest increment of each counter in one cycle
  function automatic int increment_bits(input int counter);
    case (counter)
      4: increment_bits = 3;
      10: increment_bits = 8;
      default: increment_bits = 2;
    endcase
  endfunction

  assign increment[0] = 8'(down_tlps);
  assign increment[1] = 8'(up_tlps);
  assign increment[2] = 8'(error_tlps);
  assign increment[3] = 8'(events_written);
  assign increment[4] = 8'(events_dropped);
  assign increment[5] = 8'(lookup_drops);
  assign increment[6] = 8'(unknown_completions);
  assign increment[7] = 8'(ignored_doorbells);
  assign increment[8] = 8'(cache_hits);
  assign increment[9] = 8'(partial_completions);
  assign increment[10] = cqe_excess;

  // Add one cycle late, and carry into the upper half one cycle later still, so that
  // counting adds no long path. A read adds the carry still on its way.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    localparam int BITS = increment_bits(counter);

    logic [BITS-1:0] increment_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        increment_q <= '0;
        counter_low[counter] <= '0;
        counter_high[counter] <= '0;
        carry[counter] <= 1'b0;
      end else begin
        increment_q <= increment[counter][BITS-1:0];
        {carry[counter], counter_low[counter]} <= {1'b0, counter_low[counter]} + 17'(increment_q);
        counter_high[counter] <= counter_high[counter] + 16'(carry[counter]);
      end
    end
  end

  // Register the request, then answer in the following cycle
  logic       read_valid;
  logic [9:0] read_address;

  always_ff @(posedge clk) begin
    read_valid <= !rst && bus_valid;
    read_address <= bus_addr;
  end

  assign offset = read_address - FIRST_WORD;
  assign index = offset[3:0];

  always_comb begin
    selected_low = '0;
    selected_high = '0;
    selected_carry = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (index == 4'(counter)) begin
        selected_low = counter_low[counter];
        selected_high = counter_high[counter];
        selected_carry = carry[counter];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bus_done <= 1'b0;
    else
      bus_done <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_address == TIMESTAMP_WORD)
        bus_rdata <= timestamp;
      else if (read_address >= FIRST_WORD && offset < 10'(COUNTERS))
        bus_rdata <= {selected_high + 16'(selected_carry), selected_low};
      else
        bus_rdata <= '0;
    end
  end

endmodule
