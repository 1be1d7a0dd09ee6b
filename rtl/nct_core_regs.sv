// Core registers and counters

module nct_core_regs
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [9:0]            bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_done,
  output logic [31:0]           bus_rdata,

  input  logic                  record_sent,
  input  logic                  untracked_sent,
  input  logic                  phase_error,
  input  logic                  tail_error,
  input  logic                  insert_failed,
  input  logic                  install_failure,
  input  logic                  double_hit,
  input  logic                  event_retired,
  input  logic [31:0]           table_used,
  input  logic [31:0]           map_used,
  input  logic                  sweep_done,

  output logic                  clear_hist,
  output logic                  clear_counters,

  output logic                  queue_bus_start,
  output logic                  queue_bus_write,
  output logic [QUEUE_BITS-1:0] queue_bus_queue,
  output logic [3:0]            queue_bus_register,
  output logic [31:0]           queue_bus_wdata,
  input  logic                  queue_bus_done,
  input  logic [31:0]           queue_bus_rdata,

  output logic                  hist_bus_start,
  output logic [7:0]            hist_bus_bin,
  input  logic                  hist_bus_done,
  input  logic [31:0]           hist_bus_rdata
);

  // Counters
  logic [31:0] records;
  logic [31:0] untracked;
  logic [31:0] phase_errors;
  logic [31:0] tail_errors;
  logic [31:0] insert_failures;
  logic [31:0] install_failures;
  logic [31:0] double_hits;
  logic [31:0] events;

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      records <= 32'd0;
      untracked <= 32'd0;
      phase_errors <= 32'd0;
      tail_errors <= 32'd0;
      insert_failures <= 32'd0;
      install_failures <= 32'd0;
      double_hits <= 32'd0;
      events <= 32'd0;
    end else begin
      records <= records + 32'(record_sent);
      untracked <= untracked + 32'(untracked_sent);
      phase_errors <= phase_errors + 32'(phase_error);
      tail_errors <= tail_errors + 32'(tail_error);
      insert_failures <= insert_failures + 32'(insert_failed);
      install_failures <= install_failures + 32'(install_failure);
      double_hits <= double_hits + 32'(double_hit);
      events <= events + 32'(event_retired);
    end
  end

  // Bus sequence
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_LOCAL,
    BUS_QUEUE,
    BUS_HIST
  } bus_state_t;

  bus_state_t  state;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] local_rdata;

  always_comb begin
    case (access_addr)
      10'h080: local_rdata = records;
      10'h081: local_rdata = untracked;
      10'h082: local_rdata = phase_errors;
      10'h083: local_rdata = tail_errors;
      10'h084: local_rdata = insert_failures;
      10'h085: local_rdata = install_failures;
      10'h086: local_rdata = double_hits;
      10'h087: local_rdata = table_used;
      10'h088: local_rdata = map_used;
      10'h089: local_rdata = events;
      10'h08A: local_rdata = {31'd0, sweep_done};
      default: local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (bus_valid && state == BUS_IDLE) begin
      access_write <= bus_write;
      access_addr <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  assign queue_bus_write = access_write;
  assign queue_bus_queue = access_addr[8:4];
  assign queue_bus_register = access_addr[3:0];
  assign queue_bus_wdata = access_wdata;
  assign hist_bus_bin = access_addr[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BUS_IDLE;
      bus_done <= 1'b0;
      queue_bus_start <= 1'b0;
      hist_bus_start <= 1'b0;
      clear_hist <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      queue_bus_start <= 1'b0;
      hist_bus_start <= 1'b0;
      clear_hist <= 1'b0;
      clear_counters <= 1'b0;
      case (state)
        BUS_IDLE:
          if (bus_valid) begin
            if (bus_addr[9]) begin
              queue_bus_start <= 1'b1;
              state <= BUS_QUEUE;
            end else if (bus_addr[9:8] == 2'b01 && !bus_write) begin
              hist_bus_start <= 1'b1;
              state <= BUS_HIST;
            end else begin
              state <= BUS_LOCAL;
            end
          end
        BUS_LOCAL: begin
          bus_done <= 1'b1;
          if (access_write && access_addr == 10'h08C) begin
            clear_hist <= access_wdata[0];
            clear_counters <= access_wdata[1];
          end
          state <= BUS_IDLE;
        end
        BUS_QUEUE:
          if (queue_bus_done) begin
            bus_done <= 1'b1;
            state <= BUS_IDLE;
          end
        BUS_HIST:
          if (hist_bus_done) begin
            bus_done <= 1'b1;
            state <= BUS_IDLE;
          end
        default:
          state <= BUS_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      BUS_LOCAL: bus_rdata <= access_write ? 32'd0 : local_rdata;
      BUS_QUEUE: bus_rdata <= queue_bus_rdata;
      BUS_HIST: bus_rdata <= hist_bus_rdata;
      default: ;
    endcase
  end

endmodule
