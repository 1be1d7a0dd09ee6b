// Event queue with an overflow ring behind it

module nct_lnk_spill #(
  parameter int WIDTH = 64,
  parameter int FRONT = 16,
  parameter int BACK = 32
) (
  input  logic                  clk,
  input  logic                  flush,
  input  logic [1:0]            push_valid,
  input  logic [1:0][WIDTH-1:0] push_data,
  output logic [1:0]            push_accepted,
  input  logic [1:0]            pop_count,
  output logic [1:0]            head_valid,
  output logic [1:0][WIDTH-1:0] head_data
);

  localparam int ROWS = BACK / 2;
  localparam int PLACE_BITS = $clog2(BACK);
  localparam int COUNT_BITS = $clog2(BACK + 1);
  localparam int SUM_BITS = PLACE_BITS + 1;

  // Ring of alternate places in two banks, each written once and read once per cycle
  logic [1:0][ROWS-1:0][WIDTH-1:0] entries;
  logic [PLACE_BITS-1:0]           write_place;
  logic [PLACE_BITS-1:0]           write_after;
  logic [PLACE_BITS-1:0]           read_place;
  logic [PLACE_BITS-1:0]           read_after;
  logic [COUNT_BITS-1:0]           count;
  logic [1:0]                      to_ring;
  logic [1:0]                      ring_accepted;
  logic [1:0][WIDTH-1:0]           ring_data;
  logic [1:0]                      ring_write;
  logic [1:0][WIDTH-1:0]           bank_data;
  logic [1:0][PLACE_BITS-2:0]      bank_row;
  logic [1:0][WIDTH-1:0]           bank_read;
  logic [1:0][WIDTH-1:0]           ring_head;
  logic [1:0]                      ring_pop;

  // Front queue, whose heads come from flops
  logic [1:0]            front_valid;
  logic [1:0][WIDTH-1:0] front_data;
  logic [1:0]            front_accepted;

  nct_lnk_queue #(
    .WIDTH(WIDTH),
    .DEPTH(FRONT),
    .PORTS(2)
  ) u_front (
    .clk          (clk),
    .flush        (flush),
    .push_valid   (front_valid),
    .push_data    (front_data),
    .push_accepted(front_accepted),
    .pop_count    (pop_count),
    .head_valid   (head_valid),
    .head_data    (head_data)
  );

  // Step a place, wrapping at the end of the ring
  function automatic logic [PLACE_BITS-1:0] place_after(input logic [PLACE_BITS-1:0] place, input logic [1:0] steps);
    logic [SUM_BITS-1:0] sum;
    sum = SUM_BITS'(place) + SUM_BITS'(steps);
    place_after = (sum >= SUM_BITS'(BACK)) ? PLACE_BITS'(sum - SUM_BITS'(BACK)) : PLACE_BITS'(sum);
  endfunction

  assign write_after = place_after(write_place, 2'd1);
  assign read_after = place_after(read_place, 2'd1);

  // Read the two oldest places of the ring
  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      bank_read[bank] = entries[bank][(read_place[0] == 1'(bank)) ? read_place[PLACE_BITS-1:1] : read_after[PLACE_BITS-1:1]];
    ring_head[0] = bank_read[read_place[0]];
    ring_head[1] = bank_read[!read_place[0]];
  end

  // While the ring holds events, the front takes from the ring and every push goes to the ring. Otherwise the
  // front takes the pushes, and those it refuses go to the ring.
  always_comb begin
    if (count != '0) begin
      front_valid = {count > COUNT_BITS'(1), 1'b1};
      front_data = ring_head;
      to_ring = push_valid;
    end else begin
      front_valid = push_valid;
      front_data = push_data;
      to_ring = push_valid & ~front_accepted;
    end
    ring_pop = (count != '0) ? front_accepted : 2'b00;
  end

  // Accept ring pushes in port order while there is room. The pops of this cycle make no room.
  always_comb begin
    ring_accepted[0] = to_ring[0] && count < COUNT_BITS'(BACK);
    ring_accepted[1] = to_ring[1] && count + COUNT_BITS'(ring_accepted[0]) < COUNT_BITS'(BACK)
                    && (ring_accepted[0] || !to_ring[0]);
    ring_data[0] = ring_accepted[0] ? push_data[0] : push_data[1];
    ring_data[1] = push_data[1];
    push_accepted = (count != '0) ? ring_accepted : front_accepted | ring_accepted;
  end

  // Write the first ring push at the tail's bank and a second one at the other bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_place[0] == 1'(bank)) begin
        ring_write[bank] = |ring_accepted;
        bank_row[bank] = write_place[PLACE_BITS-1:1];
        bank_data[bank] = ring_data[0];
      end else begin
        ring_write[bank] = &ring_accepted;
        bank_row[bank] = write_after[PLACE_BITS-1:1];
        bank_data[bank] = ring_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++)
      if (ring_write[bank])
        entries[bank][bank_row[bank]] <= bank_data[bank];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_place <= '0;
      read_place <= '0;
      count <= '0;
    end else begin
      write_place <= place_after(write_place, 2'(ring_accepted[0]) + 2'(ring_accepted[1]));
      read_place <= place_after(read_place, 2'(ring_pop[0]) + 2'(ring_pop[1]));
      count <= count + COUNT_BITS'(ring_accepted[0]) + COUNT_BITS'(ring_accepted[1])
             - COUNT_BITS'(ring_pop[0]) - COUNT_BITS'(ring_pop[1]);
    end
  end

  logic unused_bits;
  assign unused_bits = ^{write_after[0], read_after[0]};

endmodule
