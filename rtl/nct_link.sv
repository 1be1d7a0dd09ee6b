// Iocaste-NCT link side

module nct_link
  import nct_pkg::*;
#(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         pcs_dn_valid,
  input  logic [255:0] pcs_dn_data,
  input  logic [1:0]   pcs_dn_sop,
  input  logic [5:0]   pcs_dn_sop_pos,
  input  logic [1:0]   pcs_dn_eop,
  input  logic [5:0]   pcs_dn_eop_pos,
  input  logic         pcs_dn_err,
  input  logic         pcs_up_valid,
  input  logic [255:0] pcs_up_data,
  input  logic [1:0]   pcs_up_sop,
  input  logic [5:0]   pcs_up_sop_pos,
  input  logic [1:0]   pcs_up_eop,
  input  logic [5:0]   pcs_up_eop_pos,
  input  logic         pcs_up_err,
  input  logic         enable,
  input  logic [63:0]  cfg_db_page,
  input  logic [1:0]   cfg_dstrd,
  input  logic         map_clk,
  input  logic         map_wr_req,
  output logic         map_wr_gnt,
  input  logic [3:0]   map_wr_way,
  input  logic [6:0]   map_wr_set,
  input  logic [63:0]  map_wr_data,
  input  logic [MAP_BATCH-1:0][6:0] map_batch_set,
  input  logic [MAP_BATCH-1:0][3:0] map_batch_ways,
  input  logic         map_ready,
  output logic         evt_wr_valid,
  output logic [6:0]   evt_wr_addr,
  output logic [255:0] evt_wr_data,
  output logic         evt_publish,
  input  logic [7:0]   evt_wr_pointer,
  input  logic [7:0]   evt_rd_pointer,
  input  logic         evt_pointer_reset,
  input  logic         bus_valid,
  input  logic [9:0]   bus_addr,
  output logic         bus_done,
  output logic [31:0]  bus_rdata
);

  logic        flush;
  logic [31:0] timestamp;

  // Traffic state is cleared while the tracer is disabled
  assign flush = rst || !enable;

  // Capture
  logic                  dn_beat_valid;
  logic [7:0][31:0]      dn_beat_data;
  logic [1:0]            dn_beat_sop;
  logic [1:0][2:0]       dn_beat_start_position;
  logic [1:0][7:0]       dn_beat_start_select;
  logic [1:0]            dn_beat_closed;
  logic                  dn_beat_end;
  logic [2:0]            dn_beat_end_position;
  logic                  dn_beat_err;
  logic                  up_beat_valid;
  logic [7:0][31:0]      up_beat_data;
  logic [1:0]            up_beat_sop;
  logic [1:0][2:0]       up_beat_start_position;
  logic [1:0][7:0]       up_beat_start_select;
  logic [1:0]            up_beat_closed;
  logic                  up_beat_end;
  logic [2:0]            up_beat_end_position;
  logic                  up_beat_err;
  logic [31:0]           beat_timestamp;

  nct_lnk_capture u_dn_capture (
    .clk                (clk),
    .rst                (rst),
    .enable             (enable),
    .pcs_valid          (pcs_dn_valid),
    .pcs_data           (pcs_dn_data),
    .pcs_sop            (pcs_dn_sop),
    .pcs_sop_pos        (pcs_dn_sop_pos),
    .pcs_eop            (pcs_dn_eop),
    .pcs_eop_pos        (pcs_dn_eop_pos),
    .pcs_err            (pcs_dn_err),
    .beat_valid         (dn_beat_valid),
    .beat_data          (dn_beat_data),
    .beat_sop           (dn_beat_sop),
    .beat_start_position(dn_beat_start_position),
    .beat_start_select  (dn_beat_start_select),
    .beat_closed        (dn_beat_closed),
    .beat_end           (dn_beat_end),
    .beat_end_position  (dn_beat_end_position),
    .beat_err           (dn_beat_err)
  );

  nct_lnk_capture u_up_capture (
    .clk                (clk),
    .rst                (rst),
    .enable             (enable),
    .pcs_valid          (pcs_up_valid),
    .pcs_data           (pcs_up_data),
    .pcs_sop            (pcs_up_sop),
    .pcs_sop_pos        (pcs_up_sop_pos),
    .pcs_eop            (pcs_up_eop),
    .pcs_eop_pos        (pcs_up_eop_pos),
    .pcs_err            (pcs_up_err),
    .beat_valid         (up_beat_valid),
    .beat_data          (up_beat_data),
    .beat_sop           (up_beat_sop),
    .beat_start_position(up_beat_start_position),
    .beat_start_select  (up_beat_start_select),
    .beat_closed        (up_beat_closed),
    .beat_end           (up_beat_end),
    .beat_end_position  (up_beat_end_position),
    .beat_err           (up_beat_err)
  );

  // Timestamp of both captured beats
  always_ff @(posedge clk)
    beat_timestamp <= timestamp;

  // Alignment
  logic [1:0]            dn_window_load;
  logic [1:0][7:0][31:0] dn_window_next;
  logic [1:0]            dn_window_valid;
  logic [1:0]            dn_window_bad;
  logic [1:0][7:0]       dn_window_bad_words;
  logic [1:0][7:0][31:0] dn_window;
  logic [31:0]           dn_window_timestamp;
  logic                  dn_chunk_valid;
  logic [7:0][31:0]      dn_chunk;
  logic                  dn_chunk_last;
  logic [7:0]            dn_chunk_bad_words;
  logic                  dn_held_valid;
  logic [31:0]           dn_held_timestamp;
  logic [1:0]            up_window_load;
  logic [1:0][7:0][31:0] up_window_next;
  logic [1:0]            up_window_valid;
  logic [1:0]            up_window_bad;
  logic [1:0][7:0]       up_window_bad_words;
  logic [1:0][7:0][31:0] up_window;
  logic [31:0]           up_window_timestamp;
  logic                  up_chunk_valid;
  logic [7:0][31:0]      up_chunk;
  logic                  up_chunk_last;
  logic [7:0]            up_chunk_bad_words;
  logic                  up_held_valid;
  logic [31:0]           up_held_timestamp;

  nct_lnk_align u_dn_align (
    .clk                (clk),
    .flush              (flush),
    .beat_valid         (dn_beat_valid),
    .beat_data          (dn_beat_data),
    .beat_sop           (dn_beat_sop),
    .beat_start_position(dn_beat_start_position),
    .beat_start_select  (dn_beat_start_select),
    .beat_closed        (dn_beat_closed),
    .beat_end           (dn_beat_end),
    .beat_end_position  (dn_beat_end_position),
    .beat_err           (dn_beat_err),
    .beat_timestamp     (beat_timestamp),
    .window_load        (dn_window_load),
    .window_next        (dn_window_next),
    .window_valid       (dn_window_valid),
    .window_bad         (dn_window_bad),
    .window_bad_words   (dn_window_bad_words),
    .window             (dn_window),
    .window_timestamp   (dn_window_timestamp),
    .chunk_valid        (dn_chunk_valid),
    .chunk              (dn_chunk),
    .chunk_last         (dn_chunk_last),
    .chunk_bad_words    (dn_chunk_bad_words),
    .held_valid         (dn_held_valid),
    .held_timestamp     (dn_held_timestamp)
  );

  nct_lnk_align u_up_align (
    .clk                (clk),
    .flush              (flush),
    .beat_valid         (up_beat_valid),
    .beat_data          (up_beat_data),
    .beat_sop           (up_beat_sop),
    .beat_start_position(up_beat_start_position),
    .beat_start_select  (up_beat_start_select),
    .beat_closed        (up_beat_closed),
    .beat_end           (up_beat_end),
    .beat_end_position  (up_beat_end_position),
    .beat_err           (up_beat_err),
    .beat_timestamp     (beat_timestamp),
    .window_load        (up_window_load),
    .window_next        (up_window_next),
    .window_valid       (up_window_valid),
    .window_bad         (up_window_bad),
    .window_bad_words   (up_window_bad_words),
    .window             (up_window),
    .window_timestamp   (up_window_timestamp),
    .chunk_valid        (up_chunk_valid),
    .chunk              (up_chunk),
    .chunk_last         (up_chunk_last),
    .chunk_bad_words    (up_chunk_bad_words),
    .held_valid         (up_held_valid),
    .held_timestamp     (up_held_timestamp)
  );

  // Downstream decode: doorbells and walked completions
  logic [1:0]       tag_read_valid;
  logic [1:0][7:0]  tag_read_tag;
  logic [1:0]       tag_unresolved;
  logic [1:0]       tag_walk;
  logic [1:0]       tag_lost;
  logic [1:0]       tag_list;
  logic [1:0]       tag_sgl;
  logic [1:0][4:0]  tag_queue;
  logic [1:0][9:0]  tag_command;
  logic [1:0][13:0] tag_start;
  logic [3:0]       dn_event_valid;
  event_t [3:0]     dn_events;
  logic [1:0]       unknown_completions;
  logic [1:0]       partial_completions;
  logic [1:0]       ignored_doorbells;
  logic             walk_active;
  logic [31:0]      walk_timestamp;
  logic [7:0]       walk_bound;

  // Outputs that the downstream decode leaves idle
  logic [1:0]         unused_dn_request_valid;
  logic [1:0]         unused_dn_request_write;
  logic [1:0][43:0]   unused_dn_request_page;
  logic [1:0]         unused_dn_request_force_miss;
  logic [1:0][9:0]    unused_dn_request_address;
  logic [1:0][7:0]    unused_dn_request_tag;
  logic [1:0][10:0]   unused_dn_request_length;
  logic [1:0][63:0]   unused_dn_request_cqe;
  logic [1:0]         unused_dn_request_needs_slot;
  logic [1:0]         unused_dn_request_needs_walk;
  logic [1:0]         unused_dn_pending_valid;
  logic [1:0][7:0]    unused_dn_pending_tag;
  logic [1:0]         unused_dn_pending_unknown;
  logic               unused_dn_payload_valid;
  logic [3:0]         unused_dn_payload_slot;
  logic [2:0]         unused_dn_payload_write;
  logic [2:0][63:0]   unused_dn_payload_data;
  logic               unused_dn_payload_done;
  logic               unused_dn_payload_bad;

  nct_lnk_decode #(
    .UPSTREAM   (1'b0),
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_dn_decode (
    .clk                (clk),
    .flush              (flush),
    .cfg_db_page        (cfg_db_page),
    .cfg_dstrd          (cfg_dstrd),
    .window_load        (dn_window_load),
    .window_next        (dn_window_next),
    .window_valid       (dn_window_valid),
    .window_bad         (dn_window_bad),
    .window_bad_words   (dn_window_bad_words),
    .window             (dn_window),
    .window_timestamp   (dn_window_timestamp),
    .chunk_valid        (dn_chunk_valid),
    .chunk              (dn_chunk),
    .chunk_last         (dn_chunk_last),
    .chunk_bad_words    (dn_chunk_bad_words),
    .tag_read_valid     (tag_read_valid),
    .tag_read_tag       (tag_read_tag),
    .tag_unresolved     (tag_unresolved),
    .tag_walk           (tag_walk),
    .tag_lost           (tag_lost),
    .tag_list           (tag_list),
    .tag_sgl            (tag_sgl),
    .tag_queue          (tag_queue),
    .tag_command        (tag_command),
    .tag_start          (tag_start),
    .event_valid        (dn_event_valid),
    .events             (dn_events),
    .request_valid      (unused_dn_request_valid),
    .request_write      (unused_dn_request_write),
    .request_page       (unused_dn_request_page),
    .request_force_miss (unused_dn_request_force_miss),
    .request_address    (unused_dn_request_address),
    .request_tag        (unused_dn_request_tag),
    .request_length     (unused_dn_request_length),
    .request_cqe        (unused_dn_request_cqe),
    .request_needs_slot (unused_dn_request_needs_slot),
    .request_needs_walk (unused_dn_request_needs_walk),
    .request_accepted   (2'b00),
    .request_slot       (8'd0),
    .pending_valid      (unused_dn_pending_valid),
    .pending_tag        (unused_dn_pending_tag),
    .pending_unknown    (unused_dn_pending_unknown),
    .payload_valid      (unused_dn_payload_valid),
    .payload_slot       (unused_dn_payload_slot),
    .payload_write      (unused_dn_payload_write),
    .payload_data       (unused_dn_payload_data),
    .payload_done       (unused_dn_payload_done),
    .payload_bad        (unused_dn_payload_bad),
    .unknown_completions(unknown_completions),
    .partial_completions(partial_completions),
    .ignored_doorbells  (ignored_doorbells),
    .walk_active        (walk_active),
    .walk_timestamp     (walk_timestamp),
    .walk_bound         (walk_bound)
  );

  // Upstream decode: page-map requests and read tags
  logic [1:0]       request_valid;
  logic [1:0]       request_write;
  logic [1:0][43:0] request_page;
  logic [1:0]       request_force_miss;
  logic [1:0][9:0]  request_address;
  logic [1:0][7:0]  request_tag;
  logic [1:0][10:0] request_length;
  logic [1:0][63:0] request_cqe;
  logic [1:0]       request_needs_slot;
  logic [1:0]       request_needs_walk;
  logic [1:0]       request_accepted;
  logic [1:0][3:0]  request_slot;
  logic [1:0]       pending_valid;
  logic [1:0][7:0]  pending_tag;
  logic [1:0]       pending_unknown;
  logic             payload_valid;
  logic [3:0]       payload_slot;
  logic [2:0]       payload_write;
  logic [2:0][63:0] payload_data;
  logic             payload_done;
  logic             payload_bad;

  // Outputs that the upstream decode leaves idle
  logic [1:0]         unused_up_tag_read_valid;
  logic [1:0][7:0]    unused_up_tag_read_tag;
  logic [3:0]         unused_up_event_valid;
  logic [1:0]         unused_up_unknown_completions;
  logic [1:0]         unused_up_partial_completions;
  logic [1:0]         unused_up_ignored_doorbells;
  logic               unused_up_walk_active;
  logic [31:0]        unused_up_walk_timestamp;
  logic [7:0]         unused_up_walk_bound;
  event_t [3:0]       unused_up_events;

  nct_lnk_decode #(
    .UPSTREAM   (1'b1),
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_up_decode (
    .clk                (clk),
    .flush              (flush),
    .cfg_db_page        (cfg_db_page),
    .cfg_dstrd          (cfg_dstrd),
    .window_load        (up_window_load),
    .window_next        (up_window_next),
    .window_valid       (up_window_valid),
    .window_bad         (up_window_bad),
    .window_bad_words   (up_window_bad_words),
    .window             (up_window),
    .window_timestamp   (up_window_timestamp),
    .chunk_valid        (up_chunk_valid),
    .chunk              (up_chunk),
    .chunk_last         (up_chunk_last),
    .chunk_bad_words    (up_chunk_bad_words),
    .tag_read_valid     (unused_up_tag_read_valid),
    .tag_read_tag       (unused_up_tag_read_tag),
    .tag_unresolved     (2'b00),
    .tag_walk           (2'b00),
    .tag_lost           (2'b00),
    .tag_list           (2'b00),
    .tag_sgl            (2'b00),
    .tag_queue          (10'd0),
    .tag_command        (20'd0),
    .tag_start          (28'd0),
    .event_valid        (unused_up_event_valid),
    .events             (unused_up_events),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_page       (request_page),
    .request_force_miss (request_force_miss),
    .request_address    (request_address),
    .request_tag        (request_tag),
    .request_length     (request_length),
    .request_cqe        (request_cqe),
    .request_needs_slot (request_needs_slot),
    .request_needs_walk (request_needs_walk),
    .request_accepted   (request_accepted),
    .request_slot       (request_slot),
    .pending_valid      (pending_valid),
    .pending_tag        (pending_tag),
    .pending_unknown    (pending_unknown),
    .payload_valid      (payload_valid),
    .payload_slot       (payload_slot),
    .payload_write      (payload_write),
    .payload_data       (payload_data),
    .payload_done       (payload_done),
    .payload_bad        (payload_bad),
    .unknown_completions(unused_up_unknown_completions),
    .partial_completions(unused_up_partial_completions),
    .ignored_doorbells  (unused_up_ignored_doorbells),
    .walk_active        (unused_up_walk_active),
    .walk_timestamp     (unused_up_walk_timestamp),
    .walk_bound         (unused_up_walk_bound)
  );

  // Page map
  logic             result_valid;
  logic             result_ready;
  logic [31:0]      result_timestamp;
  logic             result_write;
  logic [7:0]       result_tag;
  logic [9:0]       result_address;
  logic [10:0]      result_length;
  logic             result_has_slot;
  logic [3:0]       result_slot;
  logic             result_slot_ready;
  logic             result_slot_bad;
  logic             result_hit;
  page_class_t      result_class;
  logic [4:0]       result_queue;
  logic [9:0]       result_aux;
  logic             result_sgl;
  logic             second_valid;
  logic [31:0]      second_timestamp;
  logic             second_write;
  logic [7:0]       second_tag;
  logic [10:0]      second_length;
  logic             second_hit;
  page_class_t      second_class;
  logic [4:0]       second_queue;
  logic [9:0]       second_aux;
  logic [3:0]       slot_read;
  logic [3:0][63:0] slot_data;
  logic [1:0]       slot_release;
  logic [1:0][3:0]  slot_release_index;
  logic [1:0]       lookup_drops;
  logic [1:0]       cache_hits;

  nct_page_map u_page_map (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .map_clk           (map_clk),
    .map_wr_req        (map_wr_req),
    .map_wr_gnt        (map_wr_gnt),
    .map_wr_way        (map_wr_way),
    .map_wr_set        (map_wr_set),
    .map_wr_data       (map_wr_data),
    .map_batch_set     (map_batch_set),
    .map_batch_ways    (map_batch_ways),
    .map_ready         (map_ready),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_page      (request_page),
    .request_force_miss(request_force_miss),
    .request_address   (request_address),
    .request_tag       (request_tag),
    .request_length    (request_length),
    .request_timestamp (up_window_timestamp),
    .request_cqe       (request_cqe),
    .request_needs_slot(request_needs_slot),
    .request_needs_walk(request_needs_walk),
    .request_accepted  (request_accepted),
    .request_slot      (request_slot),
    .payload_valid     (payload_valid),
    .payload_slot      (payload_slot),
    .payload_write     (payload_write),
    .payload_data      (payload_data),
    .payload_done      (payload_done),
    .payload_bad       (payload_bad),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_timestamp  (result_timestamp),
    .result_write      (result_write),
    .result_tag        (result_tag),
    .result_address    (result_address),
    .result_length     (result_length),
    .result_has_slot   (result_has_slot),
    .result_slot       (result_slot),
    .result_slot_ready (result_slot_ready),
    .result_slot_bad   (result_slot_bad),
    .result_hit        (result_hit),
    .result_class      (result_class),
    .result_queue      (result_queue),
    .result_aux        (result_aux),
    .result_sgl        (result_sgl),
    .second_valid      (second_valid),
    .second_timestamp  (second_timestamp),
    .second_write      (second_write),
    .second_tag        (second_tag),
    .second_length     (second_length),
    .second_hit        (second_hit),
    .second_class      (second_class),
    .second_queue      (second_queue),
    .second_aux        (second_aux),
    .slot_read         (slot_read),
    .slot_data         (slot_data),
    .slot_release      (slot_release),
    .slot_release_index(slot_release_index),
    .drops             (lookup_drops),
    .cache_hits        (cache_hits)
  );

  // Tag log
  logic resolve_valid;
  logic resolve_second_valid;

  assign resolve_valid = result_valid && result_ready && !result_write;
  assign resolve_second_valid = second_valid && result_ready && !second_write;

  nct_tag_log u_tag_log (
    .clk            (clk),
    .flush          (flush),
    .read_valid     (tag_read_valid),
    .read_tag       (tag_read_tag),
    .read_unresolved(tag_unresolved),
    .read_walk      (tag_walk),
    .read_lost      (tag_lost),
    .read_list      (tag_list),
    .read_sgl       (tag_sgl),
    .read_queue     (tag_queue),
    .read_command   (tag_command),
    .read_start     (tag_start),
    .pending_valid  (pending_valid),
    .pending_tag    (pending_tag),
    .pending_unknown(pending_unknown),
    .resolve_valid  (resolve_valid),
    .resolve_tag    (result_tag),
    .resolve_hit    (result_hit),
    .resolve_class  (result_class),
    .resolve_queue  (result_queue),
    .resolve_aux    (result_aux),
    .resolve_sgl    (result_sgl),
    .resolve_address(result_address),
    .resolve_length (result_length),
    .resolve_second_valid(resolve_second_valid),
    .resolve_second_tag  (second_tag)
  );

  // Events, oldest work first in each age list
  logic [3:0]       dn_age_valid;
  logic [3:0][31:0] dn_age;
  logic [3:0]       up_age_valid;
  logic [3:0][31:0] up_age;
  logic [1:0]       events_written;
  logic [2:0]       events_dropped;
  logic [7:0]       cqe_excess;

  assign dn_age_valid = {dn_beat_valid, dn_held_valid, |dn_window_valid, walk_active};
  assign dn_age = {beat_timestamp, dn_held_timestamp, dn_window_timestamp, walk_timestamp};
  // Requests in the lookup are followed by the merge itself, from their acceptance on
  assign up_age_valid = {up_beat_valid, up_held_valid, |up_window_valid, 1'b0};
  assign up_age = {beat_timestamp, up_held_timestamp, up_window_timestamp, 32'd0};

  nct_lnk_events u_events (
    .clk               (clk),
    .rst               (rst),
    .enable            (enable),
    .timestamp         (timestamp),
    .down_valid        (dn_event_valid),
    .down_events       (dn_events),
    .walk_bound        (walk_bound),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_timestamp  (result_timestamp),
    .result_write      (result_write),
    .result_address    (result_address),
    .result_length     (result_length),
    .result_has_slot   (result_has_slot),
    .result_slot       (result_slot),
    .result_slot_ready (result_slot_ready),
    .result_slot_bad   (result_slot_bad),
    .result_hit        (result_hit),
    .result_class      (result_class),
    .result_queue      (result_queue),
    .result_aux        (result_aux),
    .second_valid      (second_valid),
    .second_timestamp  (second_timestamp),
    .second_write      (second_write),
    .second_length     (second_length),
    .second_hit        (second_hit),
    .second_class      (second_class),
    .second_queue      (second_queue),
    .second_aux        (second_aux),
    .slot_read         (slot_read),
    .slot_data         (slot_data),
    .slot_release      (slot_release),
    .slot_release_index(slot_release_index),
    .down_age_valid    (dn_age_valid),
    .down_age          (dn_age),
    .up_age_valid      (up_age_valid),
    .up_age            (up_age),
    .lookup_accepted   (request_accepted),
    .lookup_write      (request_write),
    .lookup_length     (request_length),
    .lookup_timestamp  (up_window_timestamp),
    .evt_wr_valid      (evt_wr_valid),
    .evt_wr_addr       (evt_wr_addr),
    .evt_wr_data       (evt_wr_data),
    .evt_publish       (evt_publish),
    .evt_wr_pointer    (evt_wr_pointer),
    .evt_rd_pointer    (evt_rd_pointer),
    .evt_pointer_reset (evt_pointer_reset),
    .written           (events_written),
    .dropped           (events_dropped),
    .cqe_excess        (cqe_excess)
  );

  // Counters and register read
  logic [1:0] dn_tlps;
  logic [1:0] up_tlps;
  logic [1:0] error_tlps;

  assign dn_tlps = dn_beat_valid ? 2'(dn_beat_sop[0]) + 2'(dn_beat_sop[1]) : 2'd0;
  assign up_tlps = up_beat_valid ? 2'(up_beat_sop[0]) + 2'(up_beat_sop[1]) : 2'd0;
  assign error_tlps = 2'(dn_beat_valid && dn_beat_err && dn_beat_end) + 2'(up_beat_valid && up_beat_err && up_beat_end);

  nct_lnk_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .timestamp          (timestamp),
    .down_tlps          (dn_tlps),
    .up_tlps            (up_tlps),
    .error_tlps         (error_tlps),
    .events_written     (events_written),
    .events_dropped     (events_dropped),
    .lookup_drops       (lookup_drops),
    .unknown_completions(unknown_completions),
    .ignored_doorbells  (ignored_doorbells),
    .cache_hits         (cache_hits),
    .partial_completions(partial_completions),
    .cqe_excess         (cqe_excess),
    .bus_valid          (bus_valid),
    .bus_addr           (bus_addr),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata)
  );

endmodule
