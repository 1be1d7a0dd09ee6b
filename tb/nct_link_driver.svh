// PCS beat driver for both link directions

class nct_link_driver;

  virtual nct_pcs_if  pins [2];
  nct_ref_model       model;
  nct_random          rng;

  nct_tlp             pending [2][$];
  nct_tlp             current [2];
  int                 position [2];
  longint unsigned    cycle;
  longint unsigned    tlps_sent;

  // Packing knobs
  int                 spread;
  int                 idle_beats;
  bit                 pack_two;
  int                 requests_per_beat;

  // A TLP of at most eight DW whose fields every beat without a TLP shows, with valid low, or null for zeros
  nct_tlp             shown [2];

  function new(virtual nct_pcs_if dn, virtual nct_pcs_if up, nct_ref_model model, nct_random rng);
    pins[0] = dn;
    pins[1] = up;
    this.model = model;
    this.rng = rng;
    current[0] = null;
    current[1] = null;
    shown[0] = null;
    shown[1] = null;
    position[0] = 0;
    position[1] = 0;
    cycle = 0;
    tlps_sent = 0;
    spread = 0;
    idle_beats = 0;
    pack_two = 1;
    requests_per_beat = 1;
  endfunction

  function void send(nct_tlp tlp);
    pending[tlp.upstream].push_back(tlp);
  endfunction

  function bit busy();
    return pending[0].size() > 0 || pending[1].size() > 0 || current[0] != null || current[1] != null;
  endfunction

  function void quiet();
    for (int d = 0; d < 2; d++) begin
      pins[d].valid <= 1'b0;
      pins[d].data <= '0;
      pins[d].sop <= 2'b00;
      pins[d].sop_pos <= 6'd0;
      pins[d].eop <= 2'b00;
      pins[d].eop_pos <= 6'd0;
      pins[d].err <= 1'b0;
    end
  endfunction

  task run();
    forever begin
      @(posedge pins[0].clk);
      #(DRIVE_SKEW_NS);
      cycle++;
      drive(0);
      drive(1);
    end
  endtask

  function bit is_request(nct_tlp tlp);
    return tlp.get_byte(0)[4:0] == 5'b00000 && !tlp.get_byte(0)[7];
  endfunction

  function bit is_completion(nct_tlp tlp);
    return !tlp.upstream && tlp.get_byte(0) == 8'h4A;
  endfunction

  // Pack the next beat of one direction: at most two starts and two ends
  function void drive(int d);
    bit [255:0] data;
    bit [1:0] sop = 2'b00;
    bit [1:0] eop = 2'b00;
    bit [5:0] sop_pos = 6'd0;
    bit [5:0] eop_pos = 6'd0;
    bit err = 0;
    bit used = 0;
    int pos = 0;
    int starts = 0;
    int ends = 0;
    int requests = 0;
    nct_tlp next;
    nct_tlp started [$];

    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = (spread > 0) ? rng.word() : 32'h0;

    // Put no idle beat inside an errored TLP, so that the model knows which beat carries err
    if (idle_beats > 0 && busy() && !(current[d] != null && current[d].error) && rng.chance(idle_beats))
      pos = 8;

    while (pos < 8) begin
      if (current[d] == null) begin
        if (pending[d].size() == 0 || starts == 2)
          break;
        next = pending[d][0];
        if (next.not_before > cycle)
          break;
        if (next.after != null && (!next.after.sent || cycle < next.after.start_cycle + longint'(next.after_delay)))
          break;

        // Give an errored TLP a beat of its own, so that err names it alone
        if (next.error && (pos > 0 || ends > 0))
          break;
        if (next.place >= 0) begin
          if (pos > next.place)
            break;
          pos = next.place;
        end else if (!next.error && spread > 0 && rng.chance(spread)) begin
          pos += rng.range(1, 3);
        end
        if (pos >= 8)
          break;
        if (pos + next.dw.size() <= 8 && ends == 2)
          break;
        if (!pack_two && starts == 1)
          break;

        // Upstream requests each take a lookup, and the block makes one lookup per cycle
        if (d == 1 && is_request(next)) begin
          if (requests == requests_per_beat)
            break;
          requests++;
        end

        void'(pending[d].pop_front());
        current[d] = next;
        position[d] = 0;
        next.start_cycle = cycle;
        next.start_position = pos;
        sop[starts] = 1'b1;
        sop_pos[3 * starts +: 3] = 3'(pos);
        starts++;
        tlps_sent++;
        if (nct_report::verbose)
          nct_report::debug($sformatf("link cycle %0d %s at DW %0d", cycle, next.describe(), pos));
        started.push_back(next);
      end

      while (pos < 8 && position[d] < current[d].dw.size()) begin
        data[32 * pos +: 32] = current[d].dw[position[d]];
        pos++;
        position[d]++;
        used = 1;
      end

      if (position[d] == current[d].dw.size()) begin
        eop[ends] = 1'b1;
        eop_pos[3 * ends +: 3] = 3'(pos - 1);
        ends++;
        current[d].sent = 1;
        if (current[d].error) begin
          err = 1;
          current[d] = null;
          break;
        end
        current[d] = null;
      end
    end

    // Two completions on one tag-log bank in one beat: the first reads as unknown
    if (started.size() == 2 && is_completion(started[0]) && is_completion(started[1])
        && started[0].get_byte(10)[0] == started[1].get_byte(10)[0])
      started[0].tag_conflict = 1;
    foreach (started[i])
      model.link_tlp(started[i]);

    // A beat that carries no TLP may still show a TLP's fields, since only valid says that a beat is present
    if (!used && starts == 0 && ends == 0 && shown[d] != null) begin
      foreach (shown[d].dw[k])
        data[32 * k +: 32] = shown[d].dw[k];
      sop = 2'b01;
      sop_pos = 6'd0;
      eop = 2'b01;
      eop_pos = 6'(shown[d].dw.size() - 1);
    end

    pins[d].valid <= used;
    pins[d].data <= data;
    pins[d].sop <= sop;
    pins[d].sop_pos <= sop_pos;
    pins[d].eop <= eop;
    pins[d].eop_pos <= eop_pos;
    pins[d].err <= err;
  endfunction

endclass
