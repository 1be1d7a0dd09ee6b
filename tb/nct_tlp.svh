// PCIe transaction layer packet

class nct_tlp;

  bit               upstream;
  bit [31:0]        dw [$];
  bit               error;
  longint unsigned  not_before;
  longint unsigned  start_cycle;
  int               start_position;
  bit               sent;

  // Set when a completion shares its first beat with a later one on the same tag-log bank
  bit               tag_conflict;

  // DW of a beat at which the driver must start the TLP, or -1 to let the driver choose
  int               place = -1;

  // A response waits for its request to pass, plus a delay in link cycles
  nct_tlp           after;
  int               after_delay;

  // Set header byte k (byte 0 is bits 7:0 of the first DW)
  function void set_byte(int k, bit [7:0] value);
    while (dw.size() <= k / 4)
      dw.push_back(32'h0);
    dw[k / 4][8 * (k % 4) +: 8] = value;
  endfunction

  function bit [7:0] get_byte(int k);
    if (k / 4 >= dw.size())
      return 8'h00;
    return dw[k / 4][8 * (k % 4) +: 8];
  endfunction

  function int header_dws();
    return get_byte(0)[5] ? 4 : 3;
  endfunction

  function int length_dws();
    int length;
    length = {get_byte(2)[1:0], get_byte(3)};
    return (length == 0) ? 1024 : length;
  endfunction

  // Set Fmt, Type and Length
  function void set_common(bit [2:0] fmt, bit [4:0] kind, int length);
    set_byte(0, {fmt, kind});
    set_byte(1, 8'h00);
    set_byte(2, {6'b000000, 2'(length >> 8)});
    set_byte(3, 8'(length));
  endfunction

  // Build a memory read or write
  static function nct_tlp memory(bit upstream, bit write, bit [63:0] address, int length,
                                 bit [7:0] tag, bit [31:0] payload [$]);
    nct_tlp tlp = new();
    bit long_address = (address[63:32] != 0);
    address[1:0] = 2'b00;
    tlp.upstream = upstream;
    tlp.set_common({1'b0, write, long_address}, 5'b00000, length);
    tlp.set_byte(4, 8'h01);
    tlp.set_byte(5, upstream ? 8'h00 : 8'h08);
    tlp.set_byte(6, tag);
    tlp.set_byte(7, (length == 1) ? 8'h0F : 8'hFF);
    if (long_address) begin
      for (int k = 0; k < 8; k++)
        tlp.set_byte(8 + k, address[63 - 8 * k -: 8]);
    end else begin
      for (int k = 0; k < 4; k++)
        tlp.set_byte(8 + k, address[31 - 8 * k -: 8]);
    end
    if (write)
      foreach (payload[i])
        tlp.dw.push_back(payload[i]);
    return tlp;
  endfunction

  // Build a completion with data
  static function nct_tlp completion(bit upstream, bit [7:0] tag, int byte_count,
                                     bit [6:0] lower_address, bit [31:0] payload [$]);
    nct_tlp tlp = new();
    tlp.upstream = upstream;
    tlp.set_common(3'b010, 5'b01010, payload.size());
    tlp.set_byte(4, 8'h00);
    tlp.set_byte(5, 8'h08);
    tlp.set_byte(6, {3'b000, 1'b0, 4'(byte_count >> 8)});
    tlp.set_byte(7, 8'(byte_count));
    tlp.set_byte(8, 8'h01);
    tlp.set_byte(9, 8'h00);
    tlp.set_byte(10, tag);
    tlp.set_byte(11, {1'b0, lower_address});
    foreach (payload[i])
      tlp.dw.push_back(payload[i]);
    return tlp;
  endfunction

  // Build a TLP that the block only counts (a message or an I/O request)
  static function nct_tlp other(bit upstream, int kind);
    nct_tlp tlp = new();
    tlp.upstream = upstream;
    case (kind % 3)
      0: tlp.set_common(3'b001, 5'b10100, 0);
      1: tlp.set_common(3'b000, 5'b00010, 1);
      default: tlp.set_common(3'b000, 5'b01010, 0);
    endcase
    while (tlp.dw.size() < tlp.header_dws())
      tlp.dw.push_back(32'h0);
    return tlp;
  endfunction

  // A new TLP with the same header and payload, not yet sent
  function nct_tlp copy();
    nct_tlp twin = new();
    twin.upstream = upstream;
    twin.dw = dw;
    twin.error = error;
    return twin;
  endfunction

  // Set TD and append a digest DW
  function void add_digest(bit [31:0] digest);
    set_byte(2, get_byte(2) | 8'h80);
    dw.push_back(digest);
  endfunction

  function bit [63:0] address();
    bit [63:0] value = 0;
    if (header_dws() == 4) begin
      for (int k = 0; k < 8; k++)
        value[63 - 8 * k -: 8] = get_byte(8 + k);
    end else begin
      for (int k = 0; k < 4; k++)
        value[31 - 8 * k -: 8] = get_byte(8 + k);
    end
    value[1:0] = 2'b00;
    return value;
  endfunction

  function string describe();
    return $sformatf("%s %0d DW byte0=%02h address %h tag %02h%s", upstream ? "up" : "dn", dw.size(), get_byte(0),
                     address(), get_byte(6), error ? " errored" : "");
  endfunction

endclass
