// Queue contexts

module nct_queue_ctx
  import nct_pkg::*;
#(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        event_doorbell,
  input  logic                        event_sqe,
  input  logic                        event_cqe,
  input  logic                        event_data,
  input  logic [219:0]                event_payload,
  output logic                        tail_error,
  output logic                        phase_error,
  input  logic                        clear_counters,

  input  logic                        bus_start,
  input  logic                        bus_write,
  input  logic [QUEUE_BITS-1:0]       bus_queue,
  input  logic [3:0]                  bus_register,
  input  logic [31:0]                 bus_wdata,
  output logic                        bus_done,
  output logic [31:0]                 bus_rdata,

  input  logic                        memory_request,
  input  logic                        memory_write,
  input  logic [5:0]                  memory_address,
  input  logic [255:0]                memory_wdata,
  output logic                        memory_grant,
  output logic [255:0]                memory_rdata,

  output logic [QUEUE_PAIRS-1:0]      queue_enabled,
  output logic [QUEUE_PAIRS-1:0]      queue_install,
  output logic [QUEUE_PAIRS-1:0]      queue_remove,
  output logic [QUEUE_PAIRS-1:0][9:0] sq_last_slot,
  output logic [QUEUE_PAIRS-1:0][9:0] cq_last_slot,
  input  logic [QUEUE_PAIRS-1:0]      queue_pages_failed,
  input  logic [QUEUE_PAIRS-1:0]      queue_installing
);

  localparam int INDEX_BITS = QUEUE_PAIRS > 1 ? $clog2(QUEUE_PAIRS) : 1;

  // Hot fields
  logic [15:0] sq_tail [QUEUE_PAIRS];
  logic [9:0]  sq_head [QUEUE_PAIRS];
  logic [15:0] cq_head [QUEUE_PAIRS];
  logic [9:0]  cq_tail [QUEUE_PAIRS];
  logic        cq_phase [QUEUE_PAIRS];
  logic        pages_incomplete [QUEUE_PAIRS];
  logic [31:0] read_bytes [QUEUE_PAIRS];
  logic [31:0] write_bytes [QUEUE_PAIRS];

  // Decode the payload, a union of the event formats
  /* verilator lint_off UNUSEDSIGNAL */
  ev_doorbell_t doorbell;
  ev_sqe_t      sqe;
  ev_cqe_t      cqe;
  ev_data_t     data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign doorbell = ev_doorbell_t'(event_payload);
  assign sqe = ev_sqe_t'(event_payload);
  assign cqe = ev_cqe_t'(event_payload);
  assign data = ev_data_t'(event_payload);

  // Check a completion entry against its queue
  logic [9:0] expected_tail;
  logic       expected_phase;
  logic       cq_in_range;
  logic       cq_wrap;
  logic [9:0] cq_next_tail;
  logic       sq_wrap;
  logic [9:0] sq_next_head;

  logic [INDEX_BITS-1:0] cq_index;
  logic [INDEX_BITS-1:0] sq_index;
  logic [INDEX_BITS-1:0] data_index;

  assign cq_index = INDEX_BITS'(cqe.cq);
  assign sq_index = INDEX_BITS'(sqe.queue);
  assign data_index = INDEX_BITS'(data.queue);

  assign cq_in_range = 32'(cqe.cq) < QUEUE_PAIRS;
  assign expected_tail = cq_in_range ? cq_tail[cq_index] : 10'd0;
  assign expected_phase = cq_in_range ? cq_phase[cq_index] : 1'b1;
  assign cq_wrap = cq_in_range && cqe.cq_slot == cq_last_slot[cq_index];
  assign cq_next_tail = cq_wrap ? 10'd0 : cqe.cq_slot + 10'd1;

  assign sq_wrap = 32'(sqe.queue) < QUEUE_PAIRS && sqe.slot == sq_last_slot[sq_index];
  assign sq_next_head = sq_wrap ? 10'd0 : sqe.slot + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_error <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      tail_error <= event_cqe && cqe.cq_slot != expected_tail;
      phase_error <= event_cqe && cqe.phase != expected_phase;
    end
  end

  // Byte counts: read the count, then add and write it in the next cycle
  logic                  add_valid;
  logic                  add_write;
  logic [INDEX_BITS-1:0] add_index;
  logic [31:0]           add_old;
  logic [12:0]           add_bytes;
  logic [31:0]           add_sum;
  logic [31:0]           byte_count_old;

  assign add_sum = add_old + 32'(add_bytes);

  // Forward the sum of the previous data event of the same count
  always_comb begin
    if (clear_counters)
      byte_count_old = 32'd0;
    else if (add_valid && add_index == data_index && add_write == data.is_write)
      byte_count_old = add_sum;
    else
      byte_count_old = data.is_write ? write_bytes[data_index] : read_bytes[data_index];
  end

  always_ff @(posedge clk) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= event_data && 32'(data.queue) < QUEUE_PAIRS;
  end

  always_ff @(posedge clk) begin
    add_write <= data.is_write;
    add_index <= data_index;
    add_old <= byte_count_old;
    add_bytes <= data.bytes;
  end

  // Register bus decode
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ANSWER,
    BUS_READ_REQUEST,
    BUS_READ_WAIT
  } bus_state_t;

  bus_state_t  bus_state;
  logic        access_write;
  logic [QUEUE_BITS-1:0] access_queue;
  logic [3:0]  access_register;
  logic [31:0] access_wdata;
  logic        access_in_range;
  logic        enable_write;
  logic        size_write;

  assign access_in_range = 32'(access_queue) < QUEUE_PAIRS;
  assign enable_write = bus_state == BUS_ANSWER && access_write && access_in_range
                        && access_register == 4'd5;
  assign size_write = bus_state == BUS_ANSWER && access_write && access_in_range
                      && access_register == 4'd4;

  // Update the hot fields
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        queue_enabled[q] <= 1'b0;
        sq_last_slot[q] <= 10'd0;
        cq_last_slot[q] <= 10'd0;
        sq_tail[q] <= 16'd0;
        sq_head[q] <= 10'd0;
        cq_head[q] <= 16'd0;
        cq_tail[q] <= 10'd0;
        cq_phase[q] <= 1'b1;
        pages_incomplete[q] <= 1'b0;
        read_bytes[q] <= 32'd0;
        write_bytes[q] <= 32'd0;
      end
    end else begin
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        // Doorbells of enabled queues
        if (event_doorbell && 32'(doorbell.queue) == q && queue_enabled[q]) begin
          if (doorbell.is_cq)
            cq_head[q] <= doorbell.value;
          else
            sq_tail[q] <= doorbell.value;
        end

        // Submission entry moves the head
        if (event_sqe && 32'(sqe.queue) == q)
          sq_head[q] <= sq_next_head;

        // Completion entry moves the expected tail and phase. The phase
        // follows the entry seen, so one lost entry flags one record only.
        if (event_cqe && 32'(cqe.cq) == q) begin
          cq_tail[q] <= cq_next_tail;
          cq_phase[q] <= cq_wrap ? !cqe.phase : cqe.phase;
        end

        // Device data
        if (add_valid && 32'(add_index) == q) begin
          if (add_write)
            write_bytes[q] <= add_sum;
          else
            read_bytes[q] <= add_sum;
        end

        if (clear_counters) begin
          read_bytes[q] <= 32'd0;
          write_bytes[q] <= 32'd0;
        end

        if (queue_pages_failed[q])
          pages_incomplete[q] <= 1'b1;

        // Register writes take precedence over the pipeline
        if (size_write && 32'(access_queue) == q) begin
          sq_last_slot[q] <= access_wdata[9:0];
          cq_last_slot[q] <= access_wdata[25:16];
        end
        if (enable_write && 32'(access_queue) == q) begin
          queue_enabled[q] <= access_wdata[0];
          if (access_wdata[0] && !queue_enabled[q]) begin
            sq_tail[q] <= 16'd0;
            sq_head[q] <= 10'd0;
            cq_head[q] <= 16'd0;
            cq_tail[q] <= 10'd0;
            cq_phase[q] <= 1'b1;
            pages_incomplete[q] <= 1'b0;
          end
        end
      end
    end
  end

  // Ask the map writer to install or remove the queue pages
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_install <= '0;
      queue_remove <= '0;
    end else begin
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        queue_install[q] <= enable_write && 32'(access_queue) == q
                            && access_wdata[0] && !queue_enabled[q];
        queue_remove[q] <= enable_write && 32'(access_queue) == q
                           && !access_wdata[0] && queue_enabled[q];
      end
    end
  end

  // Context memory: initialization, then the map writer, then the bus. A base register
  // write reads the word and writes it back merged in the next cycle, which the bus then
  // owns, so that the word needs no holding register.
  logic        init_active;
  logic [5:0]  init_address;
  logic        bus_memory_request;
  logic        bus_memory_write;
  logic        bus_memory_grant;
  logic [255:0] merged_word;
  logic        memory_enable;
  logic        memory_we;
  logic [5:0]  memory_addr;
  logic [255:0] memory_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_address <= 6'd0;
    end else if (init_active) begin
      init_address <= init_address + 6'd1;
      if (32'(init_address) == QUEUE_PAIRS - 1)
        init_active <= 1'b0;
    end
  end

  assign bus_memory_write = bus_state == BUS_READ_WAIT && access_write;
  assign bus_memory_request = bus_state == BUS_READ_REQUEST || bus_memory_write;
  assign memory_grant = !init_active && memory_request && !bus_memory_write;
  assign bus_memory_grant = !init_active && bus_memory_request
                            && (bus_memory_write || !memory_request);

  always_comb begin
    if (init_active) begin
      memory_enable = 1'b1;
      memory_we = 1'b1;
      memory_addr = init_address;
      memory_data = '0;
    end else if (memory_request && !bus_memory_write) begin
      memory_enable = 1'b1;
      memory_we = memory_write;
      memory_addr = memory_address;
      memory_data = memory_wdata;
    end else begin
      memory_enable = bus_memory_request;
      memory_we = bus_memory_write;
      memory_addr = {1'b0, access_queue};
      memory_data = merged_word;
    end
  end

  nct_ram_64x256 u_context (
    .clk     (clk),
    .enable  (memory_enable),
    .write   (memory_we),
    .addr    (memory_addr),
    .wr_data (memory_data),
    .rd_data (memory_rdata)
  );

  // Merge a base register write into the word just read
  always_comb begin
    merged_word = memory_rdata;
    for (int field = 0; field < 4; field++) begin
      if (32'(access_register) == field) begin
        if (field == 0 || field == 2)
          merged_word[32*field +: 32] = {access_wdata[31:12], 12'd0};
        else
          merged_word[32*field +: 32] = access_wdata;
      end
    end
  end

  // Hot register read
  logic [31:0] hot_rdata;
  logic [INDEX_BITS-1:0] access_index;

  assign access_index = INDEX_BITS'(access_queue);

  always_comb begin
    hot_rdata = 32'd0;
    if (access_in_range) begin
      case (access_register)
        4'd4: hot_rdata = {6'd0, cq_last_slot[access_index], 6'd0, sq_last_slot[access_index]};
        4'd5: hot_rdata = {28'd0, cq_phase[access_index], queue_installing[access_index],
                           pages_incomplete[access_index], queue_enabled[access_index]};
        4'd6: hot_rdata = {6'd0, sq_head[access_index], sq_tail[access_index]};
        4'd7: hot_rdata = {cq_head[access_index], 6'd0, cq_tail[access_index]};
        4'd8: hot_rdata = read_bytes[access_index];
        4'd9: hot_rdata = write_bytes[access_index];
        default: hot_rdata = 32'd0;
      endcase
    end
  end

  // Register bus sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state <= BUS_IDLE;
      bus_done <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      case (bus_state)
        BUS_IDLE:
          if (bus_start) begin
            if (32'(bus_queue) < QUEUE_PAIRS && bus_register < 4'd4)
              bus_state <= BUS_READ_REQUEST;
            else
              bus_state <= BUS_ANSWER;
          end
        BUS_ANSWER: begin
          bus_done <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        BUS_READ_REQUEST:
          if (bus_memory_grant)
            bus_state <= BUS_READ_WAIT;
        BUS_READ_WAIT: begin
          bus_done <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        default:
          bus_state <= BUS_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bus_start && bus_state == BUS_IDLE) begin
      access_write <= bus_write;
      access_queue <= bus_queue;
      access_register <= bus_register;
      access_wdata <= bus_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_ANSWER)
      bus_rdata <= access_write ? 32'd0 : hot_rdata;
    else if (bus_state == BUS_READ_WAIT)
      bus_rdata <= access_write ? 32'd0 : memory_rdata[32*access_register[1:0] +: 32];
  end

endmodule
