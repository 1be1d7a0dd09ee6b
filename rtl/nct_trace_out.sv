// Trace record output

module nct_trace_out
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  event_cqe,
  input  logic                  event_gap,
  input  logic [TS_BITS-1:0]    event_timestamp,
  input  logic [219:0]          event_payload,

  input  logic                  tail_error,
  input  logic                  phase_error,

  input  logic                  hit_way0,
  input  logic                  hit_way1,
  input  logic                  hit_overflow,
  input  logic                  multiple_hits,
  input  logic [31:0]           latency_way0,
  input  logic [31:0]           latency_way1,
  input  logic [31:0]           latency_overflow,
  input  logic [7:0]            opcode_way0,
  input  logic [7:0]            opcode_way1,
  input  logic [7:0]            opcode_overflow,
  input  logic                  incomplete_way0,
  input  logic                  incomplete_way1,
  input  logic                  incomplete_overflow,

  output logic                  trc_valid,
  input  logic                  trc_ready,
  output logic [RECORD_BITS-1:0] trc_data,
  output logic                  port_stall,

  output logic                  hist_valid,
  output logic [7:0]            hist_bin,

  output logic                  record_sent,
  output logic                  untracked_sent,
  output logic                  double_hit
);

  localparam int SKID_DEPTH = 4;

  // Fields that a record takes from its event
  typedef struct packed {
    logic [15:0]           cid;
    logic [15:0]           sqid;
    logic [QUEUE_BITS-1:0] cq;
    logic [14:0]           status;
    logic                  phase;
    logic [15:0]           sq_head;
    logic [15:0]           dropped;
    logic                  link_reset;
    logic [TS_BITS-1:0]    timestamp;
  } record_fields_t;

  record_fields_t fields;

  /* verilator lint_off UNUSEDSIGNAL */
  ev_cqe_t        cqe;
  ev_gap_t        gap;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cqe = ev_cqe_t'(event_payload);
  assign gap = ev_gap_t'(event_payload);
  assign fields = '{cid: cqe.cid, sqid: cqe.sqid, cq: cqe.cq, status: cqe.status,
                    phase: cqe.phase, sq_head: cqe.sq_head, dropped: gap.dropped,
                    link_reset: gap.link_reset, timestamp: event_timestamp};

  // Carry the event fields beside the table lookup
  logic           compare_cqe;
  logic           compare_gap;
  record_fields_t compare_fields;
  logic           select_cqe;
  logic           select_gap;
  record_fields_t select_fields;
  logic           select_tail_error;
  logic           select_phase_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_cqe <= 1'b0;
      compare_gap <= 1'b0;
      select_cqe <= 1'b0;
      select_gap <= 1'b0;
    end else begin
      compare_cqe <= event_cqe;
      compare_gap <= event_gap;
      select_cqe <= compare_cqe;
      select_gap <= compare_gap;
    end
  end

  always_ff @(posedge clk) begin
    compare_fields <= fields;
    select_fields <= compare_fields;
    select_tail_error <= tail_error;
    select_phase_error <= phase_error;
  end

  // Select the younger entry on a double hit. Equal ages go to the later way.
  logic younger_way1;
  logic younger_overflow_way1;
  logic younger_overflow_way0;
  logic select_way0;
  logic select_way1;
  logic select_overflow;
  logic hit;

  assign younger_way1 = latency_way1 <= latency_way0;
  assign younger_overflow_way1 = latency_overflow <= latency_way1;
  assign younger_overflow_way0 = latency_overflow <= latency_way0;
  assign select_overflow = hit_overflow && (!hit_way1 || younger_overflow_way1)
                           && (!hit_way0 || younger_overflow_way0);
  assign select_way1 = hit_way1 && !select_overflow && (!hit_way0 || younger_way1);
  assign select_way0 = hit_way0 && !select_overflow && !select_way1;
  assign hit = hit_way0 || hit_way1 || hit_overflow;

  // Highest set bit of each candidate latency, in parallel with the selection
  logic [4:0] log2_way0;
  logic [4:0] log2_way1;
  logic [4:0] log2_overflow;
  logic       nonzero_way0;
  logic       nonzero_way1;
  logic       nonzero_overflow;

  nct_core_priority #(
    .WIDTH  (32),
    .LOWEST (1'b0)
  ) u_log2_way0 (
    .bits  (latency_way0),
    .found (nonzero_way0),
    .index (log2_way0)
  );

  nct_core_priority #(
    .WIDTH  (32),
    .LOWEST (1'b0)
  ) u_log2_way1 (
    .bits  (latency_way1),
    .found (nonzero_way1),
    .index (log2_way1)
  );

  nct_core_priority #(
    .WIDTH  (32),
    .LOWEST (1'b0)
  ) u_log2_overflow (
    .bits  (latency_overflow),
    .found (nonzero_overflow),
    .index (log2_overflow)
  );

  // Latency, bin and the winner's fields
  logic [31:0] latency;
  logic [4:0]  log2;
  logic [7:0]  opcode;
  logic        incomplete;
  logic [7:0]  bin;

  always_comb begin
    latency = 32'd0;
    log2 = 5'd0;
    opcode = 8'd0;
    incomplete = 1'b0;
    if (select_way0) begin
      latency = latency_way0;
      log2 = nonzero_way0 ? log2_way0 : 5'd0;
      opcode = opcode_way0;
      incomplete = incomplete_way0;
    end
    if (select_way1) begin
      latency = latency_way1;
      log2 = nonzero_way1 ? log2_way1 : 5'd0;
      opcode = opcode_way1;
      incomplete = incomplete_way1;
    end
    if (select_overflow) begin
      latency = latency_overflow;
      log2 = nonzero_overflow ? log2_overflow : 5'd0;
      opcode = opcode_overflow;
      incomplete = incomplete_overflow;
    end
  end

  assign bin = {command_class(select_fields.sqid == 16'd0, opcode), log2};

  // Assemble the record
  record_t record;
  logic    record_valid;

  always_comb begin
    record = '0;
    if (select_gap) begin
      record.kind = REC_GAP;
      record.cid = select_fields.dropped;
      record.status = {14'd0, select_fields.link_reset};
      record.latency = select_fields.timestamp;
    end else begin
      record.kind = hit ? REC_COMPLETE : REC_UNTRACKED;
      record.tail_error = select_tail_error;
      record.phase_error = select_phase_error;
      record.double_hit = multiple_hits;
      record.pages_incomplete = incomplete;
      record.opcode = opcode;
      record.cid = select_fields.cid;
      record.sqid = select_fields.sqid;
      record.cq = 8'(select_fields.cq);
      record.bin = hit ? bin : 8'd0;
      record.status = select_fields.status;
      record.phase = select_fields.phase;
      record.sq_head = select_fields.sq_head;
      record.latency = latency;
    end
  end

  assign record_valid = select_cqe || select_gap;

  // Histogram update beside the record path
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_valid <= 1'b0;
      double_hit <= 1'b0;
    end else begin
      hist_valid <= select_cqe && hit;
      double_hit <= select_cqe && multiple_hits;
    end
  end

  always_ff @(posedge clk) begin
    hist_bin <= bin;
  end

  // Output register with a skid queue for the records in flight behind a stall
  logic [RECORD_BITS-1:0] skid_data [SKID_DEPTH];
  logic [1:0]             skid_head;
  logic [2:0]             skid_count;
  logic                   port_free;
  logic                   skid_pop;
  logic                   skid_push;
  logic [1:0]             skid_tail;

  assign port_stall = trc_valid && !trc_ready;
  assign port_free = !port_stall;
  assign skid_pop = port_free && skid_count != 3'd0;
  assign skid_push = record_valid && (port_stall || skid_count != 3'd0);
  assign skid_tail = skid_head + skid_count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      trc_valid <= 1'b0;
      skid_head <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (port_free)
        trc_valid <= skid_count != 3'd0 || record_valid;
      if (skid_pop)
        skid_head <= skid_head + 2'd1;
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free)
      trc_data <= skid_count != 3'd0 ? skid_data[skid_head] : record;
    if (skid_push)
      skid_data[skid_tail] <= record;
  end

  // Count what leaves the port
  always_ff @(posedge clk) begin
    if (rst) begin
      record_sent <= 1'b0;
      untracked_sent <= 1'b0;
    end else begin
      record_sent <= trc_valid && trc_ready;
      untracked_sent <= trc_valid && trc_ready
                        && trc_data[RECORD_BITS-1 -: 4] == REC_UNTRACKED;
    end
  end

endmodule
