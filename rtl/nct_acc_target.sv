// Register access target

module nct_acc_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        reset_seen,
  output logic [31:0] rdata,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUSY,
    STATE_ACK
  } state_t;

  state_t state;
  logic   req_sync;
  logic   req_dropped;
  logic   start;
  logic [4:0] hold_count;

  nct_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // Hold reset_seen for at least 32 cycles after the reset and until req is
  // seen low. The APB side samples it on a clock ten times slower, so even a
  // reset that ends before the request arrives stays visible to it.
  always_ff @(posedge clk) begin
    if (rst)
      hold_count <= 5'd31;
    else if (hold_count != 5'd0)
      hold_count <= hold_count - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (!req_sync && hold_count == 5'd0)
      reset_seen <= 1'b0;
  end

  assign start = state == STATE_IDLE && req_sync && !reset_seen;

  // Handshake. A request that goes low while the bus is busy is finished
  // without an acknowledge, so a later request never takes its answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
      bus_valid <= 1'b0;
      req_dropped <= 1'b0;
    end else begin
      bus_valid <= start;
      case (state)
        STATE_IDLE: begin
          req_dropped <= 1'b0;
          if (start)
            state <= STATE_BUSY;
        end
        STATE_BUSY: begin
          if (!req_sync)
            req_dropped <= 1'b1;
          if (bus_done && req_sync && !req_dropped) begin
            ack <= 1'b1;
            state <= STATE_ACK;
          end else if (bus_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Take the request, held stable while req is high
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= write;
      bus_addr <= addr;
      bus_wdata <= wdata;
    end
  end

  // Capture the answer
  always_ff @(posedge clk) begin
    if (state == STATE_BUSY && bus_done)
      rdata <= bus_rdata;
  end

endmodule
