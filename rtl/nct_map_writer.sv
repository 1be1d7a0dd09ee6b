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

  // Install job
  typedef enum logic [4:0] {
    WAIT_LOW,
    SWEEP_REQUEST,
    SWEEP_WRITE,
    SWEEP_RELEASE,
    IDLE,
    QUEUE_READ,
    QUEUE_WAIT,
    PAGE_START,
    PAGE_TAG,
    PAGE_REQUEST,
    PAGE_WRITE,
    PAGE_RELEASE,
    PAGE_NEXT,
    CLEAN_REQUEST,
    CLEAN_WRITE,
    CLEAN_RELEASE
  } writer_state_t;

  writer_state_t         state;
  logic [8:0]            sweep_slot;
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
  logic [1:0]            page_way;
  logic                  page_way_was_valid;
  logic                  tag_pending;
  logic                  tag_read;
  logic [6:0]            clean_set;
  logic [1:0]            clean_way;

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

  // Slots of the job's set
  logic [3:0] set_valid;
  logic [3:0] set_dead;

  assign set_valid = slot_valid[4*page_set +: 4];
  assign set_dead = slot_dead[4*page_set +: 4];

  // Choose a way: a dead slot of the same page, else a free or dead slot. A list page is held once
  // for each list in it, so it is never a duplicate.
  logic [15:0] new_tag;
  logic [63:0] tag_lane;
  logic [3:0]  same_page;
  logic        duplicate;
  logic [3:0]  usable;
  logic [3:0]  reusable;
  logic [1:0]  chosen_way;
  logic        chosen_found;

  assign new_tag = page_tag(job_page[PAGE_BITS-1:7]);
  assign tag_lane = memory_rdata[64*page_set[1:0] +: 64];

  always_comb begin
    for (int way = 0; way < MAP_WAYS; way++)
      same_page[way] = tag_lane[16*way +: 16] == new_tag;
  end

  assign duplicate = job_kind != ENTRY_PRP_LIST && job_kind != ENTRY_SGL_LIST
                     && |(set_valid & ~set_dead & same_page);
  assign usable = ~set_valid | set_dead;
  assign reusable = set_dead & same_page;

  always_comb begin
    chosen_way = 2'd0;
    chosen_found = 1'b0;
    for (int way = MAP_WAYS - 1; way >= 0; way--) begin
      if (usable[way]) begin
        chosen_way = 2'(way);
        chosen_found = 1'b1;
      end
    end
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
  logic start_clean;
  logic start_queue;
  logic start_command;

  assign start_clean = state == IDLE && want_clean
                       && (prefer_clean || !(want_queue || request_valid));
  assign start_queue = state == IDLE && !start_clean && want_queue;
  assign start_command = state == IDLE && !start_clean && !want_queue && request_valid;
  assign request_taken = start_command;

  // Installs wait while released owners are still being compared
  logic page_ready;
  logic page_drop;

  assign query_command = job_aux;
  assign page_drop = job_is_queue ? !job_queue_enabled : (job_cancelled || !query_valid);
  assign page_ready = !page_drop && !release_busy;

  // Context memory: queue bases, then page tags
  logic [255:0] updated_tag_word;

  always_comb begin
    updated_tag_word = memory_rdata;
    for (int lane = 0; lane < 4; lane++)
      for (int way = 0; way < MAP_WAYS; way++)
        if (page_set[1:0] == 2'(lane) && page_way == 2'(way))
          updated_tag_word[64*lane + 16*way +: 16] = new_tag;
  end

  logic [4:0] job_word;

  assign job_word = 5'(map_set(job_page) >> 2);
  assign memory_request = (state == QUEUE_READ)
                          || (state == PAGE_START && page_ready)
                          || (state == PAGE_RELEASE && tag_pending);
  assign memory_write = state == PAGE_RELEASE && tag_read;
  assign memory_wdata = updated_tag_word;

  always_comb begin
    if (state == QUEUE_READ)
      memory_address = {1'b0, job_queue};
    else if (state == PAGE_START)
      memory_address = {1'b1, job_word};
    else
      memory_address = {1'b1, page_set[6:2]};
  end

  // Map write port
  map_entry_t install_entry;

  assign install_entry = '{start: job_start, aux: job_aux, queue: job_queue, kind: job_kind,
                           page_high: job_page[PAGE_BITS-1:7]};

  logic clean_write;
  logic page_write;

  assign clean_write = state == CLEAN_WRITE && slot_dead[4*clean_set + 32'(clean_way)];
  assign page_write = state == PAGE_WRITE && !job_cancelled
                      && (!job_is_queue || job_queue_enabled);

  logic request_next;

  always_comb begin
    request_next = 1'b0;
    map_wr_way = 4'd0;
    map_wr_set = page_set;
    map_wr_data = 64'd0;
    case (state)
      SWEEP_REQUEST: request_next = 1'b1;
      SWEEP_WRITE: begin
        request_next = 1'b1;
        map_wr_way = 4'd1 << sweep_slot[1:0];
        map_wr_set = sweep_slot[8:2];
      end
      PAGE_REQUEST: request_next = 1'b1;
      PAGE_WRITE: begin
        request_next = 1'b1;
        map_wr_way = page_write ? 4'd1 << page_way : 4'd0;
        map_wr_data = install_entry;
      end
      CLEAN_REQUEST: begin
        request_next = 1'b1;
        map_wr_set = clean_set;
      end
      CLEAN_WRITE: begin
        request_next = 1'b1;
        map_wr_set = clean_set;
        map_wr_way = clean_write ? 4'd1 << clean_way : 4'd0;
      end
      CLEAN_RELEASE: map_wr_set = clean_set;
      default: ;
    endcase
  end

  // Drive the request from a flop, because the link side synchronizes it
  always_ff @(posedge clk) begin
    if (rst)
      map_wr_req <= 1'b0;
    else
      map_wr_req <= request_next;
  end

  // Writer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      sweep_slot <= 9'd0;
      map_ready <= 1'b0;
      prefer_clean <= 1'b0;
      job_cancelled <= 1'b0;
      tag_pending <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (freed(job_aux) && !job_is_queue)
        job_cancelled <= 1'b1;

      case (state)
        WAIT_LOW:
          if (!grant)
            state <= SWEEP_REQUEST;
        SWEEP_REQUEST:
          if (grant)
            state <= SWEEP_WRITE;
        SWEEP_WRITE: begin
          sweep_slot <= sweep_slot + 9'd1;
          if (sweep_slot == 9'(SLOTS - 1))
            state <= SWEEP_RELEASE;
        end
        SWEEP_RELEASE:
          if (!grant) begin
            map_ready <= 1'b1;
            state <= IDLE;
          end

        IDLE: begin
          if (start_clean) begin
            prefer_clean <= 1'b0;
            state <= CLEAN_REQUEST;
          end else if (start_queue) begin
            prefer_clean <= 1'b1;
            job_cancelled <= 1'b0;
            state <= QUEUE_READ;
          end else if (start_command) begin
            prefer_clean <= 1'b1;
            job_cancelled <= freed(request_command);
            state <= PAGE_START;
          end
        end

        QUEUE_READ:
          if (memory_grant)
            state <= QUEUE_WAIT;
        QUEUE_WAIT:
          state <= PAGE_START;

        PAGE_START:
          if (page_drop)
            state <= IDLE;
          else if (memory_grant)
            state <= PAGE_TAG;
        PAGE_TAG:
          if (duplicate || !chosen_found)
            state <= PAGE_NEXT;
          else
            state <= PAGE_REQUEST;
        PAGE_REQUEST:
          if (grant)
            state <= PAGE_WRITE;
        PAGE_WRITE: begin
          tag_pending <= page_write;
          tag_read <= 1'b0;
          state <= PAGE_RELEASE;
        end

        // Read the tag word again and write it back merged in the next cycle
        PAGE_RELEASE: begin
          if (tag_pending) begin
            if (!tag_read)
              tag_read <= memory_grant;
            else if (memory_grant)
              tag_pending <= 1'b0;
            else
              tag_read <= 1'b0;
          end
          if (!grant && !tag_pending)
            state <= PAGE_NEXT;
        end
        PAGE_NEXT:
          if (job_count > 6'd1)
            state <= PAGE_START;
          else if (job_is_queue && !job_in_cq)
            state <= PAGE_START;
          else
            state <= IDLE;

        CLEAN_REQUEST:
          if (grant)
            state <= CLEAN_WRITE;
        CLEAN_WRITE:
          if (clean_way == 2'd3)
            state <= CLEAN_RELEASE;
        CLEAN_RELEASE:
          if (!grant)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // Job owner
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
    end else if (state == PAGE_NEXT && job_is_queue) begin
      if (job_count > 6'd1)
        job_aux <= job_aux + CMD_BITS'(1);
      else
        job_aux <= '0;
    end
  end

  // Job registers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        clean_set <= first_dead_set;
        clean_way <= 2'd0;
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
      end
      QUEUE_WAIT: begin
        job_page <= {memory_rdata[55:32], memory_rdata[31:12]};
        job_count <= 6'(sq_last_slot[job_index][9:6]) + 6'd1;
        job_kind <= ENTRY_SQ;
        job_start <= 9'd0;
        job_cq_page <= {memory_rdata[119:96], memory_rdata[95:76]};
        job_cq_count <= 3'(cq_last_slot[job_index][9:8]) + 3'd1;
        job_in_cq <= 1'b0;
      end
      PAGE_START:
        page_set <= map_set(job_page);
      PAGE_TAG: begin
        page_way <= chosen_way;
        page_way_was_valid <= set_valid[chosen_way];
      end
      PAGE_NEXT: begin
        if (job_count > 6'd1) begin
          job_count <= job_count - 6'd1;
          job_page <= job_page + PAGE_BITS'(1);
        end else if (job_is_queue && !job_in_cq) begin
          job_page <= job_cq_page;
          job_count <= 6'(job_cq_count);
          job_kind <= ENTRY_CQ;
          job_in_cq <= 1'b1;
        end
      end
      CLEAN_WRITE:
        clean_way <= clean_way + 2'd1;
      default: ;
    endcase
  end

  // Queues waiting for their pages
  always_ff @(posedge clk) begin
    if (rst)
      queue_waiting <= '0;
    else
      queue_waiting <= (queue_waiting | queue_install) & ~queue_remove
                       & ~(start_queue ? QUEUE_PAIRS'(1) << first_queue : '0);
  end

  logic page_job_active;

  assign page_job_active = state == QUEUE_READ || state == QUEUE_WAIT || state == PAGE_START
                           || state == PAGE_TAG || state == PAGE_REQUEST || state == PAGE_WRITE
                           || state == PAGE_RELEASE || state == PAGE_NEXT;

  always_comb begin
    for (int q = 0; q < QUEUE_PAIRS; q++)
      queue_installing[q] = queue_waiting[q]
                            || (page_job_active && job_is_queue && 32'(job_queue) == q);
  end

  // Failed installs
  logic failed;

  assign failed = state == PAGE_TAG && !duplicate && !chosen_found;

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

  // Slot state updates
  logic [8:0] page_slot;
  logic [8:0] clean_slot;

  assign page_slot = {page_set, page_way};
  assign clean_slot = {clean_set, clean_way};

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

      if (page_write) begin
        slot_valid[page_slot] <= 1'b1;
        slot_dead[page_slot] <= release_active && release_owner == job_owner;
      end

      if (clean_write) begin
        slot_valid[clean_slot] <= 1'b0;
        slot_dead[clean_slot] <= 1'b0;
      end

      map_used <= map_used + 32'(page_write && !page_way_was_valid) - 32'(clean_write);
    end
  end

  always_ff @(posedge clk) begin
    if (page_write)
      slot_owner[page_slot] <= job_owner;
  end

endmodule
