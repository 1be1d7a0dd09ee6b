// Submission entry and list parser

module nct_sqe_parse
  import nct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            lba_shift,

  input  logic                  event_sqe,
  input  logic                  event_prp,
  input  logic                  event_sgl,
  input  logic [219:0]          event_payload,
  output logic                  install_room,

  input  logic                  insert_done,
  input  logic [CMD_BITS-1:0]   insert_command,

  input  logic                  freed_way0,
  input  logic [7:0]            freed_set0,
  input  logic                  freed_way1,
  input  logic [7:0]            freed_set1,
  input  logic [OVERFLOW_ENTRIES-1:0] freed_overflow,

  output logic                  request_valid,
  output logic [PAGE_BITS-1:0]  request_page,
  output logic [5:0]            request_count,
  output logic                  request_list,
  output logic                  request_sgl,
  output logic [8:0]            request_start,
  output logic [CMD_BITS-1:0]   request_command,
  output logic [QUEUE_BITS-1:0] request_queue,
  input  logic                  request_taken
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [PAGE_BITS-1:0] page;
    logic [5:0]           count;
    logic                 list;
    logic                 sgl;
    logic [8:0]           start;
  } page_request_t;

  typedef struct packed {
    logic [5:0] count;
    logic       list;
    logic       sgl;
    logic [8:0] start;
  } request_detail_t;

  // A place holds one request, or two data pages of one PRP event, the second in place of the detail
  typedef struct packed {
    logic [PAGE_BITS-1:0] page;
    logic                 pair;
    logic [PAGE_BITS-1:0] detail;
  } place_t;

  function automatic place_t single_place(input page_request_t request);
    single_place.page = request.page;
    single_place.pair = 1'b0;
    single_place.detail = PAGE_BITS'(request_detail_t'({request.count, request.list, request.sgl,
                                                        request.start}));
  endfunction

  function automatic place_t pair_place(input page_request_t first, input page_request_t second);
    pair_place.page = first.page;
    pair_place.pair = 1'b1;
    pair_place.detail = second.page;
  endfunction

  // One SGL descriptor as an install request
  function automatic page_request_t descriptor_request(input sgl_desc_t descriptor,
                                                       output logic valid);
    logic [20:0] pages;

    pages = 21'((33'(descriptor.address[11:0]) + 33'(descriptor.length) - 33'd1) >> 12)
            + 21'd1;
    descriptor_request.page = descriptor.address[55:12];
    descriptor_request.list = descriptor.desc_type != 4'h0;
    descriptor_request.sgl = 1'b1;
    descriptor_request.start = descriptor.address[11:3];
    descriptor_request.count = pages > 21'd32 ? 6'd32 : pages[5:0];
    if (descriptor.desc_type != 4'h0)
      descriptor_request.count = 6'd1;
    valid = (descriptor.desc_type == 4'h0 && descriptor.length != 32'd0)
            || descriptor.desc_type == 4'h2 || descriptor.desc_type == 4'h3;
  endfunction

  // Parse step: up to four requests from one event
  /* verilator lint_off UNUSEDSIGNAL */
  ev_sqe_t sqe;
  ev_prp_t prp;
  ev_sgl_t sgl;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sqe = ev_sqe_t'(event_payload);
  assign prp = ev_prp_t'(event_payload);
  assign sgl = ev_sgl_t'(event_payload);

  logic          sqe_tracked;
  logic [31:0]   transfer_bytes;
  logic          transfer_large;
  logic [14:0]   transfer_end;
  sgl_desc_t     sqe_descriptor;
  page_request_t sqe_descriptor_request;
  logic          sqe_descriptor_valid;
  page_request_t sgl_request0;
  page_request_t sgl_request1;
  logic          sgl_valid0;
  logic          sgl_valid1;

  assign sqe_tracked = sqe.queue != '0
                       && (sqe.opcode == 8'h01 || sqe.opcode == 8'h02 || sqe.opcode == 8'h05);
  assign transfer_bytes = 32'(17'(sqe.nlb) + 17'd1) << lba_shift;
  // Only the end relative to the next two pages matters
  assign transfer_large = |transfer_bytes[31:14];
  assign transfer_end = 15'(sqe.dptr1[11:0]) + 15'(transfer_bytes[13:0]);

  assign sqe_descriptor = '{desc_type: sqe.dptr2[63:60], length: sqe.dptr2[31:0],
                            address: sqe.dptr1};

  always_comb begin
    sqe_descriptor_request = descriptor_request(sqe_descriptor, sqe_descriptor_valid);
    sgl_request0 = descriptor_request(sgl.desc0, sgl_valid0);
    sgl_request1 = descriptor_request(sgl.desc1, sgl_valid1);
  end

  page_request_t raw_request [4];
  logic [3:0]    raw_valid;

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      raw_request[slot] = '{page: '0, count: 6'd1, list: 1'b0, sgl: 1'b0, start: 9'd0};
    raw_valid = 4'd0;

    if (event_sqe && sqe_tracked) begin
      if (sqe.psdt == 2'b00) begin
        // PRP1 is a data page, PRP2 a data page or a list
        raw_request[0].page = sqe.dptr1[55:12];
        raw_valid[0] = 1'b1;
        raw_request[1].page = sqe.dptr2[55:12];
        raw_request[1].list = transfer_large || transfer_end > 15'd8192;
        raw_request[1].start = sqe.dptr2[11:3];
        raw_valid[1] = transfer_large || transfer_end > 15'd4096;
      end else if (sqe.psdt != 2'b11) begin
        raw_request[0] = sqe_descriptor_request;
        raw_valid[0] = sqe_descriptor_valid;
      end
    end

    if (event_sgl) begin
      raw_request[0] = sgl_request0;
      raw_valid[0] = sgl.desc_valid[0] && sgl_valid0;
      raw_request[1] = sgl_request1;
      raw_valid[1] = sgl.desc_valid[1] && sgl_valid1;
    end

    if (event_prp) begin
      raw_request[0].page = prp.page0;
      raw_request[1].page = prp.page1;
      raw_request[2].page = prp.page2;
      raw_request[3].page = prp.page3;
      raw_valid = prp.entry_valid;
    end
  end

  // Push step registers
  page_request_t         push_raw [4];
  logic [3:0]            push_valid;
  logic                  push_from_sqe;
  logic                  push_from_prp;
  logic [CMD_BITS-1:0]   push_event_command;
  logic [QUEUE_BITS-1:0] push_queue;

  always_ff @(posedge clk) begin
    if (rst)
      push_valid <= 4'd0;
    else
      push_valid <= raw_valid;
  end

  always_ff @(posedge clk) begin
    push_raw <= raw_request;
    push_from_sqe <= event_sqe;
    push_from_prp <= event_prp;
    push_event_command <= event_sgl ? sgl.cmd : prp.cmd;
    push_queue <= event_sqe ? sqe.queue : (event_sgl ? sgl.queue : prp.queue);
  end

  // Pack the valid requests to the front
  page_request_t push_request [4];
  logic [2:0]    push_count;

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int slot = 0; slot < 4; slot++)
      push_request[slot] = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (push_valid[slot]) begin
        push_request[rank[1:0]] = push_raw[slot];
        rank = rank + 3'd1;
      end
    end
    push_count = rank;
  end

  // Put the pages of a PRP event two to a place, so that an event takes at most two places
  place_t     push_place [2];
  logic [1:0] push_places;

  always_comb begin
    if (push_from_prp) begin
      push_place[0] = push_count >= 3'd2 ? pair_place(push_request[0], push_request[1])
                                         : single_place(push_request[0]);
      push_place[1] = push_count == 3'd4 ? pair_place(push_request[2], push_request[3])
                                         : single_place(push_request[2]);
      push_places = 2'((push_count + 3'd1) >> 1);
    end else begin
      push_place[0] = single_place(push_request[0]);
      push_place[1] = single_place(push_request[1]);
      push_places = push_count[1:0];
    end
  end

  // An untracked submission has no command index to own its pages
  logic [CMD_BITS-1:0] push_command;
  logic [1:0]          push_wanted;

  assign push_command = push_from_sqe ? insert_command : push_event_command;
  assign push_wanted = (push_from_sqe && !insert_done) ? 2'd0 : push_places;

  // Install queue
  place_t                entry_place [DEPTH];
  logic [CMD_BITS-1:0]   entry_command [DEPTH];
  logic [QUEUE_BITS-1:0] entry_queue [DEPTH];
  logic [DEPTH-1:0]      entry_valid;
  logic [4:0]            head;
  logic [4:0]            tail;
  logic [5:0]            occupancy;
  logic [1:0]            accepted;
  logic                  half;
  logic                  pop;

  // The core loads an event that can bring requests only while the room flag is set, so every
  // request is accepted. The flag counts the queue, the places being accepted and two for an event in
  // the core's event register. It keeps room for one more event after a cycle in which it was clear,
  // since the core loaded none then, and else for two. It counts no pop, which keeps it off the writer's
  // paths.
  logic [5:0] reserved;

  assign accepted = push_wanted;
  assign reserved = occupancy + 6'(accepted) + ((event_sqe || event_prp || event_sgl) ? 6'd2 : 6'd0);

  always_ff @(posedge clk) begin
    if (rst)
      install_room <= 1'b0;
    else if (install_room)
      install_room <= reserved <= 6'(DEPTH - 4);
    else
      install_room <= reserved <= 6'(DEPTH - 2);
  end

  // Pop a pair place after its second page is taken
  assign pop = occupancy != 6'd0
               && ((request_taken && (half || !entry_place[head].pair)) || !entry_valid[head]);

  always_ff @(posedge clk) begin
    if (rst || pop)
      half <= 1'b0;
    else if (request_taken)
      half <= 1'b1;
  end

  // Drop the queued requests of commands that have just completed
  function automatic logic freed(input logic [CMD_BITS-1:0] command);
    case (command[9:8])
      2'd0: freed = freed_way0 && command[7:0] == freed_set0;
      2'd1: freed = freed_way1 && command[7:0] == freed_set1;
      default: freed = freed_overflow[command[4:0]];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= 5'd0;
      tail <= 5'd0;
      occupancy <= 6'd0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [4:0] offset;
        offset = 5'(entry) - tail;
        if (entry_valid[entry] && freed(entry_command[entry]))
          entry_valid[entry] <= 1'b0;
        if (offset < 5'(accepted))
          entry_valid[entry] <= 1'b1;
      end
      if (pop)
        entry_valid[head] <= 1'b0;
      tail <= tail + 5'(accepted);
      if (pop)
        head <= head + 5'd1;
      occupancy <= occupancy + 6'(accepted) - 6'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [4:0] offset;
      offset = 5'(entry) - tail;
      if (offset < 5'(accepted)) begin
        entry_place[entry] <= push_place[offset[0]];
        entry_command[entry] <= push_command;
        entry_queue[entry] <= push_queue;
      end
    end
  end

  // Head of the queue
  place_t          head_place;
  request_detail_t head_detail;

  assign head_place = entry_place[head];
  assign head_detail = head_place.pair ? request_detail_t'({6'd1, 1'b0, 1'b0, 9'd0})
                                       : request_detail_t'(head_place.detail[16:0]);
  assign request_valid = occupancy != 6'd0 && entry_valid[head];
  assign request_page = half ? head_place.detail : head_place.page;
  assign request_count = head_detail.count;
  assign request_list = head_detail.list;
  assign request_sgl = head_detail.sgl;
  assign request_start = head_detail.start;
  assign request_command = entry_command[head];
  assign request_queue = entry_queue[head];

endmodule
