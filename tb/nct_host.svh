// NVMe host and device traffic

typedef enum int {
  LAYOUT_NONE,
  LAYOUT_PRP,
  LAYOUT_SGL_BLOCK,
  LAYOUT_SGL_SEGMENT
} layout_t;

class nct_host;

  nct_link_driver   link;
  nct_random        rng;

  // Host memory, one word per DW address
  bit [31:0]        memory [longint unsigned];
  bit               used_page [bit [43:0]];

  // Configuration that the host shares with the block
  bit [63:0]        db_page;
  int               dstrd;
  int               lba_shift;

  // Queues as host and device see them
  bit               open [32];
  bit [63:0]        sq_base [32];
  bit [63:0]        cq_base [32];
  int               sq_entries [32];
  int               cq_entries [32];
  int               sq_tail [32];
  int               fetch_head [32];
  int               cq_tail [32];
  bit               phase [32];
  int               next_cid [32];
  nct_command       submitted [32][$];

  // Device side
  int               next_tag;
  int               response_delay;
  int               data_rcb;

  function new(nct_link_driver link, nct_random rng);
    this.link = link;
    this.rng = rng;
    db_page = 64'h0000_0000_FEB0_1000;
    dstrd = 0;
    lba_shift = 9;
    next_tag = 0;
    response_delay = 48;
    data_rcb = 256;
    foreach (open[q]) begin
      open[q] = 0;
      sq_base[q] = 0;
      cq_base[q] = 0;
      sq_entries[q] = 0;
      cq_entries[q] = 0;
      sq_tail[q] = 0;
      fetch_head[q] = 0;
      cq_tail[q] = 0;
      phase[q] = 1;
      next_cid[q] = 0;
    end
  endfunction

  // ---------------------------------------------------------------- memory and pages

  function void write_dw(bit [63:0] address, bit [31:0] value);
    memory[address >> 2] = value;
  endfunction

  function bit [31:0] read_dw(bit [63:0] address);
    if (memory.exists(address >> 2))
      return memory[address >> 2];
    return 32'(address >> 2) ^ 32'hA5C3_5A3C;
  endfunction

  // Pick an unused page: region 0 below 4 GB, region 1 from 4 GB to 32 GB
  //
  // Region 1 stops at 32 GB because above it the map's held-page tag can take two pages as one.
  function bit [43:0] new_page(int region);
    bit [43:0] page;
    do begin
      if (region == 0)
        page = 44'h0_4000 + 44'(rng.below(32'h3_0000));
      else
        page = 44'h10_0000 + 44'(rng.below(32'h0070_0000));
    end while (used_page.exists(page));
    used_page[page] = 1;
    return page;
  endfunction

  function bit [43:0] new_page_in_set(int set, int region);
    bit [43:0] page = new_page(region);
    while (nct_ref_model::map_set(page) != set)
      page = new_page(region);
    return page;
  endfunction

  // Pick a run of unused pages
  function bit [43:0] new_pages(int count, int region);
    bit [43:0] first;
    bit free;
    do begin
      first = (region == 0) ? 44'h0_4000 + 44'(rng.below(32'h3_0000)) : 44'h10_0000 + 44'(rng.below(32'h006F_FF00));
      free = 1;
      for (int i = 0; i < count; i++)
        if (used_page.exists(first + 44'(i)))
          free = 0;
    end while (!free);
    for (int i = 0; i < count; i++)
      used_page[first + 44'(i)] = 1;
    return first;
  endfunction

  function int tag();
    int value = next_tag;
    next_tag = (next_tag + 1) % 256;
    return value;
  endfunction

  // ---------------------------------------------------------------- queues

  function void open_queue(int q, int sq_count, int cq_count, bit [63:0] sq_address, bit [63:0] cq_address);
    open[q] = 1;
    sq_base[q] = sq_address;
    cq_base[q] = cq_address;
    sq_entries[q] = sq_count;
    cq_entries[q] = cq_count;
    sq_tail[q] = 0;
    fetch_head[q] = 0;
    cq_tail[q] = 0;
    phase[q] = 1;
    submitted[q].delete();
    for (int i = 0; i < (sq_count * 64 + 4095) / 4096; i++)
      used_page[sq_address[55:12] + 44'(i)] = 1;
    for (int i = 0; i < (cq_count * 16 + 4095) / 4096; i++)
      used_page[cq_address[55:12] + 44'(i)] = 1;
  endfunction

  function void close_all();
    foreach (open[q]) begin
      open[q] = 0;
      submitted[q].delete();
    end
  endfunction

  function int outstanding(int q);
    return (sq_tail[q] - fetch_head[q] + sq_entries[q]) % sq_entries[q];
  endfunction

  // ---------------------------------------------------------------- commands

  function bit [15:0] cid(int q);
    bit [15:0] value = 16'(next_cid[q]);
    next_cid[q] = (next_cid[q] + 1) % 65536;
    return value;
  endfunction

  function int transfer_nlb(longint unsigned bytes);
    longint unsigned blocks = bytes >> lba_shift;
    return (blocks == 0) ? 0 : int'(blocks - 1);
  endfunction

  // Describe a command's data and the host memory behind it
  function nct_command command(int q, bit [15:0] id, bit [7:0] opcode, layout_t layout, int pages,
                               int chunk_bytes, int region);
    nct_command c = new(q, id, opcode);
    bit [43:0] page;
    bit [43:0] list_page;
    bit [63:0] address;
    int offset;
    case (layout)
      LAYOUT_PRP: begin
        page = new_page(region);
        c.dptr1 = {8'h00, page, 12'h000};
        c.add_data(c.dptr1, chunk_bytes);
        if (pages == 2) begin
          page = new_page(region);
          c.dptr2 = {8'h00, page, 12'h000};
          c.add_data(c.dptr2, chunk_bytes);
        end else if (pages > 2) begin
          list_page = new_page(region);
          offset = 32 * rng.below(8);
          c.dptr2 = {8'h00, list_page, 12'(offset)};
          for (int i = 1; i < pages; i++) begin
            page = new_page(region);
            address = {8'h00, page, 12'h000};
            write_dw(c.dptr2 + 64'(8 * (i - 1)), address[31:0]);
            write_dw(c.dptr2 + 64'(8 * (i - 1) + 4), address[63:32]);
            c.add_data(address, chunk_bytes);
          end
          c.list_address.push_back(c.dptr2);
          c.list_bytes.push_back(8 * (pages - 1));
        end
        c.nlb = 16'(transfer_nlb(longint'(pages) * 4096));
      end
      LAYOUT_SGL_BLOCK: begin
        page = new_pages(pages, region);
        c.psdt = 2'b01;
        c.dptr1 = {8'h00, page, 12'h100};
        c.dptr2 = {4'h0, 28'h0, 32'(pages * 4096 - 256)};
        for (int i = 0; i < pages; i++)
          c.add_data({8'h00, page + 44'(i), (i == 0) ? 12'h100 : 12'h000}, chunk_bytes);
        c.nlb = 16'(transfer_nlb(longint'(pages) * 4096));
      end
      LAYOUT_SGL_SEGMENT: begin
        // One data block per page, split over a segment and, past three, a last segment
        bit [63:0] segment;
        bit [63:0] next_segment;
        int first_count = (pages > 3) ? 2 : pages;
        list_page = new_page(region);
        segment = {8'h00, list_page, 12'h000};
        c.psdt = 2'b01;
        c.dptr1 = segment;
        c.dptr2 = {(pages > 3) ? 4'h2 : 4'h3, 28'h0, 32'(16 * ((pages > 3) ? first_count + 1 : first_count))};
        for (int i = 0; i < first_count; i++) begin
          page = new_page(region);
          sgl_write(segment + 64'(16 * i), {8'h00, page, 12'h000}, 4096, 4'h0);
          c.add_data({8'h00, page, 12'h000}, chunk_bytes);
        end
        c.list_address.push_back(segment);
        c.list_bytes.push_back(16 * ((pages > 3) ? first_count + 1 : first_count));
        if (pages > 3) begin
          list_page = new_page(region);
          next_segment = {8'h00, list_page, 12'h000};
          sgl_write(segment + 64'(16 * first_count), next_segment, 32'(16 * (pages - first_count)), 4'h3);
          for (int i = 0; i < pages - first_count; i++) begin
            page = new_page(region);
            sgl_write(next_segment + 64'(16 * i), {8'h00, page, 12'h000}, 4096, 4'h0);
            c.add_data({8'h00, page, 12'h000}, chunk_bytes);
          end
          c.list_address.push_back(next_segment);
          c.list_bytes.push_back(16 * (pages - first_count));
        end
        c.nlb = 16'(transfer_nlb(longint'(pages) * 4096));
      end
      default: c.nlb = 16'(rng.below(256));
    endcase
    return c;
  endfunction

  function void sgl_write(bit [63:0] where, bit [63:0] address, bit [31:0] length, bit [3:0] kind);
    write_dw(where, address[31:0]);
    write_dw(where + 4, address[63:32]);
    write_dw(where + 8, length);
    write_dw(where + 12, {kind, 4'h0, 24'h0});
  endfunction

  // The sixteen DWs of a submission entry
  function void entry_words(nct_command c, ref bit [31:0] words [$]);
    words.delete();
    words.push_back({c.cid, c.psdt, 6'b000000, c.opcode});
    words.push_back(32'h1);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(c.dptr1[31:0]);
    words.push_back(c.dptr1[63:32]);
    words.push_back(c.dptr2[31:0]);
    words.push_back(c.dptr2[63:32]);
    words.push_back(rng.word());
    words.push_back(32'h0);
    words.push_back({16'h0, c.nlb});
    words.push_back(rng.word());
    words.push_back(32'h0);
    words.push_back(32'h0);
  endfunction

  // Place the submission entry at the tail of its queue
  function void submit(nct_command c);
    int q = c.queue;
    bit [63:0] entry = sq_base[q] + 64'(64 * sq_tail[q]);
    bit [31:0] words [$];
    c.slot = sq_tail[q];
    entry_words(c, words);
    foreach (words[k])
      write_dw(entry + 64'(4 * k), words[k]);
    sq_tail[q] = (sq_tail[q] + 1) % sq_entries[q];
    submitted[q].push_back(c);
  endfunction

  // ---------------------------------------------------------------- TLPs

  function nct_tlp doorbell_tlp(int q, bit is_cq, bit [15:0] value);
    bit [31:0] payload [$];
    payload.push_back({16'h0, value});
    return nct_tlp::memory(0, 1, db_page + 64'((2 * q + is_cq) * (4 << dstrd)), 1, 8'(rng.below(256)), payload);
  endfunction

  function void ring_sq(int q);
    link.send(doorbell_tlp(q, 0, 16'(sq_tail[q])));
  endfunction

  function void ring_cq(int q);
    link.send(doorbell_tlp(q, 1, 16'(cq_tail[q])));
  endfunction

  // Answer a device read with completions cut at the RCB (0: one completion)
  function void answer(nct_tlp request, bit [7:0] read_tag, bit [63:0] address, int bytes, int rcb,
                       bit [31:0] words [$]);
    int done = 0;
    int piece;
    bit [31:0] payload [$];
    nct_tlp tlp;
    while (done < bytes) begin
      piece = bytes - done;
      if (rcb > 0 && piece > rcb - int'((address + 64'(done)) % 64'(rcb)))
        piece = rcb - int'((address + 64'(done)) % 64'(rcb));
      payload.delete();
      for (int i = 0; i < piece / 4; i++)
        payload.push_back(words[done / 4 + i]);
      tlp = nct_tlp::completion(0, read_tag, bytes - done, 7'(address + 64'(done)), payload);
      tlp.after = request;
      tlp.after_delay = response_delay;
      link.send(tlp);
      done += piece;
    end
  endfunction

  // Device read of host memory, answered from the host's copy
  function nct_tlp device_read(bit [63:0] address, int bytes, int rcb, int read_tag = -1);
    bit [31:0] words [$];
    bit [31:0] none [$];
    nct_tlp request;
    bit [7:0] chosen = (read_tag < 0) ? 8'(tag()) : 8'(read_tag);
    for (int i = 0; i < bytes / 4; i++)
      words.push_back(read_dw(address + 64'(4 * i)));
    request = nct_tlp::memory(1, 0, address, bytes / 4, chosen, none);
    link.send(request);
    answer(request, chosen, address, bytes, rcb, words);
    return request;
  endfunction

  function nct_tlp device_write(bit [63:0] address, int bytes);
    bit [31:0] payload [$];
    nct_tlp tlp;
    for (int i = 0; i < bytes / 4; i++)
      payload.push_back(rng.word());
    tlp = nct_tlp::memory(1, 1, address, bytes / 4, 8'h00, payload);
    link.send(tlp);
    return tlp;
  endfunction

  // Device fetch of the next count entries in one read, cut at the RCB
  function void fetch_some(int q, int count, int rcb, ref nct_command fetched [$]);
    void'(device_read(sq_base[q] + 64'(64 * fetch_head[q]), 64 * count, rcb));
    fetch_head[q] = (fetch_head[q] + count) % sq_entries[q];
    for (int i = 0; i < count; i++)
      fetched.push_back(submitted[q].pop_front());
  endfunction

  function void fetch_some_tagged(int q, int read_tag, ref nct_command fetched [$]);
    void'(device_read(sq_base[q] + 64'(64 * fetch_head[q]), 64, 0, read_tag));
    fetch_head[q] = (fetch_head[q] + 1) % sq_entries[q];
    fetched.push_back(submitted[q].pop_front());
  endfunction

  function void read_list(nct_command c, int index, int chunk);
    for (int done = 0; done < c.list_bytes[index]; done += chunk) begin
      int piece = c.list_bytes[index] - done;
      if (piece > chunk)
        piece = chunk;
      void'(device_read(c.list_address[index] + 64'(done), piece, 0));
    end
  endfunction

  // Move the data: device reads for write and compare, device writes for read
  function void transfer(nct_command c);
    foreach (c.data_address[i]) begin
      for (int done = 0; done < c.data_bytes[i]; done += (c.device_reads() ? 512 : 256)) begin
        int piece = c.data_bytes[i] - done;
        if (c.device_reads()) begin
          if (piece > 512)
            piece = 512;
          void'(device_read(c.data_address[i] + 64'(done), piece, data_rcb));
        end else begin
          if (piece > 256)
            piece = 256;
          void'(device_write(c.data_address[i] + 64'(done), piece));
        end
      end
    end
  endfunction

  function bit [31:0] cqe_dw3(bit [15:0] id, bit entry_phase, bit [14:0] status);
    return {status, entry_phase, id};
  endfunction

  // Completion entries at the device's tail, several per write while they share a queue and page
  function void complete(nct_command done [$], int per_write);
    int i = 0;
    while (i < done.size()) begin
      int q = done[i].queue;
      bit [63:0] address = cq_base[q] + 64'(16 * cq_tail[q]);
      bit [31:0] payload [$];
      int count = 0;
      do begin
        nct_command c = done[i];
        payload.push_back(rng.word());
        payload.push_back(32'h0);
        payload.push_back({16'(c.queue), 16'(fetch_head[c.queue])});
        payload.push_back(cqe_dw3(c.cid, phase[q], c.status));
        count++;
        i++;
        cq_tail[q]++;
        if (cq_tail[q] == cq_entries[q]) begin
          cq_tail[q] = 0;
          phase[q] = !phase[q];
        end
      end while (i < done.size() && count < per_write && done[i].queue == q && cq_tail[q] != 0
                 && cq_tail[q] % 256 != 0);
      link.send(nct_tlp::memory(1, 1, address, 4 * count, 8'h00, payload));
    end
  endfunction

  // One completion entry with every field chosen by the caller
  function nct_tlp raw_cqe(int q, int slot, bit entry_phase, bit [15:0] sqid, bit [15:0] id,
                           bit [14:0] status, bit [15:0] sq_head);
    bit [31:0] payload [$];
    payload.push_back(rng.word());
    payload.push_back(32'h0);
    payload.push_back({sqid, sq_head});
    payload.push_back(cqe_dw3(id, entry_phase, status));
    return nct_tlp::memory(1, 1, cq_base[q] + 64'(16 * slot), 4, 8'h00, payload);
  endfunction

  // Count-only traffic in either direction
  function void noise(int count);
    for (int i = 0; i < count; i++) begin
      bit upstream = rng.chance(50);
      int kind = rng.below(3);
      link.send(nct_tlp::other(upstream, kind));
    end
  endfunction

endclass
