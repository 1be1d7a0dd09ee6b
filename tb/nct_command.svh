// One NVMe command as the host and device see it

class nct_command;

  int               queue;
  bit [15:0]        cid;
  bit [7:0]         opcode;
  bit [1:0]         psdt;
  bit [63:0]        dptr1;
  bit [63:0]        dptr2;
  bit [15:0]        nlb;
  int               slot;
  bit [14:0]        status;

  // Device data transfers, each inside one page
  bit [63:0]        data_address [$];
  int               data_bytes [$];

  // Lists that the device reads before the data, in order
  bit [63:0]        list_address [$];
  int               list_bytes [$];

  function new(int queue, bit [15:0] cid, bit [7:0] opcode);
    this.queue = queue;
    this.cid = cid;
    this.opcode = opcode;
    psdt = 2'b00;
    dptr1 = 0;
    dptr2 = 0;
    nlb = 0;
    slot = 0;
    status = 0;
  endfunction

  function bit device_reads();
    return opcode == 8'h01 || opcode == 8'h05;
  endfunction

  function void add_data(bit [63:0] address, int bytes);
    data_address.push_back(address);
    data_bytes.push_back(bytes);
  endfunction

endclass
