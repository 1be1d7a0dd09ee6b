// Page-map writer

module nct_map_writer
  import nct_pkg::*;
#(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic                        clk,
  input  logic                        rst,

  output logic                        map_wr_req,
  input  logic                        map_wr_gnt,
  output logic [3:0]                  map_wr_way,
  output logic [6:0]                  map_wr_set,
  output logic [63:0]                 map_wr_data,
  output logic [MAP_BATCH-1:0][6:0]   map_batch_set,
  output logic [MAP_BATCH-1:0][3:0]   map_batch_ways,
  output logic                        map_ready,

  input  logic                        request_valid,
  input  logic [PAGE_BITS-1:0]        request_page,
  input  logic [5:0]                  request_count,
  input  logic                        request_list,
  input  logic                        request_sgl,
  input  logic [8:0]                  request_start,
  input  logic [CMD_BITS-1:0]         request_command,
  input  logic [QUEUE_BITS-1:0]       request_queue,
  output logic                        request_taken,

  input  logic                        freed_way0,
  input  logic [7:0]                  freed_set0,
  input  logic                        freed_way1,
  input  logic [7:0]                  freed_set1,
  input  logic [OVERFLOW_ENTRIES-1:0] freed_overflow,

  output logic [CMD_BITS-1:0]         query_command,
  input  logic                        query_valid,
  output logic                        flag_set_full,
  output logic [CMD_BITS-1:0]         flag_set_full_command,

  input  logic [QUEUE_PAIRS-1:0]      queue_enabled,
  input  logic [QUEUE_PAIRS-1:0]      queue_install,
  input  logic [QUEUE_PAIRS-1:0]      queue_remove,
  input  logic [QUEUE_PAIRS-1:0][9:0] sq_last_slot,
  input  logic [QUEUE_PAIRS-1:0][9:0] cq_last_slot,
  output logic [QUEUE_PAIRS-1:0]      queue_pages_failed,
  output logic [QUEUE_PAIRS-1:0]      queue_installing,

  output logic                        memory_request,
  output logic                        memory_write,
  output logic [5:0]                  memory_address,
  output logic [255:0]                memory_wdata,
  input  logic                        memory_grant,
  input  logic [255:0]                memory_rdata,

  output logic                        install_failure,
  output logic [31:0]                 map_used
);

  localparam int SLOTS = MAP_SETS * MAP_WAYS;
  localparam int QUEUE_OWNER = 2 * TABLE_SETS + OVERFLOW_ENTRIES;
  localparam int OWNERS = QUEUE_OWNER + 32;
  localparam int OWNER_BITS = CMD_BITS;
  localparam int INDEX_BITS = QUEUE_PAIRS > 1 ? $clog2(QUEUE_PAIRS) : 1;
  localparam int BUFFER = MAP_BATCH;
  localparam int PLACE_BITS = $clog2(BUFFER);

  // Page tag kept in the spare context words, from page bits 43 to 7; exact below page 2^23
  function automatic logic [15:0] page_tag(input logic [PAGE_BITS-8:0] upper);
    page_tag = upper[15:0] ^ upper[31:16] ^ {11'd0, upper[36:32]};
  endfunction

  // Synchronize the grant
  logic grant;

  nct_sync u_grant_sync (
    .clk (clk),
    .d   (map_wr_gnt),
    .q   (grant)
  );

  // Slot state
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_dead;
  logic [SLOTS-1:0][OWNER_BITS-1:0] slot_owner;

  // Owners waiting for their slots to be released
  logic [OWNERS-1:0]     release_pending;
  logic                  release_active;
  logic [OWNER_BITS-1:0] release_owner;
  logic                  release_busy;

  // Preparation of the map writes
  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    QUEUE_READ,
    QUEUE_WAIT,
    PAGE_READ,
    PAGE_TAG,
    CLEAN
  } writer_state_t;

  writer_state_t         state;
  logic                  prefer_clean;
  logic [QUEUE_PAIRS-1:0] queue_waiting;

  logic [PAGE_BITS-1:0]  job_page;
  logic [5:0]            job_count;
  entry_kind_t           job_kind;
  logic [8:0]            job_start;
  logic [CMD_BITS-1:0]   job_aux;
  logic [QUEUE_BITS-1:0] job_queue;
  logic                  job_is_queue;
  logic                  job_cancelled;
  logic [PAGE_BITS-1:0]  job_cq_page;
  logic [2:0]            job_cq_count;
  logic                  job_in_cq;
  logic [6:0]            page_set;
  logic [6:0]            clean_set;

  logic [OWNER_BITS-1:0] job_owner;
  logic                  job_queue_enabled;

  // Owners are command indexes, then the queues above them
  assign job_owner = job_is_queue ? OWNER_BITS'(QUEUE_OWNER) + OWNER_BITS'(job_queue) : job_aux;
  logic [INDEX_BITS-1:0] job_index;

  assign job_index = INDEX_BITS'(job_queue);
  assign job_queue_enabled = 32'(job_queue) < QUEUE_PAIRS && queue_enabled[job_index];

  // Freed table entries cancel the job of their command
  function automatic logic freed(input logic [CMD_BITS-1:0] command);
    case (command[9:8])
      2'd0: freed = freed_way0 && command[7:0] == freed_set0;
      2'd1: freed = freed_way1 && command[7:0] == freed_set1;
      default: freed = freed_overflow[command[4:0]];
    endcase
  endfunction

  // Write buffer, drained in batches under one grant each
  logic [BUFFER-1:0][3:0] buffer_ways;
  logic [BUFFER-1:0][6:0] buffer_set;
  map_entry_t [BUFFER-1:0] buffer_entry;
  logic [BUFFER-1:0]      buffer_fresh;
  logic [PLACE_BITS-1:0]  buffer_head;
  logic [PLACE_BITS-1:0]  buffer_tail;
  logic [PLACE_BITS:0]    buffer_count;
  logic [BUFFER-1:0]      buffer_held;
  logic                   buffer_room;
  logic                   push;
  logic [3:0]             push_ways;
  logic [6:0]             push_set;
  map_entry_t             push_entry;
  logic                   push_fresh;
  logic                   pop;

  assign buffer_room = buffer_count != (PLACE_BITS+1)'(BUFFER) || pop;

  // Take each place's distance from the head modulo the buffer size before the compare, so that a batch
  // that wraps past the last place lists every set
  logic [BUFFER-1:0][PLACE_BITS-1:0] buffer_distance;

  always_comb begin
    for (int index = 0; index < BUFFER; index++) begin
      buffer_distance[index] = PLACE_BITS'(index) - buffer_head;
      buffer_held[index] = (PLACE_BITS+1)'(buffer_distance[index]) < buffer_count;
    end
  end

  // Slots of the page's set
  logic [3:0] set_valid;
  logic [3:0] set_dead;

  assign set_valid = slot_valid[4*page_set +: 4];
  assign set_dead = slot_dead[4*page_set +: 4];

  // Choose a way: a dead slot of the same page, else a free or dead slot. A list page is held once
  // for each list in it, so it is never a duplicate.
  logic [15:0] new_tag;
  logic [63:0] tag_lane;
  logic [3:0]  same_page;
  logic        not_list;
  logic        duplicate;
  logic        reused;
  logic [3:0]  usable;
  logic [3:0]  reusable;
  logic [3:0]  first_usable;
  logic [1:0]  chosen_way;
  logic        chosen_found;

  assign new_tag = page_tag(job_page[PAGE_BITS-1:7]);
  assign tag_lane = memory_rdata[64*page_set[1:0] +: 64];
  assign not_list = job_kind != ENTRY_PRP_LIST && job_kind != ENTRY_SGL_LIST;

  always_comb begin
    for (int way = 0; way < MAP_WAYS; way++)
      same_page[way] = tag_lane[16*way +: 16] == new_tag;
  end

  assign duplicate = not_list && |(set_valid & ~set_dead & same_page);
  assign usable = ~set_valid | set_dead;
  assign reusable = set_dead & same_page;
  assign reused = |reusable;
  assign chosen_found = |usable;

  always_comb begin
    first_usable = 4'd0;
    for (int way = MAP_WAYS - 1; way >= 0; way--)
      if (usable[way])
        first_usable = 4'd1 << way;
  end

  always_comb begin
    chosen_way = 2'd0;
    for (int way = MAP_WAYS - 1; way >= 0; way--)
      if (first_usable[way])
        chosen_way = 2'(way);
    for (int way = MAP_WAYS - 1; way >= 0; way--)
      if (reusable[way])
        chosen_way = 2'(way);
  end

  // Pick work
  logic [MAP_SETS-1:0] set_has_dead;
  logic [6:0]          first_dead_set;
  logic [QUEUE_BITS-1:0] first_queue;

  always_comb begin
    for (int set = 0; set < MAP_SETS; set++)
      set_has_dead[set] = |slot_dead[4*set +: 4];
  end

  logic want_clean;
  logic want_queue;

  nct_core_priority #(
    .WIDTH (MAP_SETS)
  ) u_dead_set (
    .bits  (set_has_dead),
    .found (want_clean),
    .index (first_dead_set)
  );

  nct_core_priority #(
    .WIDTH (32)
  ) u_waiting_queue (
    .bits  (32'(queue_waiting)),
    .found (want_queue),
    .index (first_queue)
  );

  // The tag word is read in one cycle and written back in the next, which ends the page. The last
  // page of a job picks the next job in that cycle.
  logic tag_written;
  logic last_page;
  logic pick;
  logic start_clean;
  logic start_queue;
  logic start_command;
  logic queue_job_open;

  assign tag_written = state == PAGE_TAG && memory_grant;
  assign last_page = job_count <= 6'd1 && !(job_is_queue && !job_in_cq);
  assign pick = state == IDLE || (tag_written && last_page);

  assign start_clean = pick && want_clean && (prefer_clean || !(want_queue || request_valid));
  assign start_queue = pick && !start_clean && want_queue && !queue_job_open;
  assign start_command = pick && !start_clean && !want_queue && request_valid;
  assign request_taken = start_command;

  // Installs wait while released owners are still being compared
  logic page_ready;
  logic page_drop;

  assign query_command = job_aux;
  assign page_drop = job_is_queue ? !job_queue_enabled : (job_cancelled || !query_valid);
  assign page_ready = !page_drop && !release_busy && buffer_room;

  // An install goes ahead unless its command was freed or its queue disabled
  logic install_live;
  logic install;

  assign install_live = !job_cancelled && (!job_is_queue || job_queue_enabled);
  assign install = tag_written && install_live && !duplicate && chosen_found;

  // Write the new tag into the first usable way unless a dead slot of the page is taken, whose tag
  // already matches. Only the page compare comes from the word just read.
  logic [255:0] updated_tag_word;
  logic [3:0]   tag_ways;

  assign tag_ways = (install_live && chosen_found && !duplicate && !reused) ? first_usable : 4'd0;

  always_comb begin
    updated_tag_word = memory_rdata;
    for (int lane = 0; lane < 4; lane++)
      for (int way = 0; way < MAP_WAYS; way++)
        if (page_set[1:0] == 2'(lane) && tag_ways[way])
          updated_tag_word[64*lane + 16*way +: 16] = new_tag;
  end

  // Context memory: queue bases, then page tags
  logic [4:0] job_word;

  assign job_word = 5'(map_set(job_page) >> 2);
  assign memory_request = state == QUEUE_READ || (state == PAGE_READ && page_ready) || state == PAGE_TAG;
  assign memory_write = state == PAGE_TAG;
  assign memory_wdata = updated_tag_word;

  always_comb begin
    if (state == QUEUE_READ)
      memory_address = {1'b0, job_queue};
    else if (state == PAGE_READ)
      memory_address = {1'b1, job_word};
    else
      memory_address = {1'b1, page_set[6:2]};
  end

  // Prepared writes: an install, or the dead ways of one set cleared together
  map_entry_t install_entry;

  assign install_entry = '{start: job_start, aux: job_aux, queue: job_queue, kind: job_kind,
                           page_high: job_page[PAGE_BITS-1:7]};

  logic [3:0] clean_ways;

  assign clean_ways = slot_dead[4*clean_set +: 4];

  always_comb begin
    push = 1'b0;
    push_ways = 4'd1 << chosen_way;
    push_set = page_set;
    push_entry = install_entry;
    push_fresh = !set_valid[chosen_way];
    if (state == CLEAN) begin
      push = buffer_room;
      push_ways = clean_ways;
      push_set = clean_set;
      push_entry = '0;
      push_fresh = 1'b0;
    end else if (install) begin
      push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_ways[buffer_tail] <= push_ways;
      buffer_set[buffer_tail] <= push_set;
      buffer_entry[buffer_tail] <= push_entry;
      buffer_fresh[buffer_tail] <= push_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + PLACE_BITS'(pop);
      buffer_tail <= buffer_tail + PLACE_BITS'(push);
      buffer_count <= buffer_count + (PLACE_BITS+1)'(push) - (PLACE_BITS+1)'(pop);
    end
  end

  // Write handshake. A batch is every buffered write when the request rises, and its sets and ways
  // stay in registers for the link side until the grant falls. The writes start in the cycle that the grant
  // is seen. After a reset the sweep frees every slot under one grant, while the link side holds
  // every set.
  //
  // Raise a request only once the request has been low for 8 cycles and the grant is seen low. A
  // link reset or a core reset can end a grant before the link side sees the request fall, and the
  // link side can then still grant the old request for up to 4 lnk_clk cycles (two synchronizer
  // flops, one edge of sampling and the grant register), which takes 3 more cor_clk cycles to get
  // here (7.5 ns in all). The 9.4 ns wait lets that grant end here first, and the link side sees
  // the low request and samples the new sets.
  localparam int QUIET_CYCLES = 8;

  logic [2:0] quiet_count;
  logic       quiet;

  assign quiet = quiet_count == 3'(QUIET_CYCLES - 1) && !grant;

  always_ff @(posedge clk) begin
    if (rst || map_wr_req)
      quiet_count <= 3'd0;
    else if (quiet_count != 3'(QUIET_CYCLES - 1))
      quiet_count <= quiet_count + 3'd1;
  end

  typedef enum logic [1:0] {
    HAND_LOW,
    HAND_IDLE,
    HAND_REQUEST,
    HAND_RELEASE
  } hand_state_t;

  hand_state_t hand_state;
  logic [PLACE_BITS:0] batch_left;
  logic [8:0]  sweep_slot;
  logic        raise;
  logic        writing;
  logic        writes_pending;

  assign raise = map_ready && buffer_count != '0 && quiet
                 && (hand_state == HAND_IDLE || hand_state == HAND_RELEASE);
  assign writing = hand_state == HAND_REQUEST && grant;
  assign pop = writing && map_ready;
  assign writes_pending = buffer_count != '0 || hand_state != HAND_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      hand_state <= HAND_LOW;
      map_wr_req <= 1'b0;
      map_ready <= 1'b0;
      map_batch_ways <= '0;
      sweep_slot <= 9'd0;
      batch_left <= '0;
    end else begin
      case (hand_state)
        HAND_LOW:
          if (quiet) begin
            map_wr_req <= 1'b1;
            hand_state <= HAND_REQUEST;
          end
        HAND_REQUEST:
          if (writing && !map_ready) begin
            sweep_slot <= sweep_slot + 9'd1;
            if (sweep_slot == 9'(SLOTS - 1)) begin
              map_wr_req <= 1'b0;
              hand_state <= HAND_RELEASE;
            end
          end else if (writing) begin
            batch_left <= batch_left - 1'b1;
            if (batch_left == (PLACE_BITS+1)'(1)) begin
              map_wr_req <= 1'b0;
              hand_state <= HAND_RELEASE;
            end
          end
        HAND_RELEASE:
          if (!grant) begin
            map_ready <= 1'b1;
            hand_state <= HAND_IDLE;
          end
        default:
          hand_state <= HAND_IDLE;
      endcase
      if (raise) begin
        map_wr_req <= 1'b1;
        for (int index = 0; index < BUFFER; index++)
          map_batch_ways[index] <= buffer_held[index] ? buffer_ways[index] : 4'd0;
        batch_left <= buffer_count;
        hand_state <= HAND_REQUEST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raise)
      map_batch_set <= buffer_set;
  end

  // Map write port
  always_comb begin
    map_wr_way = 4'd0;
    map_wr_set = buffer_set[buffer_head];
    map_wr_data = buffer_entry[buffer_head];
    if (writing && !map_ready) begin
      map_wr_way = 4'd1 << sweep_slot[1:0];
      map_wr_set = sweep_slot[8:2];
      map_wr_data = 64'd0;
    end else if (writing) begin
      map_wr_way = buffer_ways[buffer_head];
    end
  end

  // Preparation sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP;
      prefer_clean <= 1'b0;
      job_cancelled <= 1'b0;
    end else begin
      if (freed(job_aux) && !job_is_queue)
        job_cancelled <= 1'b1;

      case (state)
        SWEEP:
          if (map_ready)
            state <= IDLE;

        QUEUE_READ:
          if (memory_grant)
            state <= QUEUE_WAIT;
        QUEUE_WAIT:
          state <= PAGE_READ;

        PAGE_READ:
          if (page_drop)
            state <= IDLE;
          else if (memory_grant)
            state <= PAGE_TAG;

        PAGE_TAG:
          if (!memory_grant)
            state <= PAGE_READ;
          else if (!last_page)
            state <= PAGE_READ;
          else
            state <= IDLE;

        CLEAN:
          if (buffer_room)
            state <= IDLE;

        default: ;
      endcase

      if (start_clean) begin
        prefer_clean <= 1'b0;
        state <= CLEAN;
      end else if (start_queue) begin
        prefer_clean <= 1'b1;
        job_cancelled <= 1'b0;
        state <= QUEUE_READ;
      end else if (start_command) begin
        prefer_clean <= 1'b1;
        job_cancelled <= freed(request_command);
        state <= PAGE_READ;
      end
    end
  end

  // Job owner
  logic next_page;

  assign next_page = tag_written && !last_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_is_queue <= 1'b0;
      job_queue <= '0;
      job_aux <= '0;
    end else if (start_queue) begin
      job_is_queue <= 1'b1;
      job_queue <= first_queue;
      job_aux <= '0;
    end else if (start_command) begin
      job_is_queue <= 1'b0;
      job_queue <= request_queue;
      job_aux <= request_command;
    end else if (next_page && job_is_queue) begin
      if (job_count > 6'd1)
        job_aux <= job_aux + CMD_BITS'(1);
      else
        job_aux <= '0;
    end
  end

  // Job registers
  always_ff @(posedge clk) begin
    if (start_clean)
      clean_set <= first_dead_set;
    if (start_command) begin
      job_page <= request_page;
      job_count <= request_count;
      job_start <= request_list ? request_start : 9'd0;
      if (!request_list)
        job_kind <= ENTRY_DATA;
      else if (request_sgl)
        job_kind <= ENTRY_SGL_LIST;
      else
        job_kind <= ENTRY_PRP_LIST;
      job_in_cq <= 1'b0;
    end
    if (state == QUEUE_WAIT) begin
      job_page <= {memory_rdata[55:32], memory_rdata[31:12]};
      job_count <= 6'(sq_last_slot[job_index][9:6]) + 6'd1;
      job_kind <= ENTRY_SQ;
      job_start <= 9'd0;
      job_cq_page <= {memory_rdata[119:96], memory_rdata[95:76]};
      job_cq_count <= 3'(cq_last_slot[job_index][9:8]) + 3'd1;
      job_in_cq <= 1'b0;
    end
    if (state == PAGE_READ)
      page_set <= map_set(job_page);
    if (next_page) begin
      if (job_count > 6'd1) begin
        job_count <= job_count - 6'd1;
        job_page <= job_page + PAGE_BITS'(1);
      end else begin
        job_page <= job_cq_page;
        job_count <= 6'(job_cq_count);
        job_kind <= ENTRY_CQ;
        job_in_cq <= 1'b1;
      end
    end
  end

  // Queues waiting for their pages, and the queue being installed until its writes are out. A queue
  // job waits for the previous one's writes, so that its flag clears only once its pages are in the map.
  logic [QUEUE_BITS-1:0] queue_job;

  always_ff @(posedge clk) begin
    if (rst)
      queue_waiting <= '0;
    else
      queue_waiting <= (queue_waiting | queue_install) & ~queue_remove
                       & ~(start_queue ? QUEUE_PAIRS'(1) << first_queue : '0);
  end

  logic queue_job_running;

  assign queue_job_running = job_is_queue && (state == QUEUE_READ || state == QUEUE_WAIT
                                              || state == PAGE_READ || state == PAGE_TAG);

  always_ff @(posedge clk) begin
    if (rst)
      queue_job_open <= 1'b0;
    else if (start_queue)
      queue_job_open <= 1'b1;
    else if (!queue_job_running && !writes_pending)
      queue_job_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_queue)
      queue_job <= first_queue;
  end

  always_comb begin
    for (int q = 0; q < QUEUE_PAIRS; q++)
      queue_installing[q] = queue_waiting[q] || (queue_job_open && 32'(queue_job) == q);
  end

  // Failed installs
  logic failed;

  assign failed = tag_written && !duplicate && !chosen_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      install_failure <= 1'b0;
      flag_set_full <= 1'b0;
      queue_pages_failed <= '0;
    end else begin
      install_failure <= failed;
      flag_set_full <= failed && !job_is_queue;
      for (int q = 0; q < QUEUE_PAIRS; q++)
        queue_pages_failed[q] <= failed && job_is_queue && 32'(job_queue) == q;
    end
  end

  always_ff @(posedge clk) begin
    flag_set_full_command <= job_aux;
  end

  // Release engine: pick one owner, then mark its slots dead
  logic [9:0]        first_pending;
  logic              any_pending;
  logic [OWNERS-1:0] pending_set;

  // The owner picked in the previous cycle is masked here and cleared from the vector then
  logic [OWNERS-1:0] picked;

  assign picked = release_active ? OWNERS'(1) << release_owner : '0;

  nct_core_priority #(
    .WIDTH (OWNERS)
  ) u_pending (
    .bits  (release_pending & ~picked),
    .found (any_pending),
    .index (first_pending)
  );

  always_comb begin
    pending_set = '0;
    if (freed_way0)
      pending_set[{2'b00, freed_set0}] = 1'b1;
    if (freed_way1)
      pending_set[{2'b01, freed_set1}] = 1'b1;
    pending_set[2*TABLE_SETS +: OVERFLOW_ENTRIES] = freed_overflow;
    pending_set[QUEUE_OWNER +: QUEUE_PAIRS] = queue_remove;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= '0;
      release_active <= 1'b0;
    end else begin
      release_active <= any_pending;
      release_pending <= (release_pending & ~picked) | pending_set;
    end
  end

  always_ff @(posedge clk) begin
    release_owner <= first_pending;
  end

  assign release_busy = |release_pending || release_active;

  // Slot state follows the prepared writes; the count of used slots follows the map writes
  logic [8:0] page_slot;
  logic       popped_clean;
  logic [2:0] popped_cleared;

  assign page_slot = {page_set, chosen_way};
  assign popped_clean = buffer_entry[buffer_head].kind == ENTRY_FREE;

  always_comb begin
    popped_cleared = 3'd0;
    for (int way = 0; way < MAP_WAYS; way++)
      popped_cleared = popped_cleared + 3'(buffer_ways[buffer_head][way]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_dead <= '0;
      map_used <= 32'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (release_active && slot_valid[slot] && !slot_dead[slot]
            && slot_owner[slot] == release_owner)
          slot_dead[slot] <= 1'b1;

      if (install) begin
        slot_valid[page_slot] <= 1'b1;
        slot_dead[page_slot] <= release_active && release_owner == job_owner;
      end

      if (state == CLEAN && push) begin
        for (int way = 0; way < MAP_WAYS; way++) begin
          if (clean_ways[way]) begin
            slot_valid[4*clean_set + way] <= 1'b0;
            slot_dead[4*clean_set + way] <= 1'b0;
          end
        end
      end

      if (pop && popped_clean)
        map_used <= map_used - 32'(popped_cleared);
      else if (pop)
        map_used <= map_used + 32'(buffer_fresh[buffer_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (install)
      slot_owner[page_slot] <= job_owner;
  end

endmodule
