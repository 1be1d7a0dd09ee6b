// Iocaste-NCT core

module nct_core
  import nct_pkg::*;
#(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [3:0]   cfg_lba_shift,

  input  logic         evt_rd_avail,
  output logic         evt_rd_en,
  output logic         evt_rd_discard,
  input  logic [255:0] evt_rd_data,

  output logic         map_wr_req,
  input  logic         map_wr_gnt,
  output logic [3:0]   map_wr_way,
  output logic [6:0]   map_wr_set,
  output logic [63:0]  map_wr_data,
  output logic [MAP_BATCH-1:0][6:0] map_batch_set,
  output logic [MAP_BATCH-1:0][3:0] map_batch_ways,
  output logic         map_ready,

  output logic         trc_valid,
  input  logic         trc_ready,
  output logic [127:0] trc_data,

  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [9:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata
);

  // Sample the LBA size only while the tracer is disabled. The register crosses unsynchronized
  // and may change only then.
  logic [3:0] lba_shift;

  always_ff @(posedge clk) begin
    if (rst)
      lba_shift <= 4'd9;
    else if (!enable)
      lba_shift <= cfg_lba_shift;
  end

  // Event register
  logic                  event_valid;
  logic                  event_doorbell;
  logic                  event_sqe;
  logic                  event_prp;
  logic                  event_sgl;
  logic                  event_cqe;
  logic                  event_data;
  logic                  event_gap;
  logic [TS_BITS-1:0]    event_timestamp;
  logic [219:0]          event_payload;
  logic [QUEUE_BITS-1:0] key_queue;
  logic [15:0]           key_cid;
  logic                  key_in_range;
  logic [7:0]            key_set0;
  logic [7:0]            key_set1;
  logic                  port_stall;
  logic                  install_room;

  nct_core_dispatch #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .sweep_done      (map_ready),
    .port_stall      (port_stall),
    .install_room    (install_room),
    .evt_rd_avail    (evt_rd_avail),
    .evt_rd_en       (evt_rd_en),
    .evt_rd_discard  (evt_rd_discard),
    .evt_rd_data     (evt_rd_data),
    .event_valid     (event_valid),
    .event_doorbell  (event_doorbell),
    .event_sqe       (event_sqe),
    .event_prp       (event_prp),
    .event_sgl       (event_sgl),
    .event_cqe       (event_cqe),
    .event_data      (event_data),
    .event_gap       (event_gap),
    .event_timestamp (event_timestamp),
    .event_payload   (event_payload),
    .key_queue       (key_queue),
    .key_cid         (key_cid),
    .key_in_range    (key_in_range),
    .key_set0        (key_set0),
    .key_set1        (key_set1)
  );

  // Queue contexts
  logic                        tail_error;
  logic                        phase_error;
  logic                        clear_counters;
  logic                        queue_bus_start;
  logic                        queue_bus_write;
  logic [QUEUE_BITS-1:0]       queue_bus_queue;
  logic [3:0]                  queue_bus_register;
  logic [31:0]                 queue_bus_wdata;
  logic                        queue_bus_done;
  logic [31:0]                 queue_bus_rdata;
  logic                        memory_request;
  logic                        memory_write;
  logic [5:0]                  memory_address;
  logic [255:0]                memory_wdata;
  logic                        memory_grant;
  logic [255:0]                memory_rdata;
  logic [QUEUE_PAIRS-1:0]      queue_enabled;
  logic [QUEUE_PAIRS-1:0]      queue_install;
  logic [QUEUE_PAIRS-1:0]      queue_remove;
  logic [QUEUE_PAIRS-1:0][9:0] sq_last_slot;
  logic [QUEUE_PAIRS-1:0][9:0] cq_last_slot;
  logic [QUEUE_PAIRS-1:0]      queue_pages_failed;
  logic [QUEUE_PAIRS-1:0]      queue_installing;

  nct_queue_ctx #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_queue_ctx (
    .clk                (clk),
    .rst                (rst),
    .event_doorbell     (event_doorbell),
    .event_sqe          (event_sqe),
    .event_cqe          (event_cqe),
    .event_data         (event_data),
    .event_payload      (event_payload),
    .tail_error         (tail_error),
    .phase_error        (phase_error),
    .clear_counters     (clear_counters),
    .bus_start          (queue_bus_start),
    .bus_write          (queue_bus_write),
    .bus_queue          (queue_bus_queue),
    .bus_register       (queue_bus_register),
    .bus_wdata          (queue_bus_wdata),
    .bus_done           (queue_bus_done),
    .bus_rdata          (queue_bus_rdata),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_address     (memory_address),
    .memory_wdata       (memory_wdata),
    .memory_grant       (memory_grant),
    .memory_rdata       (memory_rdata),
    .queue_enabled      (queue_enabled),
    .queue_install      (queue_install),
    .queue_remove       (queue_remove),
    .sq_last_slot       (sq_last_slot),
    .cq_last_slot       (cq_last_slot),
    .queue_pages_failed (queue_pages_failed),
    .queue_installing   (queue_installing)
  );

  // Command table
  logic                        insert_done;
  logic [CMD_BITS-1:0]         insert_command;
  logic                        insert_failed;
  logic                        hit_way0;
  logic                        hit_way1;
  logic                        hit_overflow;
  logic                        multiple_hits;
  logic [31:0]                 latency_way0;
  logic [31:0]                 latency_way1;
  logic [31:0]                 latency_overflow;
  logic [7:0]                  opcode_way0;
  logic [7:0]                  opcode_way1;
  logic [7:0]                  opcode_overflow;
  logic                        incomplete_way0;
  logic                        incomplete_way1;
  logic                        incomplete_overflow;
  logic                        freed_way0;
  logic [7:0]                  freed_set0;
  logic                        freed_way1;
  logic [7:0]                  freed_set1;
  logic [OVERFLOW_ENTRIES-1:0] freed_overflow;
  logic                        flag_set_full;
  logic [CMD_BITS-1:0]         flag_set_full_command;
  logic [CMD_BITS-1:0]         query_command;
  logic                        query_valid;
  logic [31:0]                 table_used;

  nct_cmd_table u_cmd_table (
    .clk                     (clk),
    .rst                     (rst),
    .event_sqe               (event_sqe),
    .event_cqe               (event_cqe),
    .key_queue               (key_queue),
    .key_cid                 (key_cid),
    .key_in_range            (key_in_range),
    .key_set0                (key_set0),
    .key_set1                (key_set1),
    .event_timestamp         (event_timestamp),
    .sqe_opcode              (event_payload[7:0]),
    .insert_done             (insert_done),
    .insert_command          (insert_command),
    .insert_failed           (insert_failed),
    .hit_way0                (hit_way0),
    .hit_way1                (hit_way1),
    .hit_overflow            (hit_overflow),
    .multiple_hits           (multiple_hits),
    .latency_way0            (latency_way0),
    .latency_way1            (latency_way1),
    .latency_overflow        (latency_overflow),
    .opcode_way0             (opcode_way0),
    .opcode_way1             (opcode_way1),
    .opcode_overflow         (opcode_overflow),
    .incomplete_way0         (incomplete_way0),
    .incomplete_way1         (incomplete_way1),
    .incomplete_overflow     (incomplete_overflow),
    .freed_way0              (freed_way0),
    .freed_set0              (freed_set0),
    .freed_way1              (freed_way1),
    .freed_set1              (freed_set1),
    .freed_overflow          (freed_overflow),
    .flag_set_full           (flag_set_full),
    .flag_set_full_command   (flag_set_full_command),
    .query_command           (query_command),
    .query_valid             (query_valid),
    .table_used              (table_used)
  );

  // Parser and install queue
  logic                  request_valid;
  logic [PAGE_BITS-1:0]  request_page;
  logic [5:0]            request_count;
  logic                  request_list;
  logic                  request_sgl;
  logic [8:0]            request_start;
  logic [CMD_BITS-1:0]   request_command;
  logic [QUEUE_BITS-1:0] request_queue;
  logic                  request_taken;

  nct_sqe_parse u_sqe_parse (
    .clk                (clk),
    .rst                (rst),
    .lba_shift          (lba_shift),
    .event_sqe          (event_sqe),
    .event_prp          (event_prp),
    .event_sgl          (event_sgl),
    .event_payload      (event_payload),
    .install_room       (install_room),
    .insert_done        (insert_done),
    .insert_command     (insert_command),
    .freed_way0         (freed_way0),
    .freed_set0         (freed_set0),
    .freed_way1         (freed_way1),
    .freed_set1         (freed_set1),
    .freed_overflow     (freed_overflow),
    .request_valid      (request_valid),
    .request_page       (request_page),
    .request_count      (request_count),
    .request_list       (request_list),
    .request_sgl        (request_sgl),
    .request_start      (request_start),
    .request_command    (request_command),
    .request_queue      (request_queue),
    .request_taken      (request_taken)
  );

  // Page-map writer
  logic        install_failure;
  logic [31:0] map_used;

  nct_map_writer #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_map_writer (
    .clk                   (clk),
    .rst                   (rst),
    .map_wr_req            (map_wr_req),
    .map_wr_gnt            (map_wr_gnt),
    .map_wr_way            (map_wr_way),
    .map_wr_set            (map_wr_set),
    .map_wr_data           (map_wr_data),
    .map_batch_set         (map_batch_set),
    .map_batch_ways        (map_batch_ways),
    .map_ready             (map_ready),
    .request_valid         (request_valid),
    .request_page          (request_page),
    .request_count         (request_count),
    .request_list          (request_list),
    .request_sgl           (request_sgl),
    .request_start         (request_start),
    .request_command       (request_command),
    .request_queue         (request_queue),
    .request_taken         (request_taken),
    .freed_way0            (freed_way0),
    .freed_set0            (freed_set0),
    .freed_way1            (freed_way1),
    .freed_set1            (freed_set1),
    .freed_overflow        (freed_overflow),
    .query_command         (query_command),
    .query_valid           (query_valid),
    .flag_set_full         (flag_set_full),
    .flag_set_full_command (flag_set_full_command),
    .queue_enabled         (queue_enabled),
    .queue_install         (queue_install),
    .queue_remove          (queue_remove),
    .sq_last_slot          (sq_last_slot),
    .cq_last_slot          (cq_last_slot),
    .queue_pages_failed    (queue_pages_failed),
    .queue_installing      (queue_installing),
    .memory_request        (memory_request),
    .memory_write          (memory_write),
    .memory_address        (memory_address),
    .memory_wdata          (memory_wdata),
    .memory_grant          (memory_grant),
    .memory_rdata          (memory_rdata),
    .install_failure       (install_failure),
    .map_used              (map_used)
  );

  // Trace output
  logic       hist_valid;
  logic [7:0] hist_bin;
  logic       record_sent;
  logic       untracked_sent;
  logic       double_hit;

  nct_trace_out u_trace_out (
    .clk                 (clk),
    .rst                 (rst),
    .event_cqe           (event_cqe),
    .event_gap           (event_gap),
    .event_timestamp     (event_timestamp),
    .event_payload       (event_payload),
    .tail_error          (tail_error),
    .phase_error         (phase_error),
    .hit_way0            (hit_way0),
    .hit_way1            (hit_way1),
    .hit_overflow        (hit_overflow),
    .multiple_hits       (multiple_hits),
    .latency_way0        (latency_way0),
    .latency_way1        (latency_way1),
    .latency_overflow    (latency_overflow),
    .opcode_way0         (opcode_way0),
    .opcode_way1         (opcode_way1),
    .opcode_overflow     (opcode_overflow),
    .incomplete_way0     (incomplete_way0),
    .incomplete_way1     (incomplete_way1),
    .incomplete_overflow (incomplete_overflow),
    .trc_valid           (trc_valid),
    .trc_ready           (trc_ready),
    .trc_data            (trc_data),
    .port_stall          (port_stall),
    .hist_valid          (hist_valid),
    .hist_bin            (hist_bin),
    .record_sent         (record_sent),
    .untracked_sent      (untracked_sent),
    .double_hit          (double_hit)
  );

  // Latency histogram
  logic        clear_hist;
  logic        hist_bus_start;
  logic [7:0]  hist_bus_bin;
  logic        hist_bus_done;
  logic [31:0] hist_bus_rdata;

  nct_latency_hist u_latency_hist (
    .clk          (clk),
    .rst          (rst),
    .update_valid (hist_valid),
    .update_bin   (hist_bin),
    .clear        (clear_hist),
    .bus_start    (hist_bus_start),
    .bus_bin      (hist_bus_bin),
    .bus_done     (hist_bus_done),
    .bus_rdata    (hist_bus_rdata)
  );

  // Registers
  nct_core_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata),
    .record_sent        (record_sent),
    .untracked_sent     (untracked_sent),
    .phase_error        (phase_error),
    .tail_error         (tail_error),
    .insert_failed      (insert_failed),
    .install_failure    (install_failure),
    .double_hit         (double_hit),
    .event_retired      (event_valid),
    .table_used         (table_used),
    .map_used           (map_used),
    .sweep_done         (map_ready),
    .clear_hist         (clear_hist),
    .clear_counters     (clear_counters),
    .queue_bus_start    (queue_bus_start),
    .queue_bus_write    (queue_bus_write),
    .queue_bus_queue    (queue_bus_queue),
    .queue_bus_register (queue_bus_register),
    .queue_bus_wdata    (queue_bus_wdata),
    .queue_bus_done     (queue_bus_done),
    .queue_bus_rdata    (queue_bus_rdata),
    .hist_bus_start     (hist_bus_start),
    .hist_bus_bin       (hist_bus_bin),
    .hist_bus_done      (hist_bus_done),
    .hist_bus_rdata     (hist_bus_rdata)
  );

endmodule
