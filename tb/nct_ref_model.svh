// Iocaste-NCT reference model

class nct_ref_model;

  nct_scoreboard    scoreboard;

  // Configuration
  int               queue_pairs = 32;
  bit               enable;
  bit [63:0]        db_page;
  bit [1:0]         dstrd;
  bit [3:0]         lba_shift;

  // Link side
  bit               link_in_reset;
  bit               gap_pending;
  longint unsigned  link_epoch;
  int               link_generation;
  tag_entry_t       tags [256];
  bit               cache_valid [8];
  bit [43:0]        cache_page [8];
  int               cache_victim;
  bit [31:0]        dn_tlps;
  bit [31:0]        up_tlps;
  bit [31:0]        err_tlps;
  bit [31:0]        events_written;
  bit [31:0]        events_dropped;
  bit [31:0]        lookup_drops;
  bit [31:0]        unknown_cpl;
  bit [31:0]        db_ignored;
  bit [31:0]        cache_hits;
  bit [31:0]        partial;
  bit [31:0]        cqe_excess;

  // Lookups whose drop depends on queue timing
  bit               vague;
  int               vague_requests;
  int               vague_data_requests;
  int               vague_data_bytes;
  int               vague_data_queue;
  int               vague_completions;

  // Event FIFO
  model_event_t     fifo [$];
  bit               hold;

  // Core side
  map_slot_t        map [128][4];
  table_entry_t     ways [2][256];
  table_entry_t     overflow [32];
  queue_state_t     queues [32];
  bit [31:0]        hist [256];
  bit [31:0]        records;
  bit [31:0]        untracked;
  bit [31:0]        phase_errors;
  bit [31:0]        tail_errors;
  bit [31:0]        insert_failures;
  bit [31:0]        install_failures;
  bit [31:0]        double_hits;
  bit [31:0]        table_used;
  bit [31:0]        map_used;
  bit [31:0]        events;
  int               next_command;

  // ---------------------------------------------------------------- hashes and bins

  // CRC-8 of the 21-bit key {queue, CID}, most significant bit first, from zero
  static function int table_set(int way, int queue, bit [15:0] cid);
    bit [20:0] key = {5'(queue), cid};
    bit [7:0] poly = (way == 0) ? 8'h07 : 8'h2F;
    bit [7:0] crc = 8'h00;
    for (int i = 20; i >= 0; i--) begin
      bit feedback = key[i] ^ crc[7];
      crc = {crc[6:0], 1'b0} ^ (feedback ? poly : 8'h00);
    end
    return crc;
  endfunction

  static function int map_set(bit [43:0] page);
    return page[6:0] ^ page[13:7] ^ page[20:14] ^ page[27:21];
  endfunction

  static function bit [7:0] bin(int queue, bit [7:0] opcode, bit [31:0] latency);
    bit [2:0] command_class;
    int log2 = 0;
    case (opcode)
      8'h02: command_class = 3'd0;
      8'h01: command_class = 3'd1;
      8'h00: command_class = 3'd2;
      8'h08: command_class = 3'd3;
      8'h09: command_class = 3'd4;
      8'h05: command_class = 3'd5;
      default: command_class = 3'd6;
    endcase
    if (queue == 0)
      command_class = 3'd7;
    for (int i = 1; i < 32; i++)
      if (latency[i])
        log2 = i;
    return {command_class, 5'(log2)};
  endfunction

  function new(nct_scoreboard scoreboard);
    this.scoreboard = scoreboard;
    next_command = 1;
    apb_reset();
    link_reset();
    link_in_reset = 0;
    core_reset();
  endfunction

  // ---------------------------------------------------------------- resets

  function void apb_reset();
    enable = 0;
    forget_tags();
    db_page = 0;
    dstrd = 0;
    lba_shift = 4'd9;
  endfunction

  // Link domain asserted: counters, tags and cache restart
  function void link_reset();
    link_in_reset = 1;
    gap_pending = 1;
    forget_tags();
    clear_cache();
    dn_tlps = 0;
    up_tlps = 0;
    err_tlps = 0;
    events_written = 0;
    events_dropped = 0;
    lookup_drops = 0;
    unknown_cpl = 0;
    db_ignored = 0;
    cache_hits = 0;
    partial = 0;
    cqe_excess = 0;
  endfunction

  // Every tag is unknown after a link reset and while the tracer is disabled
  function void forget_tags();
    foreach (tags[i]) begin
      tags[i].state = TAG_UNKNOWN;
      tags[i].queue = 0;
      tags[i].page_index = 0;
      tags[i].command = 0;
      tags[i].address = 0;
      tags[i].bytes = 0;
    end
  endfunction

  // Link domain released: the timestamp restarts, and the first event is a gap marked as a link reset
  function void link_release(longint unsigned cycle);
    link_in_reset = 0;
    link_epoch = cycle;
    link_generation++;
    try_gap();
  endfunction

  function void core_reset();
    fifo.delete();
    hold = 0;
    foreach (map[set, way])
      map[set][way] = '{valid: 0, page: 0, page_class: CLASS_SQ, queue: 0, aux: 0, sgl: 0, owner: 0,
                        start: 0};
    foreach (ways[way, set])
      ways[way][set] = '{valid: 0, id: 0, queue: 0, cid: 0, opcode: 0, timestamp: 0, pages_incomplete: 0,
                         generation: 0};
    foreach (overflow[i])
      overflow[i] = '{valid: 0, id: 0, queue: 0, cid: 0, opcode: 0, timestamp: 0, pages_incomplete: 0,
                      generation: 0};
    foreach (queues[q])
      queues[q] = '{sq_base: 0, cq_base: 0, size: 0, enable: 0, pages_incomplete: 0, sq_tail: 0, sq_head: 0,
                    cq_head: 0, expected_tail: 0, expected_phase: 0, read_bytes: 0, write_bytes: 0};
    foreach (hist[b])
      hist[b] = 0;
    scoreboard.forget_learned();
    clear_core_counters();
    table_used = 0;
    map_used = 0;
    clear_cache();
  endfunction

  function void clear_core_counters();
    records = 0;
    untracked = 0;
    phase_errors = 0;
    tail_errors = 0;
    insert_failures = 0;
    install_failures = 0;
    double_hits = 0;
    events = 0;
  endfunction

  function void set_enable(bit value);
    enable = value;
    if (!value)
      forget_tags();
    try_gap();
  endfunction

  function void try_gap();
    model_event_t gap;
    if (!gap_pending || !enable || link_in_reset)
      return;
    gap_pending = 0;
    gap = empty_event(EVENT_GAP, 0);
    gap.link_reset = 1;
    push_event(gap);
  endfunction

  // ---------------------------------------------------------------- registers

  function void write_register(bit [11:0] address, bit [31:0] data);
    int q;
    int offset;
    address[1:0] = 2'b00;
    case (address)
      12'h004: set_enable(data[0]);
      12'h008: db_page[31:12] = data[31:12];
      12'h00C: db_page[63:32] = data;
      12'h010: begin
        dstrd = data[1:0];
        lba_shift = data[7:4];
      end
      12'h230: begin
        if (data[0]) begin
          foreach (hist[b])
            hist[b] = 0;
          scoreboard.forget_learned();
        end
        if (data[1]) begin
          clear_core_counters();
          foreach (queues[q]) begin
            queues[q].read_bytes = 0;
            queues[q].write_bytes = 0;
          end
        end
      end
      default: ;
    endcase
    if (address >= 12'h800) begin
      q = (address - 12'h800) / 64;
      offset = (address - 12'h800) % 64;
      if (q < queue_pairs) begin
        case (offset)
          'h00: queues[q].sq_base[31:12] = data[31:12];
          'h04: queues[q].sq_base[63:32] = data;
          'h08: queues[q].cq_base[31:12] = data[31:12];
          'h0C: queues[q].cq_base[63:32] = data;
          'h10: queues[q].size = data & 32'h03FF_03FF;
          'h14: begin
            if (data[0] && !queues[q].enable)
              enable_queue(q);
            else if (!data[0] && queues[q].enable)
              disable_queue(q);
          end
          default: ;
        endcase
      end
    end
  endfunction

  // Return 1 with the value when the register is predicted; the mask clears bits the model leaves open
  function bit expect_register(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
    int q;
    int offset;
    address[1:0] = 2'b00;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (address < 12'h100) begin
      case (address)
        12'h000: value = 32'h4E43_5401;
        12'h004: value = {31'b0, enable};
        12'h008: value = {db_page[31:12], 12'h000};
        12'h00C: value = db_page[63:32];
        12'h010: value = {24'b0, lba_shift, 2'b00, dstrd};
        12'h014: value = 0;
        12'h018: value = 32'(queue_pairs);
        default: value = 0;
      endcase
      return 1;
    end
    if (address < 12'h200) begin
      case (address)
        12'h100: value = dn_tlps;
        12'h104: value = up_tlps;
        12'h108: value = err_tlps;
        12'h10C: value = events_written;
        12'h110: value = events_dropped;
        12'h114: value = lookup_drops;
        12'h118: value = unknown_cpl;
        12'h11C: value = db_ignored;
        12'h120: return 0;
        12'h124: value = partial;
        12'h128: value = cqe_excess;
        12'h12C: return 0;
        default: value = 0;
      endcase
      return 1;
    end
    if (address < 12'h400) begin
      case (address)
        12'h200: value = records;
        12'h204: value = untracked;
        12'h208: value = phase_errors;
        12'h20C: value = tail_errors;
        12'h210: value = insert_failures;
        12'h214: value = install_failures;
        12'h218: value = double_hits;
        12'h21C: value = table_used;
        12'h220: value = map_used;
        12'h224: value = events;
        12'h228: value = 1;
        12'h230: return 0;
        default: value = 0;
      endcase
      return 1;
    end
    if (address < 12'h800) begin
      value = hist_value((address - 12'h400) / 4);
      return 1;
    end
    q = (address - 12'h800) / 64;
    offset = (address - 12'h800) % 64;
    if (q >= queue_pairs)
      return 1;
    case (offset)
      'h00: value = {queues[q].sq_base[31:12], 12'h000};
      'h04: value = queues[q].sq_base[63:32];
      'h08: value = {queues[q].cq_base[31:12], 12'h000};
      'h0C: value = queues[q].cq_base[63:32];
      'h10: value = queues[q].size;
      'h14: begin
        value = {28'b0, queues[q].expected_phase, 1'b0, queues[q].pages_incomplete, queues[q].enable};

        // Leave the phase of a disabled queue open, since enabling sets it
        if (!queues[q].enable)
          mask[3] = 1'b0;
      end
      'h18: value = {16'(queues[q].sq_head), 16'(queues[q].sq_tail)};
      'h1C: value = {16'(queues[q].cq_head), 16'(queues[q].expected_tail)};
      'h20: value = queues[q].read_bytes;
      'h24: value = queues[q].write_bytes;
      default: value = 0;
    endcase
    return 1;
  endfunction

  // Bin count, including bins learned from records whose latency spans a link reset
  function bit [31:0] hist_value(int b);
    bit [32:0] sum = 33'(hist[b]) + 33'(scoreboard.learned[b]);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ---------------------------------------------------------------- link side

  function model_event_t empty_event(model_kind_t kind, bit [31:0] timestamp);
    model_event_t e;
    e.kind = kind;
    e.timestamp = timestamp;
    e.queue = 0;
    e.is_cq = 0;
    e.value = 0;
    e.slot = 0;
    e.opcode = 0;
    e.psdt = 0;
    e.cid = 0;
    e.dptr1 = 0;
    e.dptr2 = 0;
    e.nlb = 0;
    e.command = 0;
    e.count = 0;
    foreach (e.address[i]) begin
      e.address[i] = 0;
      e.length[i] = 0;
      e.desc_type[i] = 0;
    end
    e.bytes = 0;
    e.is_write = 0;
    e.sqid = 0;
    e.sq_head = 0;
    e.phase = 0;
    e.status = 0;
    e.dropped = 0;
    e.link_reset = 0;
    e.generation = link_generation;
    return e;
  endfunction

  function void push_event(model_event_t e);
    events_written++;
    fifo.push_back(e);
    drain();
  endfunction

  function bit [7:0] payload_byte(nct_tlp tlp, int k);
    return tlp.get_byte(4 * tlp.header_dws() + k);
  endfunction

  function bit [31:0] payload_dw(nct_tlp tlp, int k);
    int index = tlp.header_dws() + k;
    return (index < tlp.dw.size()) ? tlp.dw[index] : 32'h0;
  endfunction

  function bit [63:0] payload_qw(nct_tlp tlp, int byte_offset);
    return {payload_dw(tlp, byte_offset / 4 + 1), payload_dw(tlp, byte_offset / 4)};
  endfunction

  // An errored TLP keeps the events that its earlier beats gave, and loses those of its last beat
  function bit lost_to_error(nct_tlp tlp, int last_payload_byte);
    int beat = (tlp.start_position + tlp.header_dws() + last_payload_byte / 4) / 8;
    int last_beat = (tlp.start_position + tlp.dw.size() - 1) / 8;
    return tlp.error && beat == last_beat;
  endfunction

  // Take one TLP at its first beat, in timestamp order, downstream first
  function void link_tlp(nct_tlp tlp);
    bit [2:0] fmt;
    bit [4:0] kind;
    bit [31:0] timestamp;
    if (link_in_reset || !enable)
      return;
    if (tlp.upstream)
      up_tlps++;
    else
      dn_tlps++;
    if (tlp.error)
      err_tlps++;
    fmt = tlp.get_byte(0)[7:5];
    kind = tlp.get_byte(0)[4:0];
    timestamp = 32'(tlp.start_cycle - link_epoch);
    if (kind == 5'b00000 && !fmt[2]) begin
      if (tlp.error)
        return;
      if (tlp.upstream)
        lookup(tlp, fmt[1], timestamp);
      else if (fmt[1])
        doorbell(tlp, timestamp);
    end else if (fmt == 3'b010 && kind == 5'b01010 && !tlp.upstream) begin
      completion(tlp, timestamp);
    end
  endfunction

  function void doorbell(nct_tlp tlp, bit [31:0] timestamp);
    bit [63:0] address = tlp.address();
    int offset;
    int stride;
    int n;
    model_event_t e;
    if (tlp.length_dws() != 1 || address[63:12] != db_page[63:12])
      return;
    offset = address[11:0];
    stride = 4 << dstrd;
    if (offset % stride != 0) begin
      db_ignored++;
      return;
    end
    n = offset / stride;
    if (n / 2 >= queue_pairs) begin
      db_ignored++;
      return;
    end
    e = empty_event(EVENT_DOORBELL, timestamp);
    e.queue = n / 2;
    e.is_cq = n[0];
    e.value = payload_dw(tlp, 0)[15:0];
    push_event(e);
  endfunction

  function void completion(nct_tlp tlp, bit [31:0] timestamp);
    int tag = tlp.get_byte(10);
    int byte_count = {tlp.get_byte(6)[3:0], tlp.get_byte(7)};
    int bytes;
    longint unsigned start;
    tag_entry_t entry;
    if (byte_count == 0)
      byte_count = 4096;
    if (tlp.tag_conflict) begin
      unknown_cpl++;
      return;
    end
    entry = tags[tag];
    bytes = tlp.length_dws() * 4;
    if (bytes > byte_count)
      bytes = byte_count;

    // Only a walked completion gives events before its errored last beat
    if (tlp.error && !(entry.state inside {TAG_SQ, TAG_PRP, TAG_SGL}))
      return;
    case (entry.state)
      TAG_UNKNOWN: unknown_cpl++;
      TAG_VAGUE: vague_completions++;
      TAG_SQ, TAG_PRP, TAG_SGL: begin
        start = entry.address + longint'(entry.bytes - byte_count);
        if (entry.state == TAG_SQ)
          walk_submissions(tlp, entry, start, bytes, timestamp);
        else
          walk_list(tlp, entry, bytes, timestamp);
      end
      default: ;
    endcase
  endfunction

  function void walk_submissions(nct_tlp tlp, tag_entry_t entry, longint unsigned start, int bytes,
                                 bit [31:0] timestamp);
    longint unsigned finish = start + longint'(bytes);
    longint unsigned first = (start + 63) & ~64'd63;
    model_event_t e;
    bit [31:0] word [16];
    if (start % 64 != 0 || finish % 64 != 0)
      partial++;
    for (longint unsigned entry_address = first; entry_address + 64 <= finish; entry_address += 64) begin
      int base = int'(entry_address - start);
      if (lost_to_error(tlp, base + 63))
        continue;
      for (int k = 0; k < 16; k++)
        word[k] = payload_dw(tlp, base / 4 + k);
      e = empty_event(EVENT_SUBMISSION, timestamp);
      e.queue = entry.queue;
      e.slot = entry.page_index * 64 + int'(entry_address[11:6]);
      e.opcode = word[0][7:0];
      e.psdt = word[0][15:14];
      e.cid = word[0][31:16];
      e.dptr1 = {word[7], word[6]};
      e.dptr2 = {word[9], word[8]};
      e.nlb = word[12][15:0];
      push_event(e);
    end
  endfunction

  function void walk_list(nct_tlp tlp, tag_entry_t entry, int bytes, bit [31:0] timestamp);
    model_event_t e;
    int item_bytes = (entry.state == TAG_PRP) ? 8 : 16;
    for (int chunk = 0; chunk < bytes; chunk += 32) begin
      int count = (bytes - chunk) / item_bytes;
      if (count > 32 / item_bytes)
        count = 32 / item_bytes;
      if (count == 0)
        break;
      if (lost_to_error(tlp, chunk + count * item_bytes - 1))
        continue;
      e = empty_event((entry.state == TAG_PRP) ? EVENT_PRP : EVENT_SGL, timestamp);
      e.queue = entry.queue;
      e.command = entry.command;
      e.count = count;
      for (int i = 0; i < count; i++) begin
        e.address[i] = payload_qw(tlp, chunk + i * item_bytes);
        if (entry.state == TAG_SGL) begin
          e.length[i] = payload_dw(tlp, (chunk + i * 16) / 4 + 2);
          e.desc_type[i] = payload_byte(tlp, chunk + i * 16 + 15)[7:4];
        end
      end
      push_event(e);
    end
  endfunction

  function void lookup(nct_tlp tlp, bit write, bit [31:0] timestamp);
    bit [63:0] address = tlp.address();
    bit [43:0] page = address[55:12];
    int tag = tlp.get_byte(6);
    int set;
    int way;
    bit found;
    map_slot_t slot;
    model_event_t e;
    found = 0;
    if (address[63:56] == 0)
      found = match_page(page, address[11:3], set, way);
    if (found)
      slot = map[set][way];
    if (vague) begin
      vague_requests++;
      if (!write)
        tags[tag].state = TAG_VAGUE;
      if (found && slot.page_class == CLASS_DATA) begin
        vague_data_requests++;
        vague_data_bytes = tlp.length_dws() * 4;
        vague_data_queue = slot.queue;
      end
      return;
    end
    if (address[63:56] == 0)
      cache_lookup(page, set);
    if (!write) begin
      tags[tag].state = TAG_NONE;
      tags[tag].address = address;
      tags[tag].bytes = tlp.length_dws() * 4;
      if (!found)
        return;
      tags[tag].queue = slot.queue;
      case (slot.page_class)
        CLASS_SQ: begin
          tags[tag].state = TAG_SQ;
          tags[tag].page_index = slot.aux;
        end
        CLASS_LIST: begin
          tags[tag].state = slot.sgl ? TAG_SGL : TAG_PRP;
          tags[tag].command = slot.owner;
        end
        CLASS_DATA: begin
          tags[tag].state = TAG_DATA;
          e = empty_event(EVENT_DATA, timestamp);
          e.queue = slot.queue;
          e.command = slot.owner;
          e.bytes = tlp.length_dws() * 4;
          push_event(e);
        end
        default: ;
      endcase
      return;
    end
    if (!found)
      return;
    if (slot.page_class == CLASS_CQ) begin
      int entries = tlp.length_dws() / 4;
      for (int i = 0; i < entries && i < 4; i++) begin
        bit [63:0] entry_address = address + 64'(16 * i);
        bit [31:0] dw2 = payload_dw(tlp, 4 * i + 2);
        bit [31:0] dw3 = payload_dw(tlp, 4 * i + 3);
        e = empty_event(EVENT_COMPLETION, timestamp);
        e.queue = slot.queue;
        e.slot = slot.aux * 256 + int'(entry_address[11:4]);
        e.sq_head = dw2[15:0];
        e.sqid = dw2[31:16];
        e.cid = dw3[15:0];
        e.phase = dw3[16];
        e.status = dw3[31:17];
        push_event(e);
      end
      if (entries > 4)
        cqe_excess += 32'(entries - 4);
    end else if (slot.page_class == CLASS_DATA) begin
      e = empty_event(EVENT_DATA, timestamp);
      e.queue = slot.queue;
      e.command = slot.owner;
      e.bytes = tlp.length_dws() * 4;
      e.is_write = 1;
      push_event(e);
    end
  endfunction

  // Start a stretch of lookups whose drops depend on queue timing
  function void begin_vague();
    vague = 1;
    vague_requests = 0;
    vague_data_requests = 0;
    vague_data_bytes = 0;
    vague_completions = 0;
  endfunction

  // Settle the stretch with the drop count that the block reported
  function void end_vague(int drops, int completions_per_request);
    model_event_t e;
    vague = 0;
    clear_cache();
    lookup_drops += 32'(drops);
    unknown_cpl += 32'(drops * completions_per_request);
    if (vague_data_requests > 0)
      for (int i = 0; i < vague_data_requests - drops; i++) begin
        e = empty_event(EVENT_DATA, 0);
        e.queue = vague_data_queue;
        e.bytes = vague_data_bytes;
        push_event(e);
      end
    foreach (tags[i])
      if (tags[i].state == TAG_VAGUE)
        tags[i].state = TAG_NONE;
  endfunction

  // Take a queue's count of read data events over a stretch from the block, for reads that met their page's
  // install and so may count or not. The model gave model_reads events of the given size.
  function void recount_reads(int q, int model_reads, int block_reads, int bytes);
    events_written += 32'(block_reads - model_reads);
    events += 32'(block_reads - model_reads);
    queues[q].read_bytes += 32'((block_reads - model_reads) * bytes);
  endfunction

  // ---------------------------------------------------------------- FIFO

  function void set_hold(bit value);
    hold = value;
    drain();
  endfunction

  // Drop the newest held events, as a full FIFO does, and queue the gap
  function void release_overflow(int dropped);
    model_event_t gap;
    bit [31:0] oldest = 0;
    if (dropped > 0 && dropped <= fifo.size())
      oldest = fifo[fifo.size() - dropped].timestamp;
    for (int i = 0; i < dropped && fifo.size() > 0; i++)
      void'(fifo.pop_back());
    events_written -= 32'(dropped);
    events_dropped += 32'(dropped);
    gap = empty_event(EVENT_GAP, oldest);
    gap.dropped = dropped;
    hold = 0;
    push_event(gap);
  endfunction

  // Timestamp of the held event that has count - 1 newer ones behind it
  function bit [31:0] held_timestamp(int count);
    if (count < 1 || count > fifo.size())
      return 0;
    return fifo[fifo.size() - count].timestamp;
  endfunction

  // Settle a held stream, one event per timestamp, with the records that the block sent for it. The block's
  // timestamp of an event is the model's plus offset. A gap of n names its oldest lost event, and the FIFO
  // loses events in link order, so the gap takes the n events from there; none of them may be an entry whose
  // record came. An entry without a record outside every gap was lost at the lookup queue. A gap follows its
  // last event, or one written entry later, which the merge may have loaded before the drop was counted.
  function void release_stream(int offset, output int dropped, output int gaps, output int lookup_lost,
                               output int first_drop);
    model_event_t stream [$];
    int position [bit [31:0]];
    int entry_position [int];
    bit written [];
    bit lost [];
    int gaps_after [int][$];
    model_event_t gap_events [$];
    int entries_seen = 0;
    int entries_before = 0;
    int counted = 0;
    int last_member = -1;
    trace_record_t r;

    dropped = 0;
    gaps = 0;
    lookup_lost = 0;
    first_drop = -1;
    stream = fifo;
    written = new[stream.size()];
    lost = new[stream.size()];

    // Index the stream by timestamp and completion entries by queue and CID
    foreach (stream[i]) begin
      if (position.exists(stream[i].timestamp)) begin
        nct_report::fail($sformatf("model: stream events %0d and %0d share timestamp %0d",
                                   position[stream[i].timestamp], i, stream[i].timestamp));
        return;
      end
      position[stream[i].timestamp] = i;
      if (stream[i].kind == EVENT_COMPLETION) begin
        int key = stream[i].queue * 65536 + int'(stream[i].cid);
        if (entry_position.exists(key)) begin
          nct_report::fail($sformatf("model: stream events %0d and %0d are entries of queue %0d with CID %04h",
                                     entry_position[key], i, stream[i].queue, stream[i].cid));
          return;
        end
        entry_position[key] = i;
      end else if (stream[i].kind != EVENT_DOORBELL) begin
        nct_report::fail($sformatf("model: stream event %0d is of kind %s, not a doorbell or a completion entry", i,
                                   stream[i].kind.name()));
        return;
      end
    end

    // Mark the entries whose records came
    foreach (scoreboard.actual[k]) begin
      int key;
      r = scoreboard.actual[k];
      if (r.kind == RECORD_GAP)
        continue;
      key = int'(r.cq) * 65536 + int'(r.cid);
      if (!entry_position.exists(key) || written[entry_position[key]]) begin
        nct_report::fail($sformatf("model: record %s matches no unrecorded completion entry of the stream",
                                   nct_report::record_text(r)));
        return;
      end
      written[entry_position[key]] = 1;
    end

    // Take each gap's lost events from its oldest one, in link order
    foreach (scoreboard.actual[k]) begin
      int first;
      int count;
      int members = 0;
      int next_written;
      int place;
      model_event_t gap;
      r = scoreboard.actual[k];
      if (r.kind != RECORD_GAP) begin
        entries_seen++;
        continue;
      end
      count = int'(r.cid);
      if (r.status[0] || count == 0 || !position.exists(r.latency - 32'(offset))) begin
        nct_report::fail($sformatf("model: gap %0d (%s) names no event of the stream at offset %0d", gaps,
                                   nct_report::record_text(r), offset));
        return;
      end
      first = position[r.latency - 32'(offset)];
      if (first <= last_member) begin
        nct_report::fail($sformatf("model: gap %0d starts at stream event %0d, within or before gap %0d's events",
                                   gaps, first + 1, gaps - 1));
        return;
      end
      for (int i = first; members < count; i++) begin
        if (i >= stream.size()) begin
          nct_report::fail($sformatf("model: gap %0d of %0d events from stream event %0d runs past the stream", gaps,
                                     count, first + 1));
          return;
        end
        if (written[i]) begin
          nct_report::fail($sformatf("model: gap %0d of %0d events from stream event %0d reaches event %0d, whose record came",
                                     gaps, count, first + 1, i + 1));
          return;
        end
        lost[i] = 1;
        members++;
        last_member = i;
      end

      // Place the gap after its last event, or after the next entry when the block sent that entry first
      for (; counted <= last_member; counted++)
        if (written[counted])
          entries_before++;
      next_written = last_member + 1;
      while (next_written < stream.size() && stream[next_written].kind == EVENT_COMPLETION && !written[next_written])
        next_written++;
      if (entries_seen == entries_before)
        place = last_member;
      else if (entries_seen == entries_before + 1 && next_written < stream.size() && written[next_written])
        place = next_written;
      else begin
        nct_report::fail($sformatf("model: gap %0d came after %0d stream records, its events end after %0d", gaps,
                                   entries_seen, entries_before));
        return;
      end
      gap = empty_event(EVENT_GAP, stream[first].timestamp);
      gap.dropped = count;
      gaps_after[place].push_back(gap_events.size());
      gap_events.push_back(gap);
      if (first_drop < 0)
        first_drop = first;
      dropped += count;
      gaps++;
    end

    // Rebuild the FIFO from the written events and the gaps
    fifo.delete();
    foreach (stream[i]) begin
      if (stream[i].kind == EVENT_COMPLETION && !written[i] && !lost[i])
        lookup_lost++;
      else if (!lost[i])
        fifo.push_back(stream[i]);
      if (gaps_after.exists(i)) begin
        int placed [$] = gaps_after[i];
        foreach (placed[g])
          fifo.push_back(gap_events[placed[g]]);
      end
    end
    events_written += 32'(gaps);
    events_written -= 32'(dropped + lookup_lost);
    events_dropped += 32'(dropped);
    lookup_drops += 32'(lookup_lost);
    hold = 0;
    drain();
  endfunction

  function void drain();
    model_event_t e;
    while (!hold && fifo.size() > 0) begin
      e = fifo.pop_front();
      retire(e);
    end
  endfunction

  // ---------------------------------------------------------------- core side

  function void retire(model_event_t e);
    events++;
    case (e.kind)
      EVENT_DOORBELL: begin
        if (queues[e.queue].enable) begin
          if (e.is_cq)
            queues[e.queue].cq_head = e.value;
          else
            queues[e.queue].sq_tail = e.value;
        end
      end
      EVENT_SUBMISSION: submission(e);
      EVENT_PRP: begin
        for (int i = 0; i < e.count; i++)
          void'(install(e.address[i][55:12], CLASS_DATA, e.queue, e.command, 0, 0));
      end
      EVENT_SGL: begin
        for (int i = 0; i < e.count; i++)
          descriptor(e.command, e.queue, e.address[i], e.length[i], e.desc_type[i]);
      end
      EVENT_DATA: begin
        if (e.is_write)
          queues[e.queue].write_bytes += 32'(e.bytes);
        else
          queues[e.queue].read_bytes += 32'(e.bytes);
      end
      EVENT_COMPLETION: completion_entry(e);
      EVENT_GAP: begin
        trace_record_t r = '0;
        r.kind = RECORD_GAP;
        r.cid = (e.dropped > 65535) ? 16'hFFFF : 16'(e.dropped);
        r.status[0] = e.link_reset;
        r.latency = e.timestamp;
        records++;

        // Allow a few cycles on a dropped event's timestamp, whose origin lnk_rst_n sets through the synchronizer
        scoreboard.expect_record(r, {128{1'b1}}, 0, e.link_reset ? 0 : 8);
      end
      default: ;
    endcase
  endfunction

  function void submission(model_event_t e);
    int q = e.queue;
    int entries = int'(queues[q].size[9:0]) + 1;
    int id;
    longint unsigned bytes;
    longint unsigned finish;
    queues[q].sq_head = (e.slot + 1) % entries;
    id = insert(q, e.cid, e.opcode, e.timestamp, e.generation);
    if (id == 0 || q == 0)
      return;
    if (e.opcode != 8'h01 && e.opcode != 8'h02 && e.opcode != 8'h05)
      return;
    bytes = (longint'(e.nlb) + 1) << lba_shift;
    if (e.psdt == 2'b00) begin
      void'(install(e.dptr1[55:12], CLASS_DATA, q, id, 0, 0));
      finish = longint'(e.dptr1[11:0]) + bytes;
      if (finish > 4096) begin
        if (finish <= 8192)
          void'(install(e.dptr2[55:12], CLASS_DATA, q, id, 0, 0));
        else
          void'(install(e.dptr2[55:12], CLASS_LIST, q, id, 0, 0, e.dptr2[11:3]));
      end
    end else if (e.psdt == 2'b01 || e.psdt == 2'b10) begin
      descriptor(id, q, e.dptr1, e.dptr2[31:0], e.dptr2[63:60]);
    end
  endfunction

  function void descriptor(int id, int q, bit [63:0] address, bit [31:0] length, bit [3:0] desc_type);
    longint unsigned first;
    longint unsigned last;
    if (desc_type == 4'h0) begin
      if (length == 0)
        return;
      first = address >> 12;
      last = (address + 64'(length) - 1) >> 12;
      for (longint unsigned page = first; page <= last && page < first + 32; page++)
        void'(install(44'(page), CLASS_DATA, q, id, 0, 0));
    end else if (desc_type == 4'h2 || desc_type == 4'h3) begin
      void'(install(address[55:12], CLASS_LIST, q, id, 1, 0, address[11:3]));
    end
  endfunction

  function int insert(int q, bit [15:0] cid, bit [7:0] opcode, bit [31:0] timestamp, int generation);
    table_entry_t entry;
    int set0 = table_set(0, q, cid);
    int set1 = table_set(1, q, cid);
    entry = '{valid: 1, id: next_command, queue: q, cid: cid, opcode: opcode, timestamp: timestamp,
              pages_incomplete: 0, generation: generation};
    if (!ways[0][set0].valid) begin
      ways[0][set0] = entry;
    end else if (!ways[1][set1].valid) begin
      ways[1][set1] = entry;
    end else begin
      int free = -1;
      foreach (overflow[i])
        if (!overflow[i].valid && free < 0)
          free = i;
      if (free < 0) begin
        insert_failures++;
        return 0;
      end
      overflow[free] = entry;
    end
    table_used++;
    next_command++;
    return entry.id;
  endfunction

  function bit find_page(bit [43:0] page, output int set, output int way);
    set = map_set(page);
    for (way = 0; way < 4; way++)
      if (map[set][way].valid && map[set][way].page == page)
        return 1;
    way = 0;
    return 0;
  endfunction

  // The entry that a read at qword offset within the page finds: a list entry only from its start on,
  // the list with the latest start before any other entry, then the lowest way
  // ---------------------------------------------------------------- page cache

  // Eight pages, filled oldest first, without pages that hold a list entry
  function void cache_lookup(bit [43:0] page, int set);
    foreach (cache_valid[i])
      if (cache_valid[i] && cache_page[i] == page) begin
        cache_hits++;
        return;
      end
    for (int way = 0; way < 4; way++)
      if (map[set][way].valid && map[set][way].page == page && map[set][way].page_class == CLASS_LIST)
        return;
    cache_valid[cache_victim] = 1;
    cache_page[cache_victim] = page;
    cache_victim = (cache_victim + 1) % 8;
  endfunction

  function void drop_cached_set(int set);
    foreach (cache_valid[i])
      if (map_set(cache_page[i]) == set)
        cache_valid[i] = 0;
  endfunction

  function void clear_cache();
    foreach (cache_valid[i])
      cache_valid[i] = 0;
  endfunction

  function bit match_page(bit [43:0] page, int offset, output int set, output int way);
    int rank = -1;
    set = map_set(page);
    way = 0;
    for (int w = 0; w < 4; w++) begin
      map_slot_t slot = map[set][w];
      int slot_rank = (slot.page_class == CLASS_LIST) ? 512 + slot.start : 0;
      if (slot.valid && slot.page == page && (slot.page_class != CLASS_LIST || slot.start <= offset)
          && slot_rank > rank) begin
        rank = slot_rank;
        way = w;
      end
    end
    return rank >= 0;
  endfunction

  // Install a page; owner is a command, or 0 for a queue page. A list page is held once for each list,
  // by the list's start (qword offset), so it never counts as held already.
  function bit install(bit [43:0] page, map_class_t page_class, int q, int owner, bit sgl, int aux,
                       int start = 0);
    int set;
    int way;
    if (page_class != CLASS_LIST && find_page(page, set, way))
      return 1;
    set = map_set(page);
    for (way = 0; way < 4; way++)
      if (!map[set][way].valid) begin
        map[set][way] = '{valid: 1, page: page, page_class: page_class, queue: q, aux: aux, sgl: sgl,
                          owner: owner, start: start};
        map_used++;
        nct_report::debug($sformatf("model: page %011h installed in set %0d for command %0d of queue %0d", page, set,
                                    owner, q));
        drop_cached_set(set);
        return 1;
      end
    install_failures++;
    if (owner == 0)
      queues[q].pages_incomplete = 1;
    else
      mark_incomplete(owner);
    return 0;
  endfunction

  function void mark_incomplete(int id);
    foreach (ways[way, set])
      if (ways[way][set].valid && ways[way][set].id == id)
        ways[way][set].pages_incomplete = 1;
    foreach (overflow[i])
      if (overflow[i].valid && overflow[i].id == id)
        overflow[i].pages_incomplete = 1;
  endfunction

  function void free_pages(int id);
    foreach (map[set, way])
      if (map[set][way].valid && map[set][way].owner == id) begin
        nct_report::debug($sformatf("model: page %011h of command %0d freed", map[set][way].page, id));
        map[set][way].valid = 0;
        map_used--;
        drop_cached_set(set);
      end
  endfunction

  function int page_count(int bytes);
    return (bytes + 4095) / 4096;
  endfunction

  function void enable_queue(int q);
    int sq_pages = page_count((int'(queues[q].size[9:0]) + 1) * 64);
    int cq_pages = page_count((int'(queues[q].size[25:16]) + 1) * 16);
    queues[q].enable = 1;
    queues[q].pages_incomplete = 0;
    queues[q].sq_tail = 0;
    queues[q].sq_head = 0;
    queues[q].cq_head = 0;
    queues[q].expected_tail = 0;
    queues[q].expected_phase = 1;
    for (int i = 0; i < sq_pages; i++)
      void'(install(queues[q].sq_base[55:12] + 44'(i), CLASS_SQ, q, 0, 0, i));
    for (int i = 0; i < cq_pages; i++)
      void'(install(queues[q].cq_base[55:12] + 44'(i), CLASS_CQ, q, 0, 0, i));
  endfunction

  function void disable_queue(int q);
    queues[q].enable = 0;
    foreach (map[set, way])
      if (map[set][way].valid && map[set][way].owner == 0 && map[set][way].queue == q) begin
        map[set][way].valid = 0;
        map_used--;
        drop_cached_set(set);
      end
  endfunction

  function void completion_entry(model_event_t e);
    int q = e.queue;
    int entries = int'(queues[q].size[25:16]) + 1;
    int next_tail;
    trace_record_t r = '0;
    int hit_way [$];
    int hit_set [$];
    table_entry_t hit [$];
    table_entry_t winner;
    bit [31:0] latency;
    bit [127:0] mask = {128{1'b1}};
    bit learn = 0;

    // Check the slot and phase, then follow the entry seen, so that one lost entry flags one record
    r.tail_error = (e.slot != queues[q].expected_tail);
    r.phase_error = (e.phase != queues[q].expected_phase);
    if (r.tail_error)
      tail_errors++;
    if (r.phase_error)
      phase_errors++;
    next_tail = e.slot + 1;
    queues[q].expected_phase = e.phase;
    if (next_tail >= entries) begin
      next_tail = 0;
      queues[q].expected_phase = !e.phase;
    end
    queues[q].expected_tail = next_tail;

    // Look the key up in both ways and the overflow store
    if (e.sqid < 16'(queue_pairs)) begin
      for (int way = 0; way < 2; way++) begin
        int set = table_set(way, e.sqid, e.cid);
        if (ways[way][set].valid && ways[way][set].queue == int'(e.sqid) && ways[way][set].cid == e.cid) begin
          hit.push_back(ways[way][set]);
          hit_way.push_back(way);
          hit_set.push_back(set);
        end
      end
      foreach (overflow[i])
        if (overflow[i].valid && overflow[i].queue == int'(e.sqid) && overflow[i].cid == e.cid) begin
          hit.push_back(overflow[i]);
          hit_way.push_back(2);
          hit_set.push_back(i);
        end
    end

    r.cid = e.cid;
    r.sqid = e.sqid;
    r.cq = 8'(q);
    r.status = e.status;
    r.phase = e.phase;
    r.sq_head = e.sq_head;
    if (hit.size() == 0) begin
      r.kind = RECORD_UNTRACKED;
      untracked++;
    end else begin
      // The youngest entry has the smallest latency modulo 2^32
      winner = hit[0];
      foreach (hit[i])
        if (e.timestamp - hit[i].timestamp < e.timestamp - winner.timestamp)
          winner = hit[i];
      foreach (hit[i])
        if (hit.size() > 1 && hit[i].generation != e.generation)
          nct_report::fail($sformatf("model: queue %0d CID %04h hits %0d entries across a link reset, which the stimulus must avoid",
                                     e.sqid, e.cid, hit.size()));
      latency = e.timestamp - winner.timestamp;
      r.kind = RECORD_COMPLETED;
      r.double_hit = (hit.size() > 1);
      r.pages_incomplete = winner.pages_incomplete;
      r.opcode = winner.opcode;
      r.latency = latency;
      r.bin = bin(winner.queue, winner.opcode, latency);
      if (r.double_hit)
        double_hits++;
      foreach (hit[i]) begin
        if (hit_way[i] == 2)
          overflow[hit_set[i]].valid = 0;
        else
          ways[hit_way[i]][hit_set[i]].valid = 0;
        table_used--;
        free_pages(hit[i].id);
      end

      // Leave the latency and bin open across a link reset, where the timestamp restarted
      if (winner.generation != e.generation) begin
        mask[31:0] = 32'h0;
        mask[71:64] = 8'h0;
        learn = 1;
      end else if (hist[r.bin] != 32'hFFFF_FFFF) begin
        hist[r.bin]++;
      end
    end
    records++;
    scoreboard.expect_record(r, mask, learn);
  endfunction

  // ---------------------------------------------------------------- queries for the stimulus

  function int set_fill(bit [43:0] page);
    int set = map_set(page);
    int count = 0;
    for (int way = 0; way < 4; way++)
      if (map[set][way].valid)
        count++;
    return count;
  endfunction

  function bit table_has_room(int q, bit [15:0] cid);
    if (!ways[0][table_set(0, q, cid)].valid || !ways[1][table_set(1, q, cid)].valid)
      return 1;
    foreach (overflow[i])
      if (!overflow[i].valid)
        return 1;
    return 0;
  endfunction

  function bit table_holds(int q, bit [15:0] cid);
    for (int way = 0; way < 2; way++) begin
      int set = table_set(way, q, cid);
      if (ways[way][set].valid && ways[way][set].queue == q && ways[way][set].cid == cid)
        return 1;
    end
    foreach (overflow[i])
      if (overflow[i].valid && overflow[i].queue == q && overflow[i].cid == cid)
        return 1;
    return 0;
  endfunction

  function int command_pages();
    int count = 0;
    foreach (map[set, way])
      if (map[set][way].valid && map[set][way].owner != 0)
        count++;
    return count;
  endfunction

  function int overflow_used();
    int count = 0;
    foreach (overflow[i])
      if (overflow[i].valid)
        count++;
    return count;
  endfunction

endclass
