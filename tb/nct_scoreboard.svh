// Trace record scoreboard

class nct_scoreboard;

  bit [127:0]       expected [$];
  bit [127:0]       expected_mask [$];
  bit               expected_learn [$];
  int               expected_slack [$];
  bit [127:0]       actual [$];
  longint unsigned  actual_cycle [$];
  bit [127:0]       history [$];
  longint unsigned  history_cycle [$];
  int               matched;
  int               tracked;
  int               untracked;
  int               gaps;

  // Histogram bins taken from records whose bin the model leaves open
  bit [31:0]        learned [256];

  // With learn set, the received record's bin counts in the histogram that the model expects. With slack
  // set, bits 31 to 0 may differ from the expected value by that much.
  function void expect_record(bit [127:0] value, bit [127:0] mask, bit learn = 0, int slack = 0);
    expected.push_back(value);
    expected_mask.push_back(mask);
    expected_learn.push_back(learn);
    expected_slack.push_back(slack);
    compare();
  endfunction

  function void forget_learned();
    foreach (learned[b])
      learned[b] = 0;
  endfunction

  function void observe(bit [127:0] value, longint unsigned cycle);
    actual.push_back(value);
    actual_cycle.push_back(cycle);
    compare();
  endfunction

  // Match records in order as soon as both sides have one
  function void compare();
    bit [127:0] want;
    bit [127:0] mask;
    bit [127:0] got;
    bit learn;
    int slack;
    bit [31:0] distance;
    trace_record_t fields;
    while (expected.size() > 0 && actual.size() > 0) begin
      want = expected.pop_front();
      mask = expected_mask.pop_front();
      learn = expected_learn.pop_front();
      slack = expected_slack.pop_front();
      got = actual.pop_front();
      if (slack > 0) begin
        distance = (got[31:0] > want[31:0]) ? got[31:0] - want[31:0] : want[31:0] - got[31:0];
        if (distance <= 32'(slack))
          mask[31:0] = 32'h0;
      end
      history.push_back(got);
      history_cycle.push_back(actual_cycle.pop_front());
      fields = got;
      if (learn && learned[fields.bin] != 32'hFFFF_FFFF)
        learned[fields.bin]++;
      if ((want & mask) != (got & mask)) begin
        nct_report::note($sformatf("record %0d expected %s", matched, nct_report::record_text(want)));
        nct_report::note($sformatf("record %0d received %s", matched, nct_report::record_text(got)));
        nct_report::fail($sformatf("record %0d differs from the model: expected %032h, received %032h",
                                   matched, want, got));
      end
      case (got[127:124])
        4'd1: tracked++;
        4'd2: untracked++;
        default: gaps++;
      endcase
      matched++;
    end
  endfunction

  function bit idle();
    return expected.size() == 0 && actual.size() == 0;
  endfunction

  function void check_empty(string where);
    if (actual.size() > 0)
      nct_report::fail($sformatf("%s: %0d records that the model does not expect, first %s", where,
                                 actual.size(), nct_report::record_text(actual[0])));
    if (expected.size() > 0)
      nct_report::fail($sformatf("%s: %0d expected records never came, first %s", where,
                                 expected.size(), nct_report::record_text(expected[0])));
  endfunction

endclass
