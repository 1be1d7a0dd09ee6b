Iocaste-NCT interface
=====================

Iocaste-NCT watches one PCIe Gen5 x8 link in both directions and sends a
128-bit trace record north for every NVMe completion entry that the device
writes. This document gives what you see at the ports and registers, and is
complete enough to verify the block from. The structure behind it is in the
specification.

Ports
-----

Link side, on ``lnk_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~

The two directions have the same signals. ``pcs_dn_`` carries host to device
traffic (downstream), ``pcs_up_`` device to host traffic (upstream).

================== ===== ========================================================
Port               Width Meaning
================== ===== ========================================================
``lnk_clk``        1     1 GHz clock from the PCS
``lnk_rst_n``      1     link-domain reset, active low, asynchronous
``pcs_*_valid``    1     a beat is present
``pcs_*_data``     256   eight 32-bit words (DW); DW k is bits 32k+31 to 32k
``pcs_*_sop``      2     bit s: a TLP starts in slot s of this beat
``pcs_*_sop_pos``  6     bits 3s+2 to 3s: the DW (0 to 7) where slot s starts
``pcs_*_eop``      2     bit s: a TLP ends in slot s of this beat
``pcs_*_eop_pos``  6     bits 3s+2 to 3s: the last DW (0 to 7) of slot s
``pcs_*_err``      1     the TLP that ends in this beat is bad (LCRC or framing)
================== ===== ========================================================

A beat holds at most two TLP starts and two ends. Slot 0 is the earlier
position when both bits are set, and a beat with one start or one end may
carry it in either slot. ``pcs_*_err`` may be set only in a beat in which one
TLP ends. A TLP that starts in a beat and has not ended
continues in the next valid beat. Within a DW, TLP byte 4k+j lies in bits
8j+7 to 8j, so byte 0 of the TLP is bits 7 to 0 of its first DW. Header
fields therefore read big-endian across bytes, and payload DWs read as
little-endian 32-bit values, which matches NVMe structures.

Trace side, on ``cor_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ==========================================================
Port           Width Meaning
============== ===== ==========================================================
``cor_clk``    1     850 MHz core clock
``cor_rst_n``  1     core-domain reset, active low, asynchronous
``trc_valid``  1     a record is offered
``trc_ready``  1     the trace controller takes the record in this cycle
``trc_data``   128   the record
============== ===== ==========================================================

A record transfers in a cycle where ``trc_valid`` and ``trc_ready`` are both
high. While ``trc_valid`` is high and ``trc_ready`` is low, ``trc_data`` holds
its value. ``trc_valid`` is low during a core reset.

APB, on ``apb_clk``
~~~~~~~~~~~~~~~~~~~

``apb_clk``, ``apb_rst_n`` (active low, asynchronous), ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready`` and ``apb_pslverr`` follow AMBA APB3.
Accesses are 32-bit words; ``apb_paddr[1:0]`` is ignored. An access to the
link or core window inserts wait states until the other domain answers.

Test
~~~~

=================== ===== =====================================================
Port                Width Meaning
=================== ===== =====================================================
``scan_clk``        1     shift clock, and the APB domain's clock in capture
``scan_en``         1     1: shift
``scan_in``         8     chain inputs
``scan_out``        8     chain outputs
``test_mode``       1     1: scan shift or capture; 0: functional
``test_lnk_pulses`` 2     capture pulses of the ``lnk_clk`` OCC (0, 1 or 2)
``test_cor_pulses`` 2     capture pulses of the ``cor_clk`` OCC (0, 1 or 2)
=================== ===== =====================================================

``test_mode``, ``test_lnk_pulses`` and ``test_cor_pulses`` are static in a
test. In functional mode hold ``test_mode`` and ``scan_en`` low.

Link traffic that the block reads
---------------------------------

Header fields
~~~~~~~~~~~~~

The block reads these fields, with byte numbers as in the PCIe Base
Specification (byte 0 is the first byte of the header).

=============== ==================================================================
Field           Where
=============== ==================================================================
Fmt, Type       byte 0, bits 7 to 5 and 4 to 0
Length (DW)     byte 2 bits 1 to 0, byte 3
Tag             byte 6 (memory requests), byte 10 (completions)
Address         bytes 8 to 11 (3 DW header) or 8 to 15 (4 DW), address bits 1 to 0 are zero
Byte Count      byte 6 bits 3 to 0, byte 7 (completions)
Lower Address   byte 11 bits 6 to 0 (completions)
Status          byte 6 bits 7 to 5 (completions)
=============== ==================================================================

Fmt 000 and 001 with Type 00000 is a memory read (MRd), Fmt 010 and 011 with
Type 00000 a memory write (MWr), Fmt 010 with Type 01010 a completion with
data (CplD). Other TLPs are counted and ignored. Tags are 8 bits; the block
ignores the T8 and T9 bits. A TLP digest (TD set) is ignored. A payload
longer than Length is not read.

Downstream (host to device)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Doorbell writes
  An MWr of one DW whose address bits 63 to 12 equal the doorbell page
  (``DB_PAGE``). With the stride 4 << ``DSTRD`` bytes, the offset within the
  page gives n = offset / stride, queue = n / 2, and n odd for a completion
  queue head doorbell, even for a submission queue tail doorbell. The value is
  bits 15 to 0 of the payload DW. A write at an offset that is no multiple of
  the stride, or for a queue at or above ``QUEUE_PAIRS``, is counted in
  ``DB_IGNORED`` and gives no event.

Completions of device reads
  A CplD is matched by its tag to the upstream read that the device issued.
  What the read was found to target decides what the payload gives (next
  section). A completion whose tag is unknown or whose lookup is still
  pending is counted in ``UNKNOWN_CPL`` and gives nothing. Split completions
  (RCB 64 or 128) are handled; the position of each completion within its
  request follows from the request's length and the completion's Byte Count.
  When two completions start in one beat and their tags have the same bit 0,
  the first is treated as unknown if its read targeted a submission queue or
  list page, because each tag-log bank gives one read per cycle. This holds
  unless the second continues into a later beat and the next cycle carries no
  beat, in which case both are handled in full.

Errored TLPs
  A TLP that ends in a beat with ``pcs_*_err`` gives no event, because the
  link layer replays it. The TLP ends with its digest when TD is set. It is
  counted in ``DN_TLPS`` or ``UP_TLPS`` and in ``ERR_TLPS`` and moves no other
  link counter, except that whether ``PARTIAL`` counts it is free. Only
  completions that carry submission entries or list data are walked. An event
  of a walked completion is judged by the beat that carries the event's last
  DW, so an event whose last DW came in an earlier beat stands, and an event
  with a DW in the errored beat is lost. A completion-entry write gives its
  events after its last DW, so an errored one gives none.

Upstream (device to host)
~~~~~~~~~~~~~~~~~~~~~~~~~

Every MRd and MWr is looked up in the page map by its address page (bits 55 to
12; an address with any of bits 63 to 56 set misses). Requests wait in a queue
of 16 and are answered in order, one map read per cycle. The page cache keeps
the results of the last eight pages read from the map (see the link domain's
registers below). A request that is answered from the cache, or misses for its
address, can be answered in the same cycle as the request before it, provided
that neither is an MWr of 4 DW or more and the cached page is not an SQ or
list page. Reads that go to eight pages or fewer in turn are therefore
answered at two per cycle, whereas requests to more pages in turn, and writes
that carry completion entries, are answered at one per cycle (see Event
order). A request that finds the queue full is counted in ``LOOKUP_DROPS``;
its tag is then unknown, so its completion gives nothing.

================== ============ ==============================================
Request            Page class   Result
================== ============ ==============================================
MRd                SQ           each 64-byte entry of the completions is a
                                submission entry event
MRd                list (PRP)   each 32 bytes of a completion's payload,
                                counted from its first byte, are one PRP event
                                of up to four list entries
MRd                list (SGL)   each 32 bytes, counted the same way, are one
                                SGL event of up to two descriptors
MRd                data         one data event of Length x 4 bytes (device read)
MWr                CQ           each 16-byte entry is a completion entry event,
                                up to four per write; more are counted in
                                ``CQE_EXCESS``
MWr                data         one data event of Length x 4 bytes (device write)
other or miss                   nothing; the tag is marked as no interest
================== ============ ==============================================

A submission-queue fetch must start on an entry boundary; a completion whose
payload starts or ends within an entry is counted in ``PARTIAL`` and its
partial entries give nothing. The slot of a submission entry is the page's
index within its queue times 64 plus address bits 11 to 6 of the entry. The
slot of a completion entry is the page index times 256 plus address bits 11
to 4.

Event order
~~~~~~~~~~~

Each event carries the 32-bit link timestamp of the first beat of its TLP.
The timestamp counts ``lnk_clk`` cycles. The first beat taken after a link
reset is the one sampled on the fifth ``lnk_clk`` edge after ``lnk_rst_n``
rises (the sixth when the rise lands close to an edge), and its timestamp is
0. The core receives events in timestamp order, downstream before upstream
when equal. The event FIFO has 128 entries, and one entry enters it per cycle.
An entry holds one event, or two doorbells, completion entries or data events
that follow each other, of one direction or a doorbell and an upstream event,
so up to two events enter per cycle.

A walked completion can hold the upstream events back for the length of the
TLP, and upstream requests still in the lookup can hold a walk's events back
for as long as their lookups take. These events wait in the FIFO: entries are
reserved for the events that the older TLPs can still give, and the events
that wait behind them are written behind the reserved entries. The core reads
an entry only once every entry before it is written. Reserved entries that are
left unused are skip entries, which the core reads and drops. A walked
completion needs an entry for every event it can still give. Until they fit,
the upstream events wait in front of the FIFO. A walk's entries are reserved
only while none of its direction's events waits in front of the FIFO, so they
cover every event the walk gives from then on. An event that the walk loses,
to an errored beat or a full queue, leaves its entry to a skip entry too.
Upstream entries are reserved, oldest request first, while a walk's event
waits behind requests in the lookup and the lookup holds 12 requests or more,
or the oldest of them is a write of two or more completion entries. One or two
requests that give one event at most take an entry, three or four take two, a
write of two completion entries takes one and a write of three or four takes
two. Skip entries are not counted in ``EVENTS_WRITTEN``.

The FIFO takes one entry per cycle, in this order: the next event of a
reserved entry (downstream before upstream), a skip entry, and then the gap or
the oldest event of either direction.

Events that arrive faster than the FIFO takes them wait in queues of 80
doorbells, 26 other downstream events and 4 upstream events, and the lookup
queue behind them. A doorbell waits behind the upstream requests that started
before it, at most as long as a full lookup queue takes to drain, and 80
places hold the doorbells that the link carries meanwhile. An event that finds
the FIFO full, or its queue full, is dropped and counted in
``EVENTS_DROPPED``; the link side then inserts a gap
event, which carries the number of events it counts and the oldest timestamp
among them, as soon as the FIFO has room. After a drop at a full FIFO, further
events wait until 16 entries are free. The first enable after a link reset,
power-on included, also gives a gap event, with the link-reset flag set and
timestamp 0.
Drops not yet reported when the link is reset are discarded, and the
link-reset gap carries a count of 0. A link reset, or clearing
``CTRL.enable``, gives up the first reserved entry not yet written and every
entry after it: the events still to come for the reserved entries and the
events written behind them, which ``EVENTS_WRITTEN`` has already counted. A
reserved entry whose write falls in the first cycle of the reset or the
disable is not written, so it is given up with them. The core receives every entry before
it, and never an entry that was not written.

A gap counts drops up to two cycles before it is written, and later drops go
into the next gap. Because a walked event carries its completion's first beat,
a drop can be older than events already written. A gap record can therefore
carry a timestamp older than the event written before it, which is an
exception to the timestamp order above.

Upstream requests that each need a map read are looked up at one per cycle,
the limit of the map's single read port. This holds for requests to more than
eight pages in turn (see Upstream). A faster run of them waits in the lookup
queue of 56, which takes a run of 128 at any rate the link carries, as many as
the FIFO holds, also beside doorbells at 1.25 per ns. In the testbench, a run
of 128 3-DW MRds to 16 pages in turn at 1.25 per ns (five per four beats), at
1.5 per ns and at 1.5625 per ns loses none, and so does the last beside 62,
90 or 100 CQ head doorbells at 1.25 per ns from beat 60, 40 or 30 of the run.
A longer run at more than one per cycle fills the queue, and so can a long
walk beside a fast run, which takes the FIFO's writes that the run needs (see
the specification, Limitations). A request that finds the queue full is lost
before it gives an event, so no gap event marks it.

What the core does with each event
-----------------------------------

The core retires one event per ``cor_clk`` cycle whenever the FIFO holds one,
the trace port is not stalled and the install queue has room (below). A skip
entry takes a cycle and gives no event.

Doorbell
  A submission-queue tail doorbell sets that queue's ``SQ_TAIL``, a
  completion-queue head doorbell its ``CQ_HEAD``. A doorbell for a queue that
  is not enabled is ignored.

Submission entry
  The command (queue, CID, opcode, NLB, submission timestamp) is inserted in
  the command table and ``SQ_HEAD`` becomes slot + 1 (modulo the queue size).
  The table holds 512 commands in two ways of 256 sets, with a different hash
  of (queue, CID) for each way (below), and an overflow store of 32 entries.
  An insert takes way 0 if its set is free there, else way 1, else a free
  overflow entry, else it fails and is counted in ``INSERT_FAILURES``. An
  insert never checks for an older entry with the same key.

  For an I/O read (02h), write (01h) or compare (05h) the data pages are
  installed in the page map. The transfer is (NLB + 1) << ``LBA_SHIFT``
  bytes. With PRPs (PSDT 00b) the page of PRP1 is a data page. If the
  transfer ends within PRP1's page, PRP2 is not used. If it ends within the
  next page, the page of PRP2 is a data page too. If it goes beyond, PRP2
  points to a PRP list whose page is installed as a list page. One pointer or
  descriptor is one install request of up to 32 pages. With SGLs (PSDT 01b
  or 10b) DPTR is one descriptor: a data block (type 0h) installs every page
  that it covers, up to 32; a segment or last segment (type 2h or 3h)
  installs its page as an SGL list page. Commands of other opcodes and of
  queue 0 install nothing, and neither does a command whose insert failed.

  Install requests wait in a queue of 32 places, which never refuses one. A
  place holds one request, or two entries of one PRP event. While the
  queue is short of room, the core holds the next submission entry, PRP or
  SGL event, and every event behind it, until the map writer has taken enough
  requests. The writer installs a page every two ``cor_clk`` cycles (2.35 ns),
  so a PRP list in one completion holds the core for about 2.35 ns for each
  entry beyond 62, and the event FIFO takes what arrives meanwhile. Under a
  stream of 0.75 events per ns, lists of up to 148 entries lose nothing.

PRP and SGL events
  The valid list entries of a PRP event are installed as data pages of the
  command that owns the list (Page map, below). The descriptors of an SGL
  event are handled as a DPTR descriptor is. The last entry of a PRP list page
  is treated as a data page; chained lists are not followed.

Data event
  ``READ_BYTES`` (device reads) or ``WRITE_BYTES`` (device writes) of the
  queue grows by the byte count.

Completion entry
  The entry's slot and phase are checked against the completion queue's
  expected tail and phase. A different slot sets ``tail_error`` in the record,
  a different phase ``phase_error``; both are counted. The expected tail then
  becomes slot + 1, wrapping to 0 at the queue size, and the expected phase
  becomes the entry's phase, inverted when the tail wraps. A lost or repeated
  entry therefore flags one record, not every later one. A queue starts with tail 0 and phase 1 when it is
  enabled. The entry's (SQ identifier, CID) is looked up in both ways and the
  overflow store. A hit sends a completed record, clears the entry and frees
  its pages, and adds one to the histogram bin. Two or more hits (stale entries
  after lost completions) send the youngest entry, clear all of them and free
  their pages, set ``double_hit`` and count one. The youngest is the entry
  with the smallest latency, completion timestamp minus submission timestamp
  modulo 2^32, which is exact while the stale entry is less than 4.29 s old.

  A command fetched before a link reset and completed after it gives a
  completed record whose latency spans the reset and has no meaning; the gap
  record with the link-reset flag that comes between them marks the break. A miss sends an untracked record. An
  SQ identifier at or above ``QUEUE_PAIRS`` always misses.

Gap event
  The core sends a gap record.

The core keeps retiring queued events while the tracer is disabled.
``LBA_SHIFT`` is taken while the tracer is disabled. A completion entry for a
queue that is not enabled is still checked and moves that queue's expected
tail and phase. Writing 1 to ``QCTRL.enable`` of an enabled queue does
nothing.

A completion entry reaches ``trc_data`` (with ``trc_valid``) at most 9 core
cycles after the core reads it from the event FIFO, when ``trc_ready`` is
high. While a record waits at the port with ``trc_ready`` low, the core reads
no event from the FIFO. It may read the next event in the same cycle in which
the waiting record is taken, so with the read cycle counted as cycle 1, an
event read then reaches the port in the cycle that the latency gives.

Hashes
~~~~~~

With the queue index q (5 bits) and CID c (16 bits), the key k = {q, c} is 21
bits. Each table way takes the CRC-8 of k, most significant bit first, from
an initial value of 0, with polynomial 0x07 for way 0 and 0x2F for way 1.
Sequential CIDs on many queues then spread over all sets of both ways.

The page-map set of page p (address bits 55 to 12) is p[6:0] xor p[13:7] xor
p[20:14] xor p[27:21].

Page map
~~~~~~~~

The map holds 512 pages in four ways of 128 sets. Enabling a queue installs
its submission queue pages (entries x 64 bytes, rounded up to pages) and
completion queue pages (entries x 16 bytes) as queue pages. An install takes
a free way of the page's set and never evicts a live entry. An install that
finds its set full is counted in ``INSTALL_FAILURES`` and sets
``pages_incomplete`` in the command's record, or the queue's
``PAGES_INCOMPLETE`` bit. The entries of a command are freed after its
completion record is sent, and a free removes only that command's entries.

A list page (PRP or SGL) is held once for each list in it, by the command
that owns the list and with the list's start (address bits 11 to 3). A read
of the page takes the list with the highest start at or below the read's
address, before any other entry of the page. A read below every list's start
takes the page's other entry if it has one, and otherwise misses. Lists of
several live commands in one page (taken from a shared pool page) therefore
each give their entries to their own command, as long as the lists do not
overlap.

Any other page is held once. An install of a page that is held already, as
any kind, is skipped and not counted. A data page that two live commands
share is therefore held by the first command that installed it. The device's
data on that page counts for the first command's queue, and the page is freed
with the first command, after which the device's data on it is not counted
for either. Whether a page is held already is found from its set and a 16-bit
tag, p[22:7] xor p[38:23] xor {00000000000, p[43:39]}, which is exact for host
addresses below 32 GB; above that, two pages can be taken as one, and the
second is then not installed and not counted.

Trace record
------------

=========== ================ ==========================================================
Bits        Field            Completed and untracked records
=========== ================ ==========================================================
127:124     kind             1 completed, 2 untracked, 3 gap
123         tail_error       slot differed from the expected tail
122         phase_error      phase differed from the expected phase
121         double_hit       two table entries matched
120         pages_incomplete a page install of the command failed
119:112     opcode           from the submission entry (0 when untracked)
111:96      cid              from the completion entry
95:80       sqid             from the completion entry
79:72       cq               completion queue index
71:64       bin              histogram bin (0 when untracked)
63:49       status           from the completion entry, bits 31 to 17 of its DW3
48          phase            from the completion entry
47:32       sq_head          from the completion entry
31:0        latency          completion timestamp minus submission timestamp, in ns
                             (0 when untracked)
=========== ================ ==========================================================

A gap record has kind 3, bits 111 to 96 (cid) hold the number of events
dropped (saturating at 65535), bit 49 is set when the gap follows a link
reset, bits 31 to 0 hold the gap's link timestamp, and all other bits are 0.

The histogram bin is {class, log2}: log2 is the position of the highest set
bit of the latency (0 for a latency of 0 or 1), and class is 7 for queue 0
and otherwise 0 for read (02h), 1 write (01h), 2 flush (00h), 3 write zeroes
(08h), 4 dataset management (09h), 5 compare (05h) and 6 any other opcode.

Registers
---------

Reads of unmapped addresses return 0. Writes to read-only or unmapped
addresses are ignored. Counters are 32 bits and wrap.

APB domain (0x000 to 0x0FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============ ==== ===========================================================
Address Name         Type Meaning
======= ============ ==== ===========================================================
0x000   ID           RO   0x4E435401
0x004   CTRL         RW   bit 0: enable (reset 0)
0x008   DB_PAGE_LO   RW   bits 31 to 12: doorbell page address bits 31 to 12 (reset 0)
0x00C   DB_PAGE_HI   RW   doorbell page address bits 63 to 32 (reset 0)
0x010   CONFIG       RW   bits 1 to 0: DSTRD (reset 0); bits 7 to 4: LBA_SHIFT (reset 9)
0x014   STATUS       RO   bit 0: link domain in reset; bit 1: core domain in reset
0x018   PARAMS       RO   bits 7 to 0: QUEUE_PAIRS
======= ============ ==== ===========================================================

``DB_PAGE``, ``CONFIG`` and the queue registers may be changed only while
``CTRL.enable`` is 0. While the tracer is disabled the link side ignores PCS
beats and writes no events, and every tag is unknown, so a completion of a
read issued before the tracer was enabled gives nothing.

Link domain (0x100 to 0x1FF), read only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ================ =====================================================
Address Name             Counts
======= ================ =====================================================
0x100   DN_TLPS          downstream TLPs seen
0x104   UP_TLPS          upstream TLPs seen
0x108   ERR_TLPS         TLPs ended with ``pcs_*_err``
0x10C   EVENTS_WRITTEN   events written to the FIFO, gap events included
0x110   EVENTS_DROPPED   events lost to a full FIFO or queue
0x114   LOOKUP_DROPS     requests lost to a full lookup queue
0x118   UNKNOWN_CPL      completions with an unknown or pending tag
0x11C   DB_IGNORED       doorbell writes at a bad offset or queue
0x120   CACHE_HITS       lookups answered by the page cache
0x124   PARTIAL          completions with a partial submission entry
0x128   CQE_EXCESS       completion entries beyond four in one write
0x12C   TIMESTAMP        the current link timestamp
======= ================ =====================================================

The page cache holds the results of the last eight pages read from the map,
each from the cycle it leaves the lookup until the link side samples a batch
of map writes to that page's set, or a newer page takes its entry, the oldest
filled first. A page that
holds a list entry is never kept. Whether a request that comes before every
lookup ahead of it has left is answered by the cache is free.

Core domain (0x200 to 0xFFF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ================ ==== ================================================
Address Name             Type Meaning
======= ================ ==== ================================================
0x200   RECORDS          RO   records taken at the trace port, gap records
                              included
0x204   UNTRACKED        RO   untracked records sent
0x208   PHASE_ERRORS     RO   completion entries with a phase error
0x20C   TAIL_ERRORS      RO   completion entries with a tail error
0x210   INSERT_FAILURES  RO   commands that found no table entry
0x214   INSTALL_FAILURES RO   page installs that failed
0x218   DOUBLE_HITS      RO   completions that matched two entries
0x21C   TABLE_USED       RO   live commands in the table
0x220   MAP_USED         RO   page-map entries written and not yet cleared
0x224   EVENTS           RO   events retired
0x228   CORE_STATUS      RO   bit 0: page-map sweep done
0x230   CORE_CTRL        WO   bit 0: clear the histogram; bit 1: clear 0x200 to 0x218, 0x224 and the byte counts
0x400   HIST[b]          RO   bin b (0 to 255) at 0x400 + 4b, saturating
0x800   queue registers  RW   queue q at 0x800 + 0x40 q, below
======= ================ ==== ================================================

Queue q, at offset 0x800 + 0x40 q for q below ``QUEUE_PAIRS``:

====== ============ ==== ======================================================
Offset Name         Type Meaning
====== ============ ==== ======================================================
0x00   SQ_BASE_LO   RW   submission queue base, bits 31 to 12
0x04   SQ_BASE_HI   RW   submission queue base, bits 63 to 32
0x08   CQ_BASE_LO   RW   completion queue base, bits 31 to 12
0x0C   CQ_BASE_HI   RW   completion queue base, bits 63 to 32
0x10   SIZE         RW   bits 9 to 0: SQ entries - 1; bits 25 to 16: CQ entries - 1
0x14   QCTRL        RW   bit 0: enable; read only: bit 1 PAGES_INCOMPLETE,
                         bit 2 installing, bit 3 expected phase
0x18   SQ_STATE     RO   bits 15 to 0: SQ_TAIL; bits 31 to 16: SQ_HEAD
0x1C   CQ_STATE     RO   bits 15 to 0: expected CQ tail; bits 31 to 16: CQ_HEAD
0x20   READ_BYTES   RO   bytes read by the device for this queue's commands
0x24   WRITE_BYTES  RO   bytes written by the device for this queue's commands
====== ============ ==== ======================================================

Setting QCTRL.enable installs the queue's pages and sets SQ_TAIL, SQ_HEAD,
CQ_HEAD and the expected tail to 0 and the expected phase to 1.
``QCTRL.installing`` then reads 1 until the queue's last page write is in the
map and its batch's grant has fallen. Clearing it removes the queue's pages. Queues must be physically contiguous.

Where requests meet
-------------------

* Two TLP starts in one beat are handled in slot order.
* Events of both directions with the same timestamp: downstream first.
* A completion entry and a submission entry for the same (queue, CID) retired
  in consecutive cycles: the insert is visible to the lookup.
* A completion that clears a table entry and an insert in the next cycle that
  hashes to the same set: the insert sees the entry free.
* Back-to-back completion entries of one queue: the second is checked against
  the tail and phase that the first left.
* Back-to-back completions that fall in one histogram bin: both are counted.
* An APB read of a histogram bin in the cycle that the bin is updated returns
  the value before or after the update; the order is free.
* A page-map install and a lookup of the same set: a lookup during the batch
  of writes that holds the install is not held back. It sees none of the
  batch's writes to that set, and from the cycle after the link side samples
  the batch it takes the ways being written as empty. A lookup issued more
  than a cycle after the grant falls sees all of them.
* A fill of the page cache and a batch of writes to the page's set: a result
  that leaves while the batch holds the set, or that was read with ways left
  out, fills no entry, and an entry emptied by the batch is refilled only in
  its turn.
* Two installs of the same data page for different commands: the first holds
  it. Two lists in one page each hold an entry.

Resets
------

Each domain can be reset alone.

``lnk_rst_n``
  The link side ignores PCS beats, writes no events and keeps the FIFO write
  pointer. Events already queued stay valid, except those that a reservation
  gives up (Event order above). All tags become unknown, so
  completions of reads issued before the reset give nothing. The link counters
  and the timestamp restart at 0. After the reset, the first event is a gap
  event with the link-reset flag set. Page installs under way finish after
  the reset.

``cor_rst_n``
  ``trc_valid`` is low from the third ``cor_clk`` edge after ``cor_rst_n``
  falls, because the reset is asserted through the synchronizer. The core clears the command table, the queue state
  and registers, the counters, the histogram and the page map (a sweep of
  512 writes, one way of one set per ``cor_clk`` cycle, with their handshake
  about 530 cycles), and then discards every
  event in the FIFO. While the sweep runs,
  every link lookup misses. A batch of page-map writes cut by the reset is
  lost with the page map.

``apb_rst_n``
  Configuration returns to its reset values, so the tracer is disabled.

An APB access to the link or core window completes with ``apb_pslverr`` and
read data 0 when the domain's reset pin falls after the ``apb_clk`` edge that
samples the access's setup phase. An access whose setup phase begins after the
domain's reset has ended is served normally. An access set up while the
domain is in reset waits up to 8 ``apb_clk`` cycles for the domain's
``STATUS`` bit to clear, and completes with ``apb_pslverr`` and read data 0 if
it has not. A reset pin that falls in the 4 ns before the sampling edge can
end the access either way. A reset of any length is seen.
