Iocaste-NCT specification
=========================

Iocaste-NCT watches both directions of one PCIe Gen5 x8 link and turns the
NVMe traffic on it into 128-bit trace records. The PCS to the south delivers
each direction as 256-bit beats on ``lnk_clk``. The link side registers the
beats, finds up to two TLP starts in each, decodes the headers, logs the tags
of device reads and classifies every device read and write through the page
map. It reduces each TLP of interest to one or more events, stamps them with a
32-bit nanosecond counter and writes them in timestamp order into a
128-entry two-clock FIFO, one 256-bit entry per cycle and up to two events to
an entry.

The core reads one event per ``cor_clk`` cycle. It parses submission entries,
PRP lists and SGL descriptors, keeps the queue contexts and a table of
outstanding commands, and installs the commands' pages in the page map. It
checks every completion entry against its queue's expected tail and phase,
matches it to its command, bins its latency in a histogram and sends a record
north on ``trc_valid`` and ``trc_ready``. APB configures the block and reads
its counters and histogram.

What you see at the ports and registers is given in *Iocaste-NCT interface*,
whose tables are not repeated here. The block is one flat level,
``iocaste_nct``, in ASAP7, and the chip carries two of them.

Clocks and modes
----------------

============ ================== ========== ===============================================
Clock        Source             Period     Logic
============ ================== ========== ===============================================
``lnk_clk``  PCS, south edge    1.000 ns   capture, alignment, decode, tag log, page-map
                                           lookup, FIFO write
``cor_clk``  chip PLL, west     1.176 ns   FIFO read, parser, queue contexts, command
             edge                          table, page-map write, histogram, trace
``apb_clk``  control fabric,    10 ns      APB slave and configuration registers
             west edge
``scan_clk`` tester, west edge  10 ns      every chain in shift, the APB domain in capture
============ ================== ========== ===============================================

The four clocks are asynchronous to each other. The block has three timing
modes, each with its own SDC.

=========== =================================================== ==========================
Mode        Clocks at the flops                                 Case analysis
=========== =================================================== ==========================
func        ``lnk_clk``, ``cor_clk``, ``apb_clk``               ``test_mode`` = 0
shift       ``scan_clk`` on every flop and macro                ``test_mode`` = 1,
                                                                ``scan_en`` = 1
capture     ``lnk_clk`` and ``cor_clk`` through their OCC       ``test_mode`` = 1,
            gates, ``scan_clk`` on the APB domain               ``scan_en`` = 0
=========== =================================================== ==========================

In func, ``scan_en`` is an asynchronous input. Its paths into the OCC
synchronizers are bounded by ``set_max_delay`` of 1.0 ns with
``set_false_path -hold``, so that it is timed in one mode only. The shift SDC
also defines ``lnk_clk`` and ``cor_clk``, because each OCC's counter and
synchronizer run on the raw fast clock. Paths between the link, core and APB
domains are not captured at speed. Every capture between domains is masked in
the patterns (see *Iocaste-NCT integration notes*, section Test protocol), so
these paths carry no capture, and they keep the same bounded crossing
constraint as in func. No mode uses ``set_clock_groups`` or a false path
between whole clocks.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
1.0 ns with ``set_false_path -hold``. The crossings are the Gray pointers and
the clear request and answer of the event FIFO, the page-map write handshake,
the APB request and acknowledge handshakes, the quasi-static configuration
(changed only while the tracer is disabled), and the reset and ``scan_en``
synchronizers.

On-chip clock control
~~~~~~~~~~~~~~~~~~~~~

Each fast domain has an OCC (``nct_occ``) at the root of its tree. It is built
from plain mux cells::

    clk_out = test_mode ? (scan_en ? scan_clk : gated fast clock) : raw fast clock

Case analysis on ``test_mode`` and ``scan_en`` therefore passes through it, and
the functional path goes through the two muxes but never through the gate. The
APB domain has a plain test mux in which ``test_mode`` selects ``scan_clk``.

Release 1.1 builds the same function in one cell. Each OCC's output is an
AO222 (``nct_clk_select``) whose selects are decoded from ``test_mode`` and
``scan_en``: the raw fast clock while ``test_mode`` is low, the gated fast
clock while ``test_mode`` is high and ``scan_en`` low, and ``scan_clk`` while
both are high. The change is a patch in ``eco/``, which ``make eco-rtl``
applies to a copy of ``rtl/``; ``rtl/`` keeps release 1.0's two muxes. Only
the capture and scan selects move within a test, when ``scan_en`` changes
between shift and capture. The tester changes ``scan_en`` while ``scan_clk``
is low, and the gate is closed whenever ``scan_en`` is high or has just fallen,
so both inputs whose selects change are low when they change, and no runt or
extra pulse can reach the tree.

In capture, the gate passes exactly the programmed number of pulses (0, 1 or
2, from ``test_lnk_pulses`` and ``test_cor_pulses``) at the functional period.
A two-flop synchronizer on the raw fast clock takes in ``scan_en``, and a
counter, held clear while the synchronized ``scan_en`` is high, counts fast
cycles from its fall. The gate enable is registered. The first pulse is the
third fast edge after the synchronizer output falls, which is the fifth edge
after ``scan_en`` falls when the first flop samples the fall cleanly. The gate
closes after the programmed pulses and stays closed until ``scan_en`` has risen
and fallen again.

The tester moves ``scan_en`` only while ``scan_clk`` is low. When ``scan_en``
falls the gate is still closed, because the synchronizer has not yet seen the
fall. When ``scan_en`` rises the gate has already closed, because the tester
waits for it (see *Iocaste-NCT integration notes*, section Test protocol). Both
mux inputs are low at each switch, so neither switch can make a runt pulse. The
counter and synchronizer flops of the OCC are not scanned.

Resets
------

Each domain has its own active-low reset pin (``lnk_rst_n``, ``cor_rst_n``,
``apb_rst_n``), which may be asserted at any time and for any length. The reset
synchronizer (``nct_rst_sync``) has four flops on the domain's clock. The first
two have an asynchronous clear, so that a pulse of any length is caught. The
last two are plain flops that retime the result. The domain's reset therefore
asserts on the second clock edge after the pin falls and releases on the fourth
edge after it rises (the fifth when the rise lands close to an edge). Even the
shortest pulse gives at least two cycles of reset. The clock must run for the
reset to act.

Functional flops take the synchronized reset synchronously, so every one of
them has a scan twin (no ASAP7 scan flop has an asynchronous reset). Because
every flop of a domain sees its reset on the same edge, a reset pin edge near a
clock edge cannot leave part of a register in reset and part out. This matters
most for the FIFO write pointer, which must hold its value through a link
reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The event FIFO keeps its pointers in Gray form alone, which makes every
power-up value a consistent pointer. The RAM address is the Gray code of the
pointer modulo 128. A core reset clears both pointers through a request and an
answer that cross between the two sides. The read side raises the request in
its reset and holds it until the write side answers that its pointer is 0,
which can be long after the reset when ``lnk_clk`` starts late. Until then the
read side takes no word, the write side holds its pointer at 0, and the FIFO
never reads full, so neither side decodes the other's jump as words. A link
reset never moves a pointer.

``lnk_rst_n`` alone
  The link side ignores PCS beats, writes no events and holds its FIFO write
  pointer. Events already queued stay valid, except the entries that the event
  merge gives up with a reservation (see Units). The state of every tag (unknown,
  pending or classified) is kept in flops, and the reset sets each one to
  unknown at once, so no completion of a read issued before the reset can be
  taken for submission entries. The link counters and the timestamp restart
  at 0. After the reset the link side writes a gap event with ``link_reset``
  set and a count of 0, because drops not yet reported are discarded, and the
  core turns it into a gap record. A reset during a batch of map writes ends
  the grant and the hold. The writer pauses, because it writes only while it
  sees the grant. Its request and the batch's sets stay unchanged, so after
  the reset the link side samples the same batch again and grants, and the
  writer finishes it. The writes that the writer makes in the 3 core cycles
  before it sees the grant fall reach sets that no lookup can read, because
  the lookup queue is empty after the reset.

``cor_rst_n`` alone
  ``trc_valid`` goes low. The core clears the table valid bits, the queue state
  and registers, the slot owners, the counters and the histogram, and sweeps
  the page map invalid, one way of one set per cycle, in the time that
  *Iocaste-NCT interface*, section Resets, gives. The link side treats every lookup as a
  miss until the sweep is done. The sweep's request rises 8 core cycles after
  the reset ends, so a grant that the link side still gives for a batch cut
  by the reset ends before it, and the link side samples the sweep with every
  set held. Events written before the pointers clear are
  lost with them. The core then discards the events written since by stepping
  its read pointer one Gray count per cycle up to the synchronized write
  pointer, and accepts events after that.

``apb_rst_n`` alone
  The configuration returns to its reset values. The other domains see the
  tracer disabled through their synchronizers, so the link side ignores beats,
  writes no events and sets every tag to unknown.

Register access to the link and core domains uses a request and acknowledge
handshake whose idle state is zero on both sides. Each target holds a
reset-seen flag from its reset until at least 32 cycles after it and until it
sees the request low. The APB side synchronizes the flag and ends an
outstanding access with ``apb_pslverr`` and read data 0. A reset shorter than
one APB cycle is therefore still seen. The target ignores a request until it
has seen it low after its reset, so a reset while idle never replays an access.
The synchronized flag lags by two APB cycles and can first show in the cycle
after a request is raised. Such a flag was set before the setup phase was
sampled, and the target never starts that request. The APB side withdraws the
request and raises it again once the flag clears. No port accepts a transfer
while the logic behind it is in reset: ``trc_valid`` is low, PCS beats are
ignored, and an APB access to a domain in reset completes with
``apb_pslverr``.

Units
-----

Module names carry the prefix ``nct_``. SRAMs sit behind wrappers, clock gates
in ``nct_icg`` and synchronizers in ``nct_sync``.

======================== ========== ==============================================================
Unit                     Domain     Job
======================== ========== ==============================================================
``nct_lnk_capture`` (x2) lnk        registers each direction's PCS beat next to the pins
``nct_lnk_align`` (x2)   lnk        finds up to two TLP starts per beat and aligns each header
                                    (3 or 4 DW, possibly across two beats) with registered
                                    one-hot selects, and marks the words of an errored last beat
``nct_lnk_decode`` (x2)  lnk        decodes type, requester, tag, address and length, matches
                                    doorbell writes, walks the payload of completions that the
                                    tag log marks (submission entries, list data), gives the
                                    entries of a completion-entry write after its last DW
``nct_tag_log``          lnk        256 device read tags in two banks of 128 by tag bit 0,
                                    written as pending at decode and then with the lookup
                                    result, read by downstream CplD, all set to unknown by a
                                    link reset or a disable
``nct_page_map``         lnk, cor   4-way hashed map of 512 pages in 128 sets, read and
                                    compared on ``lnk_clk``, written from the core
``nct_lnk_events``       lnk        merges both directions oldest first (downstream first on a
                                    tie), timestamps, pairs narrow events, reserves entries behind
                                    a walk and for the lookups that a walk waits behind, writes one
                                    entry per cycle, counts drops
``nct_event_fifo``       lnk to cor 128 x 256 bits on four 128x64 macros, written at the link
                                    side's addresses, Gray pointers published in order
``nct_core_dispatch``    cor        reads one entry per cycle with a prefetched macro read, takes
                                    a pair's events in two cycles, drops skip entries, decodes,
                                    holds an event that brings installs while the install queue
                                    is short of room
``nct_sqe_parse``        cor        parses submission entries, PRP lists and SGL data-block
                                    descriptors, issues table inserts and page installs through
                                    an install queue of 32 places
``nct_queue_ctx``        cor        hot fields (SQ tail and head, CQ tail, head and phase) and
                                    byte counts in flops, cold fields in the 64x256 macro
``nct_cmd_table``        cor        512 commands in two ways of 256 sets, one hash per way, one
                                    way per 256x128 macro, valid bits in flops, 32-entry overflow
                                    store in flops
``nct_map_writer``       cor        prepares map writes into a buffer of 16 and writes them in
                                    batches, each under one request and grant, keeps each slot's
                                    owner (command index and generation) in flops
``nct_latency_hist``     cor        256 saturating 32-bit bins, two per 64-bit word,
                                    read-modify-write with forwarding
``nct_trace_out``        cor        builds the record, output register with valid and ready
``nct_apb_regs``         apb        APB slave, configuration and status
``nct_occ`` (x2)         lnk, cor   on-chip clock control at the root of each fast tree
``nct_rst_sync`` (x3)    each       reset synchronizer
======================== ========== ==============================================================

The link side makes at most one page-map read per cycle, reading all four
ways at once and comparing them in the next cycle. Each way's macro has one
read port, and a lookup takes all four. A page cache of eight entries in flops
keeps the results of the last eight pages read from the map, each from the
cycle it leaves the lookup until the link side samples a batch of map writes
to that page's set, and answers later requests to those 4 KB pages (whether it
answers one that comes before then is free). A fill replaces the oldest filled entry, and a read whose page
was filled while it was in flight fills nothing, so a page has one entry at
most. A link reset or a disable clears the cache, and it stays empty while
the map is not ready.

Requests wait in a queue of 56 whose two oldest sit in registers. A request
compares its page with every cache entry as it is loaded into these
registers, and the result is kept current against fills while it waits, so
the issue stage only masks it with the entries' valid bits. The second is
issued with the first when neither carries completion entries and the second
needs no read of the ways and no tag-log entry, and its result travels beside
the first, so cache hits are answered two per cycle. A request that finds the
queue full is dropped and counted, which leaves its tag unknown.

A batch of map writes from the core never holds a lookup back. Each way is a
macro of its own, so only the words being written need protection. From the
cycle after the link side samples a batch until the grant falls, a lookup
reads only the ways of its set that the batch does not write, with the read
enable of each way's macro, and takes the written ways as empty (no hit, not
chosen). A lookup during a batch therefore sees its set without the ways being
written, the same for every write of the batch to that set. The head register
compares its set with the batch's sets and ways as it is loaded and again in
every cycle that it waits, so the issue stage takes the held ways from a
register, one cycle after the batch is sampled or ends. While the batch is
held, the cache entries of its sets are dropped, and a result fills no entry
if its set is held when it leaves, if it was read with ways left out or if
its read was issued before a batch was sampled (see Page-map entries and
writes). An
emptied entry is not refilled ahead of the other entries, since fills keep
taking the oldest filled entry. Two writes to one word within a batch are
written in buffer order, and no lookup reads the word between them.

Requests to eight pages or fewer in turn are therefore answered at up to two
per cycle, faster than the link carries MRds (1.565 per ns at most, see
Throughput). Requests to more pages in turn than the cache holds each need a
map read and are answered at one per cycle, the limit of the macros' single
read port, so the rest of a faster run waits in the queue. The
queue is sized so that a run of 128 requests, as many as the FIFO holds, fits
at the link's peak. A run of N requests at r per ns arrives over (N - 1) / r
cycles while the lookup issues one per cycle, so about N - (N - 1) / r of it
waits when its last request arrives: 47 for 128 at 1.565 per ns. Two requests
can arrive in that last beat, and in the testbench the run of 128 at 1.5625
per ns (25 per 16 beats) uses 48 places. A walk or doorbells beside the run
take FIFO writes and reservations that hold a few results back, so the queue
has six places more, 56: the two head registers and 54 places in two banks of
27. In the testbench, a 128-entry list in two CplDs eight beats into 128 reads
of one page at 1.5625 per ns loses none with them and lost 5 with 50 (run 55).
Consecutive places alternate
between the banks, so each bank takes at most one write and gives one read per
cycle, and no place needs a multiplexer of its own. A longer run faster than
one per cycle still fills the queue and loses requests.

The event merge keeps a queue per direction (80 doorbells and 26 other events
downstream, 4 events upstream), and a ring of 128 bits that keeps the order of
the two downstream queues. Two narrow events of one direction in a row leave
together as a pair, and so do a doorbell and an upstream event that are the
two oldest events. When a walked completion holds back the oldest upstream
event, the merge reserves FIFO entries for the walk's remaining events: the
walker's bound (one per 16 words of submission entries plus one, one per 8
words of list). The upstream events are then written behind the reserved
entries, and the walk's events fill them as they come. A walk's entries are
reserved only while no downstream event waits in the queue, and every event
that the walk gives from then on counts against them. Each skip entry counts
with the events given, so a walk that is several events short (an errored
beat, or events dropped at a full queue) arms one skip entry after another
until its reservation closes.

The merge also keeps a list of the lookups in flight, 64 places in four banks
with each request's timestamp and the entries that its events can need,
filled as the page map accepts requests and emptied as their results leave.
When a walk's event waits behind lookups and the lookup list holds 12
requests or more, or its oldest request is a write of two or more completion
entries, the merge reserves entries for the oldest lookups, one reservation a
cycle: one entry for one or two requests that give one event at most, two for
three or four such requests, one for a write of two completion entries and two
for a write of three or four. The reservations wait in a ring of 64 in place
order. Each keeps its base, its entries and its requests, and when the last of
its results is taken, the number of events they give, so results never wait
for the ring. Events fill the oldest reservation in order. A result that a
reservation is about to cover waits a cycle, and so does any result while
upstream events without a place are still ahead of a reservation, so that
every reserved lookup's events come after those events. The walk's events
are written behind the reserved entries. Entries left over in either kind of
reservation are written as skip entries. The FIFO takes one entry per cycle: a
reserved entry's event (downstream first), then a skip entry, then the gap or
the oldest heads. The FIFO publishes its write pointer to the core one entry at a time,
up to the first reserved entry still open, so the Gray pointer still moves one
step per cycle. An entry that may find the FIFO full carries a single event,
so that a gap still names a run of events in link order.

A link reset or a disable ends every reservation and moves the link side's
allocation back to the first reserved entry still open, so every entry from
there on is written again and the core never reads one that was not written.
A reserved entry counts as used once its event is loaded into the output
register, a cycle before the write. In the first cycle of a link reset the
FIFO ignores writes, and in the first cycle of a disable the output register
writes nothing, so a reserved entry held in the output register in that cycle
still counts as open. A core reset clears the pointers and starts the
allocation again at 0.


The downstream queue of other events is sized for a walk that waits behind the
upstream requests that started before it, while the FIFO has room. Every event
of a walk carries its completion's first beat, so the walk waits for those
requests alone, in the lookup queue and the stages behind it. Each one
that takes a map read leaves the lookup one cycle after the one ahead of it.

With one upstream TLP ahead and an empty lookup queue, the TLP reaches the head
of its upstream queue 9 cycles after its first beat: capture, two cycles of
alignment and decode, four cycles in the page map (queue head, way read,
compare, result), the serializer and the queue. This also holds for a 4-DW
header that starts at DW 5 to 7 and ends in the next beat. The merge takes the
TLP in that cycle. A walked completion that starts at DW 0 of a beat gives its
first event to the queue 4 cycles after its first beat, and one event per cycle
after that. If the upstream TLP starts one cycle before the completion, the
walk's first event can leave 5 cycles after it entered, so 5 events wait. A
sixth enters in the cycle the first leaves, because a pop frees its place only
in the next cycle, so this needs 6 places.

The queue is sized for a walk behind 16 requests in the lookup queue that each
take a map read. The last request that started before the completion then
enters the queue as its sixteenth (the two head registers count among them)
and issues 15 cycles after it is accepted, 13 cycles later than from an empty
queue. The walk's first event leaves 18 cycles after it entered, so the queue
needs 19 places. The cases below add to both waits:

* A list that ends one or two entries past a multiple of four (25 or 26
  entries, for example) gives two events in its last beat, and that beat can
  come in the cycle the first event leaves. This adds one place.
* A short list completion (5 entries, for example) that fills the beat before
  the walk and the start of the walk's first beat places its two events in the
  queue ahead of the walk. Behind one upstream TLP the walk's first event then
  leaves one cycle later, which adds one place. Behind a full lookup queue the
  two events also take two of the FIFO's write cycles from the requests ahead,
  which adds two places.
* A completion-entry write of three or four entries whose last beat arrives
  before its lookup ends gives a pair and a single event, which take two FIFO
  entries ahead of the walk. Behind a full lookup queue its result also holds
  the serializer for two cycles, which delays the requests behind it. Either
  way it adds one place.

The queue therefore needs 23 places. A walk waits for at most 11 requests in
this way, because from 12 requests in the lookup list on, and behind any write
of two or more completion entries, the merge reserves entries for the requests
ahead of the walk, up to four reads a cycle, and the walk's events are written
behind them. The walk then waits only for these reservations and for the reserved
entries that the results fill first. A write whose last beat comes later
therefore adds nothing, whatever the number of beats. A write of more than
four entries gives four events at most, like a write of four. In the
testbench, a 25-entry list behind a 5-entry list completion and a three-entry
write that starts two cycles earlier needs 9 places, and with the stream of
0.75 events per ns the cases behind one upstream TLP need no more. Behind many
reads the reservations and the reserved entries that are written first take
longer: a 93-entry list behind 43 reads to sixteen pages in turn, a three-entry
write, a 5-entry list completion and two writes of three entries lost 1 event
at 23 places and none at 25, so the queue has 26, of which it needs 23, and a
93-entry list behind 50 such reads needs 22 (run 55). A queue of 57
places, for a walk behind a full lookup queue of 50 without reservations,
takes 253 flops for each added place, and in synthesis it added some 35,000
cells and missed the link clock. The lookup list takes 2,176 flops and the
ring of reservations 1,088.

Upstream events wait for the downstream direction only behind a walked
completion, which the reservation covers, because a downstream TLP reaches the
merge sooner than an upstream one (a doorbell 4 cycles after its first beat).
The upstream queue never drops an event. When it is full, the serializer holds
the next lookup result and requests wait in the lookup queue. A walk gives one
wide event per beat and its reserved entries are written first, so while it
lasts the FIFO's one write per cycle goes to the walk and the upstream events
behind it wait. A list of 128 entries in two completions of 128 DW takes 32 of
the 34 cycles that they last, and reads of one page at 1.25 per ns that arrive
meanwhile need about 40 places in front of the FIFO: the upstream queue, the
four stages of the lookup and the lookup queue, which has room for them. In the
testbench, 48 such reads beside that list lose none.

Doorbells wait behind the upstream requests that started before them. Behind a
full lookup queue of requests that each take a map read, a doorbell waits
about 65 cycles (56 lookups and 9 cycles to the merge), in which up to 85 more
doorbells arrive at the link's peak of 1.30 per ns, less the doorbells that
leave paired with the reads' events meanwhile. The doorbell queue
therefore has 80 places: 16 in flops, from which the merge takes its two heads,
and an overflow ring of 64 behind them in two banks like the lookup queue's.
No entries are reserved for doorbells, since in a dense mix of doorbells and
reads every reservation would take a cycle of the merge that the reads need.
Instead, a doorbell and an upstream event that are the two oldest events
share an entry. Reads answered at one per cycle beside doorbells at 1.25 per
ns give 2.25 events per ns, about 1.13 FIFO writes per ns when every entry
holds two. The doorbells wait for the excess, and the lookup queue drains at
the map's rate. In the testbench, 100 doorbells at 1.25 per ns from
beat 30 of 128 reads to sixteen pages in turn at 1.5625 per ns need 55 of the
80 places, and 40 doorbells at 0.8 per ns behind 43 such reads need 37, and
100 doorbells at 1.30 per ns behind 50 such reads lose none (run 55).

A gap counts the drops up to two cycles before it is written, and later ones go
into the next gap. It carries the oldest timestamp among the events it counts.
Note that a walked event carries its completion's first beat, so an event that
overflows a queue can be older than the events that the gap already counts,
and older than events already written. Such a gap record is out of timestamp
order, which the interface states as an exception.

Page-map entries and writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way of a set holds one 64-bit entry. The set supplies page bits 6 to 0,
so the entry keeps only the rest of the page number.

========= ====== ================================================================
Field     Bits   Content
========= ====== ================================================================
page_high 36:0   page bits 43 to 7
kind      39:37  0 free, 1 SQ, 2 CQ, 3 PRP list, 4 SGL list, 5 data
queue     44:40  queue index
aux       54:45  command index, or the page's index within its queue
start     63:55  list pages: the list's start, address bits 11 to 3
========= ====== ================================================================

The read stage compares all four ways with the request's page and, for list
entries, the start with the request's address. It also ranks the ways by
{list, start} and registers a one-hot choice of the hitting way with the
highest rank, the lower way on a tie, which the result stage selects. The
page cache keeps no result of a page that holds a list entry, because that
result depends on the address within the page.

The parser queues install requests, one per pointer or descriptor, in 32
places. A place holds one request, or two entries of one PRP event, which
share the command and the queue and keep the second page in the bits that
other requests use for the count, the flags and the start. An event therefore
takes at most two places. The writer takes the two pages of a place one after
the other, and the place leaves the queue with the second. The dispatch loads
an event that can bring requests only while the parser's registered room flag
is set. The flag counts the queued places, those being accepted and two for an
event in the event register. It is set while they come to 28 or fewer, which
leaves room for the event in the event register and two more: the one being
loaded as the flag is computed and the one loaded in the next cycle. After a
cycle in which the flag was clear, no such event was loaded, so it is set
while they come to 30 or fewer. The queue
therefore never refuses a request.
While the flag is clear, the dispatch reads no further event until the one at
the macro output has been loaded. A completion entry therefore never waits
behind a held event, and its latency stays as in the pipeline table.

The map writer prepares a page in two core cycles. It reads the set's tag word
from the spare context words, chooses a way (a dead slot of the same page, else
a free or dead slot), and in the next cycle writes the tag word back and sets
the slot's state and owner in flops. The prepared write (way, set and entry)
goes into a write buffer of 16 places. A list page is never a duplicate,
because each list in it gets its own entry, and a data or queue page whose tag
matches a live slot is skipped. A completion marks its command's slots dead in
the release engine, and a clean job clears the dead ways of one set with one
buffered write. Because the slot state is set when a write is prepared, a
second page of the same set sees the first before either is written, and a
slot prepared for a command that is freed before its write ends dead like any
other, until a clean job clears it. ``MAP_USED`` counts the writes as they
reach the map: an install into a free slot adds one and a clean write takes
off the ways that it clears. A dead slot is counted until its clean write
reaches the map, and it goes on classifying traffic until then. A queue's
``QCTRL.installing`` clears once its last write is in the map and the grant of
its batch has fallen.

The buffered writes reach the map in batches. Whenever the buffer holds writes
and no batch is open, the writer copies the set and the way mask of every
buffered write into registers of their own and raises its request. The link
side samples these (set, ways) pairs when it first sees the synchronized
request, and lookups leave out the written ways from the next cycle on (see
Units). A read issued before then may have read a word that the batch writes,
so the link side grants only once the compare of every such read is held in
registers, which takes one cycle after the macro output if the read cannot
move on to the result stage. The grant does not wait for such a result to
leave. A result can wait for room in the FIFO, the FIFO for the core, and the
core for installs that need this grant, so a wait for the result could stop
the block. A result whose read was issued before a batch was sampled, or while
one was sampled and its ways not yet left out, fills no cache entry, because it
may leave after the batch has written its set. The writer then
writes the batch, one entry per core cycle in which it sees the grant, and
drops the request. The pairs stay in their registers until the grant falls.

The writer raises a request only after its previous request has been low for
8 core cycles (9.4 ns) and it sees the grant low. A link or core reset can end
a grant before the link side sees the request fall, and the link side can
then still grant the old request for up to 4 ``lnk_clk`` cycles, which the
grant's synchronizer takes 3 ``cor_clk`` cycles to pass on (7.5 ns in all). The
wait lets that grant end first, so the link side always sees the request low
and samples the new batch's sets. After a core reset the sweep frees every
slot under one grant, while the link side holds every set and takes every
lookup as a miss.

Preparation goes on while a batch is written, so the next batch collects
meanwhile. A batch of n writes takes about 15 + 1.18 n ns from one request to
the next: about 7 ns until the writer sees the grant (the request's
synchronizer, the sampling cycle, 1 ns to compare the held ways, the grant
register and the grant's synchronizer), n core cycles of writes, and the wait
of 8 core cycles, which begins with the last write. The writer prepares a
page every 2.35 ns, so the batches keep up with preparation once 15 + 1.18 n
is at most 2.35 n, from n = 13 on. The buffer must also take the writes
prepared before a batch's writes begin (3 or 4 in 7 ns), so it has 16 places.
Over a long list the batches then settle at about 13 writes every 30.6 ns, and
preparation sets the writer's rate, 2.35 ns a page. The batches of the map
run's list of 96 entries settle at exactly that.

Every page costs the writer a read and a write of its tag word on the
single-port context macro, which has no write mask, so 2.35 ns a page is the
writer's rate for pages in any sets. A PRP event brings up to four installs,
and the core retires one event per cycle, so a list's installs arrive faster
than the writer takes them and wait in the install queue. Two entries to a
place let its 32 places take about 62 of a list's entries (64 places of one
request each would take as many for about 21,000 more cells), and the writer
takes one more every 2.35 ns, so the dispatch holds the list's later events at
the room flag for about 2.35 (n - 62) ns for a list of n entries. Lists of up
to 62 entries therefore cause no hold, and a list of 128 entries is held for
about 155 ns.

Meanwhile the stream of 0.75 events per ns in the map run fills the FIFO at
about 0.68 entries per ns or less, because some events leave in pairs. The
FIFO's 124 free entries (four allow for the pointer synchronizers) therefore
last at least 182 ns, the hold of a list of 62 + 182 / 2.35 = 139 entries. With
the map run's stream, a list of 148 entries passes without loss, and a list of
152 entries loses 1 event at the FIFO (run 55). The map run passes lists of 31,
64, 96 and 128 entries inside the stream and checks that no event is lost.

Core pipeline
~~~~~~~~~~~~~

A completion entry passes through the core in these steps. It reaches
``trc_data`` in cycle 6 counted from its FIFO read, inside the bound of 9 core
cycles that the trace controller's skid buffer assumes.

===== =========================================================================
Cycle Step
===== =========================================================================
1     FIFO macro read (prefetched)
2     event register and decode
3     CQ tail and phase check and update in flops, command-table read of both
      ways
4     key compare, way select, valid bit cleared
5     latency, histogram bin, record assembly
6     ``trc_valid`` and ``trc_data`` registered at the port
===== =========================================================================

Every event uses the same slots, and the single-port command table is accessed
at most once per event, in cycle 3 (a read for a completion entry, a write for
an insert). The histogram update runs beside the record path and never stalls it.
When ``trc_ready`` is low the core holds the record and stops reading the FIFO.
The second event of a pair is issued in place of a read, in the cycle after the
first, and takes its cycle 1 from the macro output that the first left, so as
many events are in flight behind a stall as with single events. An event that
brings page installs waits at the macro output while the install queue is
short of room (see Page-map entries and writes).

Because one event retires per cycle, four hazards arise between neighbouring
events. The Murphi model of the pipeline checks each of them with only these
bypasses.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Bypass
   * - Completion entries of one queue in consecutive cycles
     - Tail and phase live in flops and are checked and updated in one cycle
       (cycle 3), so the second entry sees what the first left.
   * - An insert followed in the next cycle by a completion of the same command
     - The insert writes the macro in its cycle 3, one cycle before the lookup
       reads it in its own cycle 3.
   * - A completion frees a way that the next event's insert needs
     - The clear of cycle 4 falls in the insert's cycle 3, so it is forwarded
       to the way select.
   * - The same histogram bin in consecutive cycles
     - The pending sum is forwarded to the next read-modify-write of that bin.

A completion that matches two entries (a stale entry after a lost completion)
sends the younger one by submission timestamp and clears both.

Events
------

Every event is 256 bits: ``kind`` in bits 255 to 252, the 32-bit link
timestamp of the TLP's first beat in bits 251 to 220, and a 220-bit payload in
bits 219 to 0. Payload bits not listed are unused. The structures are in
``nct_pkg``.

=============== ================= ========= ===================================================
Kind            Field             Bits      Content
=============== ================= ========= ===================================================
1 doorbell      ``value``         15:0      new SQ tail or CQ head
\               ``queue``         20:16     queue index
\               ``is_cq``         21        1: completion-queue head doorbell
2 SQ entry      ``opcode``        7:0       command opcode
\               ``cid``           23:8      command identifier
\               ``psdt``          25:24     PRP or SGL
\               ``dptr1``         89:26     DPTR bytes 0 to 7 (PRP1, or SGL address)
\               ``dptr2``         153:90    DPTR bytes 8 to 15 (PRP2, or SGL length and type)
\               ``nlb``           169:154   number of logical blocks minus 1
\               ``queue``         174:170   submission queue index
\               ``slot``          184:175   slot in the submission queue
3 PRP list      ``page0`` to      43:0 to   four list entries as page numbers, 44 bits each,
                ``page3``         175:132   ``page0`` lowest
\               ``cmd``           185:176   command index that owns the list page
\               ``entry_valid``   189:186   one bit per list entry
\               ``queue``         194:190   queue index of that command
4 SGL segment   ``desc0``         99:0      first descriptor: ``address`` 63:0, ``length``
                                            95:64, ``desc_type`` 99:96
\               ``desc1``         199:100   second descriptor, same layout from bit 100
\               ``cmd``           209:200   command index that owns the segment page
\               ``desc_valid``    211:210   one bit per descriptor
\               ``queue``         216:212   queue index of that command
5 CQ entry      ``cid``           15:0      command identifier
\               ``status``        30:16     DW3 bits 31 to 17
\               ``phase``         31        phase tag
\               ``sq_head``       47:32     SQ head pointer
\               ``sqid``          63:48     SQ identifier
\               ``cq``            68:64     completion queue index
\               ``cq_slot``       78:69     slot in the completion queue
6 data          ``bytes``         12:0      payload bytes (Length x 4)
\               ``queue``         17:13     queue index of the page's command
\               ``cmd``           27:18     command index of the page
\               ``is_write``      28        1: device write, 0: device read
7 gap           ``dropped``       15:0      events dropped, saturating
\               ``link_reset``    16        1: the gap follows a link reset
=============== ================= ========= ===================================================

A submission entry event is about 221 bits of content. PRP-list data gives one
event per four entries (32 bytes), and an SGL segment one per two descriptors.
Doorbells, completion entries, data events and gaps need at most 79 payload
bits, so such an event also fits in half an entry. A pair entry (kind 8) holds
the older of two events in bits 251 to 126 and the younger in bits 125 to 0,
each as its kind (4 bits), timestamp (32 bits) and payload (90 bits). Only
doorbells, completion entries and data events are paired. A skip entry
(kind 9) fills a reserved entry that no event took, and carries nothing.

Memories
--------

================== ===== ====================== ============= =========== ========== ===========
Use                Count Macro                  Size (um)     Write clock Read clock Write mask
================== ===== ====================== ============= =========== ========== ===========
Device read tags   2     ``fakeregfile_128x64`` 8.36 x 33.6   lnk         lnk        tied
Page-map ways      4     ``fakeregfile_128x64`` 8.36 x 33.6   cor         lnk        tied
Event FIFO         4     ``fakeregfile_128x64`` 8.36 x 33.6   lnk         cor        tied
Latency histogram  1     ``fakeregfile_128x64`` 8.36 x 33.6   cor         cor        tied
Command-table ways 2     ``fakeram_256x128``    16.72 x 84.0  cor (single port)      none
Queue contexts     1     ``fakeram7_64x256``    33.25 x 46.8  cor (single port)      none
================== ===== ====================== ============= =========== ========== ===========

The 14 macros cover 7,455 um2. Each reads synchronously with 218 ps of clock
to output. The kit ships no usable simulation model for these three macros, so
the project has its own, with the write masks and the read-during-write
behaviour (a single-port access returns the old word). Every register file
writes whole words, so its write mask is tied to all ones and needs no hold
buffers. The single-port macros have no mask.

A word of a two-clock macro is never read while the other clock writes it. The
FIFO reads only words whose write pointer has been synchronized, and the page
map uses its write handshake. A checker bound into the page map flags a read of
a word (one way of a set) in the core cycle that writes it or less than a link
cycle after, through all twelve testbench runs (``make map-check``).

Release 1.2 gates each macro clock pin with the port's own enable, because
the kit's views charge energy on every clock edge whatever the enables, and
the macros are idle in most cycles. Each wrapper puts a clock gate
(``nct_icg``) in front of each clock pin: ``u_wr_gate`` on ``wr_clk`` with
``wr_en`` and ``u_rd_gate`` on ``rd_clk`` with ``rd_en`` in
``nct_rf_128x64``, and ``u_clk_gate`` on ``clk`` with the chip enable in the
single-port wrappers. The macro's enable pins stay connected. A macro acts
only at a rising edge at which its enable is high, and the gate passes exactly
those edges, so read data and memory contents are those of the ungated
wrapper. The gates' test enables are tied low. No scan flop sits behind them,
so shift needs no open gate, and in capture the gates follow the functional
enables, which keeps the macro paths and the enables timed at the functional
period. A gate whose test enable were held high by case analysis would pass
no rising edge in the flow's timer, which would leave the macros untimed in
shift. The change is a second patch in ``eco/``, applied after the OCC patch
to its own copy of ``rtl/`` (``make gates-rtl``).

The macros have only a typical timing view, so timing carries a 10% derate on
them, and every timing, power and IR figure that rests on a macro is an
estimate. Every macro input needs about 50 ps of hold at every corner, about
five buffers each. With the masks tied, 1,420 macro inputs and the 548 link
inputs (zero minimum budget) need about 10,000 hold cells that synthesis does
not show, and the cell budget counts them.

Throughput
----------

A Gen5 x8 link carries 32 GT/s on each of 8 lanes, which after 128b/130b
coding is 31.5 bytes per ns in each direction. A TLP with 64 bytes of payload
and a 3 DW header takes 64 + 12 + 4 (LCRC) + 4 (framing token) = 84 bytes, so
each direction carries at most 0.375 such TLPs per ns, and both together 0.75.
Ordered sets and DLLPs take a little more, which leaves 0.745 TLPs per ns. The
core retires one event per ``cor_clk`` cycle, 0.85 events per ns, so full-rate
traffic at 64-byte payloads leaves 12% of the core free.

A TLP with P bytes of payload takes P + 20 bytes, so both directions together
carry 2 x 31.5 x 0.993 / (P + 20) = 62.6 / (P + 20) TLPs per ns, where 0.993
(0.745 / 0.75) leaves room for ordered sets and DLLPs. The core keeps up while
this rate stays at or below its retire rate. Payloads are whole dwords, so the
smallest payload that the core takes at full rate is:

================ ================= ============================= ==========================
``cor_clk``      Retire rate       Smallest payload at full rate Next smaller payload
================ ================= ============================= ==========================
850 MHz          0.85 per ns       56 bytes (0.823 TLPs per ns)  52 bytes (0.869 TLPs per ns)
1 GHz            1.0 per ns        44 bytes (0.978 TLPs per ns)  40 bytes (1.043 TLPs per ns)
================ ================= ============================= ==========================

At 1 GHz the core would retire events as fast as the link side writes single
events (one entry per ``lnk_clk`` cycle) while both clocks run at their nominal
frequency, so such traffic alone would fill the FIFO only by the difference of
the two clocks' frequency errors (see Clock tolerance below). Every other clock
and target would stay as it is. Release 1.2 is the 850 MHz part. The estimate of a 1 GHz
grade on its layout is run 46.

Smaller TLPs arrive faster than the core retires them, and the FIFO absorbs the
burst. The link side writes one entry per ns, which holds one event or two
narrow ones. Allowing four entries for the pointer synchronizers, 124 free
entries take single events, which fill the FIFO at 1.0 - 0.85 = 0.15 entries
per ns, for 124 / 0.15 = 827 ns, a burst of about 820 events. Narrow events in
pairs, two per ns, fill it at 1.0 - 0.85 / 2 = 0.575 entries per ns, for
216 ns and about 430 events. While ``trc_ready`` is low the FIFO fills at the
arrival rate and absorbs a stall of at least 170 ns at 0.745 events per ns. An
event that finds the FIFO full is dropped and counted in ``EVENTS_DROPPED``,
and a gap event follows.

Under sustained overload the losses are larger than the difference of the two
rates, because every gap record takes a core cycle that an event would
otherwise have had. After a drop, the link side writes the gap event and then
holds further events until 16 entries are free, so that losses come in runs
rather than one gap record each. Meanwhile the per-direction queues back up,
and upstream requests find the lookup queue full and are lost there, counted in
``LOOKUP_DROPS`` and with no gap event.

Full-rate run
~~~~~~~~~~~~~

The last phase of the testbench's ``burst`` run writes one event into the FIFO
in every ``lnk_clk`` cycle for 20,000 cycles, with ``trc_ready`` high: in each
group of four cycles, a CQ head doorbell downstream in one cycle and a
single-entry completion write upstream in each of the other three. It prints
``FIGURE fullrate_drops``, the events dropped at the FIFO, which the sign-off
command reports as ``bench_fullrate_drops``. The figures below are on the RTL
in ``rtl/`` as ``tests/run_periods.sh`` runs it (run 55), the same in Verilator
and in the four-state simulator. The patched copy of the same RTL, which the
sign-off's bench check runs, drops 277 (run 55). Release 1.2's
patched RTL dropped 1,419 events at 1.176 ns (first drop at event 851) and
none at 1.000 ns. The first drop expected from
an empty FIFO is 124 / (1 - T(lnk) / T(cor)) events.

================ ============ ================= ===================== ====================
``cor_clk``      First drop,  First drop,       Dropped at the FIFO   Lost at the lookup
period (ns)      expected     measured (event)  (one gap event each)  queue
================ ============ ================= ===================== ====================
1.176 (850 MHz)  829          818               279                   2,801
1.000 (1 GHz)    none         none              0                     0
1.010            12,524       12,433            40                    71
1.050            2,604        2,611             170                   798
1.100            1,364        1,376             241                   1,641
1.200            744          748               287                   3,137
================ ============ ================= ===================== ====================

At 850 MHz the stream loses 3,080 of its 20,000 events, 15.4%, against the 15%
that the rates alone give. At 1 GHz no event is lost.

Clock tolerance
~~~~~~~~~~~~~~~

The two clocks are never exactly equal. ``lnk_clk`` follows the observed
link's transmitter, whose reference clock may be 300 ppm above its nominal
100 MHz (*PCI Express Base Specification*, Revision 5.0, Electrical
Sub-Block, Refclk specifications). Spread-spectrum clocking only lowers the
link's frequency, by up to 5,000 ppm, so it can only help. The integration
notes give no tolerance for the chip PLL that drives ``cor_clk``. This
specification assumes that it runs from a reference within 300 ppm, with no
spread spectrum, and gives the spread case as well.

With the link at +300 ppm and the core at -300 ppm, a sustained stream of one
event per ``lnk_clk`` cycle fills the FIFO at 600 ppm of 1 event per ns, so
the 124 free entries last 124 / 0.0006 = 207,000 events, about 0.2 ms of
back-to-back traffic. Were the chip PLL spread by -5,000 ppm, the rate would
be 5,600 ppm and the FIFO would last about 22,000 events. The measured first
drops in the table above fall within three FIFO entries of the same formula,
which is 150 events at 1.010 ns.

The 1 GHz grade's full-rate figure of 44-byte payloads needs no such budget.
At 44 bytes both directions carry 62.6 / 64 = 0.978 TLPs per ns, or 0.9784 at
+300 ppm, against a core that retires 0.9997 events per ns at -300 ppm, a
margin of 2.2% (1.7% with a core PLL spread by -5,000 ppm). The FIFO then
fills only in bursts, as above.

Byte counts
~~~~~~~~~~~

The requirements ask for no byte count per command. A data event adds its byte
count to its queue's ``READ_BYTES`` or ``WRITE_BYTES``, which are flops, in one
cycle. A count per command would need a read and a write of the single-port
command table for each data event, two accesses where the pipeline has one, and
data events would then retire at half rate.

Page-map capacity
-----------------

Enabling a queue pair installs its queue pages, and every command installs its
data and list pages. Queue pages come first and are never evicted for data
pages. The queue pages of the enabled pairs are::

    queue pages = pairs x (ceil(depth x 64 / 4096) + ceil(depth x 16 / 4096))

against 512 map entries in 128 sets of four ways. The pages of one queue are
contiguous, so they fall in neighbouring sets, but queues at random addresses
can still fill a set. The table gives the count from the formula and the result
of installing the queue pages at random 4 KB-aligned addresses in 64 GB of host
memory, averaged over 2,000 trials by ``scripts/map_capacity.py`` (seed 1).

===== ============== ===== =========== ============ ============= =============== ============== =========
Depth Pages per pair Pairs Queue pages Map used (%) Left for data Failed installs Queues flagged Full sets
===== ============== ===== =========== ============ ============= =============== ============== =========
64    1 + 1          16    32          6            480           0.0             0.00           0.0
64    1 + 1          32    64          12           448           0.0             0.02           0.2
128   2 + 1          16    48          9            464           0.0             0.00           0.1
128   2 + 1          32    96          19           416           0.1             0.13           0.9
256   4 + 1          16    80          16           432           0.0             0.04           0.4
256   4 + 1          32    160         31           353           1.3             1.06           4.6
512   8 + 2          16    160         31           353           1.1             0.70           4.3
512   8 + 2          32    320         62           212           20.2            8.54           30.6
1024  16 + 4         16    320         62           210           18.4            4.71           30.6
1024  16 + 4         32    640         125          51            179.0           20.09          96.1
===== ============== ===== =========== ============ ============= =============== ============== =========

"Left for data" is 512 less the queue pages installed, and "Full sets" counts
the sets whose four ways hold queue pages, where no data page can go. Up to
256 entries per queue at 32 pairs, or 512 at 16 pairs, the queues leave about
350 entries for data pages. At 1024 entries and 32 pairs the queues alone
exceed the map.

An install that finds its set full takes nothing and evicts nothing. It is counted in ``INSTALL_FAILURES``. A failed data or
list page sets ``pages_incomplete`` in the command's record, and the data
events to that page are not seen, so the queue's byte counts come out low. A
failed queue page sets the queue's ``PAGES_INCOMPLETE`` bit, and fetches or
completion-entry writes that fall in the missing page are not traced.

Command-table occupancy
-----------------------

An insert takes way 0 if its set is free there, else way 1, else a free entry
of the 32-entry overflow store, else it fails and is counted. Nothing is moved
after an insert. The table gives the expected insert failures for the hashes in
*Iocaste-NCT interface*, section Hashes, in two ways. "Failures at fill" counts
the failed inserts when the given number of commands is inserted into an empty
table, queues in turn. "Steady failures" is the share of inserts that fail
while that number of commands stays outstanding, each completion (in random
order) being followed by a new command on the same queue. Random CIDs are
distinct random 16-bit values per queue. Sequential CIDs count up from 0 on
each queue. One and four queues are queues 1 and 1 to 4, and 32 queues are 0
to 31.

The figures are averages over 200 trials of ``scripts/table_occupancy.py``
(seed 1, four replacements per outstanding command in steady state).

========== ====== =========== ================ ===================
CIDs       Queues Outstanding Failures at fill Steady failures (%)
========== ====== =========== ================ ===================
random     1      128         0.0              0.00
random     1      256         0.0              4.29
random     1      384         20.7             21.70
random     1      512         84.2             33.85
random     4      128         0.0              0.00
random     4      256         0.0              4.31
random     4      384         21.5             21.66
random     4      512         86.0             33.85
random     32     128         0.0              0.00
random     32     256         0.0              4.27
random     32     384         21.4             21.79
random     32     512         85.4             33.86
sequential 1      128         0.0              0.00
sequential 1      256         0.0              0.00
sequential 1      384         0.0              10.12
sequential 1      512         0.0              27.09
sequential 4      128         0.0              0.00
sequential 4      256         0.0              6.13
sequential 4      384         32.0             22.12
sequential 4      512         128.0            31.77
sequential 32     128         0.0              0.00
sequential 32     256         0.0              1.29
sequential 32     384         32.0             16.42
sequential 32     512         96.0             29.58
========== ====== =========== ================ ===================

The table tracks 128 outstanding commands without loss. At 256 it loses
about 4% of inserts in steady state with random CIDs, and at most 6% with
sequential ones. At 512 it loses a quarter to a third, because 544 places
filled without relocation cannot hold 512 hashed keys. The CRC hashes spread
sequential CIDs of many queues over all sets, which a plain fold of the CID
and queue bits did not (32 queues with CIDs 0 to 15 then reached only 32 sets
of each way). A failed insert gives an untracked record when the command
completes.

Floorplan
---------

The die is a 4:1 strip. Its long south edge abuts the PCS and its long north
edge the trace controller. APB, scan, test, ``cor_clk`` and ``cor_rst_n`` enter
on the west edge, and the east edge has no pins.

The core area is (A + 7,455 um2) / 0.52 at the 52% starting utilization, where
A is the standard-cell area from synthesis. The core height is the larger of
the height that 4:1 gives and 84.24 um (312 rows of 0.27 um), because the
84.0 um command-table macros stand upright. Their pins are on M4, which runs
horizontally, so every macro is placed in R0, MY, MX or R180. With the estimate
A = 7,000 um2:

* core area = (7,000 + 7,455) / 0.52 = 27,798 um2
* height at 4:1 = sqrt(27,798 / 4) = 83.4 um, below 84.24 um, so the macros set
  the height at 84.24 um
* width = 27,798 / 84.24 = 330.0 um (6,111 sites of 0.054 um), an aspect of
  3.9:1

The macro height binds while A stays below 4 x 84.24\ :sup:`2` x 0.52 - 7,455 =
7,305 um2. The first synthesis replaces the estimate, and the floorplan script
computes the figures from the netlist that it reads.

The synthesized netlist replaces the estimate. With every flop counted at its
scan twin, release 1.7's netlist (run 55) gives A = 32,183 um2:

* core area = (32,183 + 7,455) / 0.52 = 76,227 um2
* height at 4:1 = sqrt(76,227 / 4) = 138.0 um, above 84.24 um, so the 4:1 shape
  sets the height, rounded up to 512 rows (138.24 um)
* width = 551.45 um (10,212 sites), a core of 551.45 x 138.24 um and a die of
  552.53 x 139.32 um (76,978 um2)

The outline goal of 51,842 um2 was set at RTL freeze from release 1.0's
netlist (A = 19,182 um2, run 15, a die of 452.84 x 114.48 um). The repairs of
releases 1.3 to 1.7 add logic, and at the same utilization and strip the die
is 48.5% larger than that goal, which ``signoff/pending`` lists.

From west to east the core holds:

1. Command table. The two 256x128 macros stand flush with the west core edge,
   facing each other across a channel of at least 15 um that holds the table's
   address, data and compare registers (about 48.4 um in all). The west pins,
   on M6, route over the first macro.
2. Core logic. Dispatch, parser, queue contexts (the 64x256 macro flush with the
   south core edge), histogram, the trace formatter below the ``trc_`` pins and
   the APB slave near the west edge. The ``cor_clk`` OCC sits at the centroid of
   this region, fed by a buffered trunk from the west pin.
3. Crossing column. The four event-FIFO and four page-map register files stand
   two high (67.2 um) in about 50 um of width at the domain boundary. The page
   map faces the link region, because its read and compare is the 1 GHz
   critical path.
4. Link region. Both directions' capture, alignment and decode, the tag log,
   the page-map compare and the event merge, under the ``pcs_`` pins. The
   ``lnk_clk`` pin enters the south edge at the west end of this region, beside
   the crossing column, next to its OCC.

Every macro is moved in x, by less than one M5 pitch toward its pin edge, so
that an M5 track runs 20 nm outside that edge. The pins are 24 nm squares on
M4 at the edge. With a track through a pin, the via's M4 enclosure came within
spacing of the macro's own supply stripes, and the router left 837 faults at
the outer page-map column (runs 21 to 23). The two tag-log files stand two
halos apart, since abutted their M4 shapes break the spacing rule.

The split between the core logic and the link region, about 230 um together,
follows the per-unit areas of the first synthesis. This order keeps the core's
registers close to the ``cor_clk`` pin, the core side of the crossing column
being the farthest, which answers a west clock entry with loads to the east.

The pins fit their edges with room to spare:

========= ===== ===================================== ===================================
Edge      Pins  Span                                  Needed
========= ===== ===================================== ===================================
South     550   link region                           26.4 um at one pin per 0.048 um M5
                                                      track, 79 um at one per three tracks
North     130   above the trace formatter             6.2 um at one per M5 track
West      108   84.24 um                              6.9 um at one per 0.064 um M6 track
========= ===== ===================================== ===================================

The pin orders are given in *Iocaste-NCT integration notes*, section Pin
orders.

Clock trees
-----------

Every tree is rooted at its domain's OCC or test mux. The insertion delay must
stay within 350 ps, to match the PCS and the trace controller, and the skew
within 80 ps, OCC included, for every domain in every mode, at the slow corner
with the constraints' 5% derate.

======== ================================= ================================ =============
Mode     Domains                           Farthest sink                    Budget
======== ================================= ================================ =============
func     ``lnk_clk``, ``cor_clk``,         trunk, OCC muxes and leaves of   about 220 ps
         ``apb_clk``, each alone           each domain
shift    ``scan_clk`` on all flops and     trunk 90 + OCC 50 + spine 50 +   310 ps
         macros as one domain              leaves 120
capture  ``lnk_clk`` and ``cor_clk``       the func trees plus the OCC gate about 220 ps
         through their gates,              (within the OCC's share)
         ``scan_clk`` on the APB domain
======== ================================= ================================ =============

The trees are built as follows:

* The raw fast clocks get a buffer at their pin and one at their OCC, and
  ``scan_clk`` gets a buffer at its pin and a branch of its own to each of
  its three muxes, with a buffer every 160 um or less. These trunks are
  built before the tree builder runs, which leaves them alone.
* The OCC muxes and capture gates and the APB test mux are sized up (AO22x2,
  ICGx2) in SLVT before they are fixed in place, and each OCC's own counter
  and synchronizer flops, on the raw clock, stand in the row above its gate.
* The router's tree builder builds each domain's tree from its mux output,
  with SLVT buffers (BUFx24 at the root, BUFx12f to BUFx4f below), leaves
  that aim at 55 ps of slew, and 60 ps of skew at most.
* Clock gates are sized to ICGx4, so that each drives its registers without a
  buffer of its own behind it.
* Macro clock pins stay on their domain's nets, so that the tree takes them in
  with the registers.
* In shift, a step after the tree pads the core branch of ``scan_clk`` with
  buffers toward the link registers' mean arrival, and no further than their
  latest arrival. The
  APB branch also clocks the APB domain in capture, so it is padded only as
  far as the insertion limit leaves room there, with 10 ps kept back. Hold
  is then repaired in shift, in a session that reads the shift constraints
  alone, where the crossings between the domains become paths on the one
  ``scan_clk``, with 30 ps more margin on the input ports.
* Every port buffer is kept through repair.
* After detailed routing, an ECO extracts the routed wires and times shift at
  both corners. It pads the core and APB branches again, for the least skew
  that keeps the APB domain 15 ps under the insertion limit (the flow's
  extraction reads the APB tree about 13 ps earlier than sign-off), adds hold
  buffers where shift misses 5 ps of hold slack, repairs slew with the port
  buffers and the test ports released (case analysis leaves a constant net
  without a slew of its own), and routes only the nets whose pins changed.

The plan made the clock buffers LVT and ran the trunks on M6 and M7. LVT trees
reached about 394 ps in func, so the buffers are SLVT. The router chooses the
layers of the clock wires (M4 to M7), and no trunk is held to M6 or M7.
The run records, runs 21 to 36, give the trials.

Release 1.1 changes the shift clock's path by an ECO on release 1.0's routed
layout (``flow/eco_occ_clock.tcl``). Each OCC's two muxes become the one AO222
above. The link branch of ``scan_clk`` loses its second repeater, which stood
beside the OCC and drove 2 um of wire, so that the first repeater drives the
OCC's mux over 150 um. The ``scan_clk`` pin buffer becomes a BUFx16f, and the
link branch's repeater and the link tree's root become BUFx12f: at these
loads BUFx24 has more delay of its own. The core and APB branches are then
padded again for the least insertion and, after it, the least skew, which
takes the core branch's two pads out. A wider wire for the branches was
tried and is not available: the router keeps the least width on M4 to M7
under a wider rule, because the cuts under a wider wire must be as wide as the
metal, which the kit's vias are not (``runs/40_eco_estimates.rst``).

Release 1.2 puts the macro clock gates in by an ECO on release 1.1's routed
layout (``flow/eco_sram_gates.tcl``). Each macro clock pin was driven by a
BUFx6f leaf buffer of its own, placed beside the pin. The gate takes that
buffer's place, its input net and the pin, so the pin keeps its place in the
tree. The DC clock gates of the kit (ICGx4DC to ICGx8DC, SLVT) drive a macro
pin about as fast as the buffer did, where ICGx5 is about 9 ps slower. Their
clock inputs take about five times a BUFx6f's, so the tree buffer that drives
a gate's input net is first made larger wherever its other loads would arrive
later than in release 1.1, and each gate is then sized for the arrival at its
pin nearest release 1.1's at SS. The
enable comes from the net at the macro's enable pin, behind the same hold
buffers. Hold is then repaired on the whole layout in func and in shift, and
only the nets whose pins changed are routed again. The gate's enable must
settle before the gate's own clock edge, which comes about 40 ps before the
macro pin's, plus the gate's setup time, and these clock-gating checks are
timed in every mode.

``scripts/clock_report.sh`` measures each domain in every mode at SS and FF
on a layout, with the sign-off parasitics once routed. Insertion is the latest
rising arrival at a register or macro clock pin, and skew the spread of those
arrivals, both with the constraints' derates. Clock-gate pins are traced and
must be reached, but they are no registers, and each OCC's flops on the raw
clock are a group of their own. In release 1.0 the shift domain meets the skew limit and
misses the insertion limit at SS, because ``scan_clk`` enters on the west edge
and reaches the link tree through a 300 um branch and two muxes. The run
records of releases 1.0 and 1.1 (runs 39 and 41) give the figures. Releases
1.1 to 1.4 meet it (348.3 ps at SS in release 1.4, run 50). Release 1.5's die
is 30 um wider, and its shift domain misses the limit again: 364.0 ps at SS,
in the link domain, whose OCC stands beside the ``lnk_clk`` pin about 280 um
east of the ``scan_clk`` pin (run 52). Release 1.6's die is 19 um wider still,
with some 24,700 link clock pins against 20,400, and gives 373.2 ps (run
53). The trials of runs 52 and 53 on the routed shift path, on the tree
builder's settings and on the clock gates' place in the tree found no change
that lowers it. Release 1.7's queues and lookup list add link flops, and its
33,048 link clock pins take a tree of 13 levels: 417.3 ps at SS in shift,
with a skew of 98.3 ps against the limit of 80, and 359.5 ps in capture in
the link domain (run 55). The README lists all three as open.

Power grid
----------

The grid has M1 and M2 rails on every row boundary (VDD every 0.54 um), M5
straps 0.12 um wide in VDD and VSS pairs every 5.4 um, M6 straps 0.288 um
wide in pairs every 5.4 um, and M7 straps 0.544 um wide, a VDD and a VSS strap
every 10.8 um, which are the block's supply pins. Routing stops at M7. Each
register file gets its own M5 pairs at a 2.7 um pitch, joined to its M4 supply
pins: three pairs over each, and two over banks 2 and 3 of the event FIFO.
The 256x128 and 64x256 macros get M5 pairs at the standard pitch, three and
six of them.

Static IR drop
~~~~~~~~~~~~~~

The static drop must stay within 2% of 0.63 V, 12.6 mV, on each rail at the
slow corner. The sign-off's ir check measures it on the routed layout: 4.85
mV on VDD and 3.83 mV on VSS on release 1.7 (run 55), 4.62 mV on VDD and 4.06
mV on VSS on release 1.6 (run 53), 4.66 mV on VDD and 3.51
mV on VSS on release 1.5 (run 52), 3.45 mV on VDD and on
VSS on release 1.4 (run 50), 5.33 and 3.93 mV on release 1.3 (run 49), 3.48
and 3.75 mV on release 1.2 (run 45). The worst point of both rails on
releases 1.4 and 1.5, and of VDD on release 1.3, is at the core clock's first
trunk buffer, beside the command table near the west edge, whose current in
its short row the per-area estimate below does not cover.
The estimate below is worked on the
pitches of the grid as built. Each 128x64 is charged at 2 mW, and each
256x128 and the 64x256 at 4 mW.

The ASAP7 technology LEF carries no layer resistance. The estimate takes the
platform's resistance per micron at minimum width, which the flow's parasitic
estimates use, and converts it to ohms per square:

===== ================ =========== ========== =============== ==================
Layer Resistance       Min. width  Sheet      Strap width     Strap resistance
===== ================ =========== ========== =============== ==================
M1    70.4 ohm/um      0.018 um    1.268      0.018 um rail   70.4 ohm/um
M2    46.2 ohm/um      0.018 um    0.832      0.018 um rail   46.2 ohm/um
M5    19.3 ohm/um      0.024 um    0.463      0.12 um         3.86 ohm/um
M6    11.9 ohm/um      0.032 um    0.380      0.288 um        1.32 ohm/um
M7    12.5 ohm/um      0.032 um    0.401      0.544 um        0.74 ohm/um
===== ================ =========== ========== =============== ==================

Sheet resistance is in ohms per square. A cut of V2 or V3 is 17.2 ohm, of V4
or V5 11.8 ohm, and of V6 8.2 ohm. The estimate takes at least eight cuts of
V6 at each M7 and M6 crossing (1.03 ohm), one eight-cut V5 bar at each M6 and
M5 crossing (1.48 ohm), one V4 cut at each crossing of an M5 strap with a
macro's M4 supply pin (11.8 ohm), and one cut of each of V2, V3 and V4 from an
M2 rail up to M5 (46.2 ohm). The M1 and M2 rails run in parallel, 27.9 ohm/um.

Each M7 strap is taken as held at the supply along its length, because the
chip's grid lands on it there, and the drop above M7 is the chip's share of
its own budget. A strap of resistance R' per micron, fed at both ends and
loaded uniformly with j per micron, drops j R' L\ :sup:`2` / 8 at its middle
over a span L. A via carries the current of the strap spans that it feeds. The
estimate adds the worst drop of every step, which no single path reaches at
once, so it errs high for the stated power.

For one register file, per rail:

* current 2 mW / 0.63 V = 3.17 mA over 8.36 x 33.6 um, 11.3 uA/um2
* M6: a 5.4 um band gives 11.3 x 5.4 = 61.0 uA/um, and over the 10.8 um
  between M7 straps the drop is 61.0 uA/um x 1.32 ohm/um x 117 um2 / 8 =
  1.17 mV
* V6: 61.0 uA/um x 10.8 um = 0.659 mA through 1.03 ohm, 0.68 mV
* M5: three VDD straps share 3.17 mA over 33.6 um, 31.4 uA/um, and over the
  5.4 um between M6 straps the drop is 31.4 uA/um x 3.86 ohm/um x 29.2 um2 / 8
  = 0.44 mV
* V5: 31.4 uA/um x 5.4 um = 0.170 mA through 1.48 ohm, 0.25 mV
* V4: 3.17 mA over 45 supply stripes x 3 straps, 23.5 uA through 11.8 ohm,
  0.28 mV

The same steps give, in mV per rail:

============================ ============ ============ ============
Step                         128x64       256x128      64x256
============================ ============ ============ ============
Power, current               2 mW, 3.17   4 mW, 6.35   4 mW, 6.35
                             mA           mA           mA
Density (uA/um2)             11.3         4.52         4.08
VDD M5 straps over the macro 3            3            6
VDD M4 supply stripes        45           110          62
M6, 10.8 um span             1.17         0.47         0.42
V6                           0.68         0.27         0.25
M5, 5.4 um span              0.44         0.35         0.32
V5                           0.25         0.20         0.18
V4 into the M4 pins          0.28         0.23         0.20
Total                        2.82         1.52         1.37
============================ ============ ============ ============

A register file with two pairs over it (banks 2 and 3 of the event FIFO)
carries 47.2 uA/um in each M5 strap, which gives 0.66 mV in M5, 0.38 mV in V5
and 0.42 mV in V4, 3.31 mV in all.

For standard cells the drop scales with their power density. At 1 mW per
1,000 um2 (1.59 uA/um2) the steps give 0.087 mV in the M1 and M2 rails over
the 5.4 um between M5 straps, 0.214 mV in the via stack to M5, 0.121 mV in
M5, 0.069 mV in V5, 0.165 mV in M6 and 0.096 mV in V6, 0.75 mV in all. The
limit therefore allows 16.8 mW per 1,000 um2 of cells. The crossing column's
macros average 4.8 mW per 1,000 um2 (16 mW in 50 x 67 um). Their worst drop
of 3.31 mV leaves 9.3 mV, room for cells of up to 12.4 mW per 1,000 um2
between them.

Implementation targets
----------------------

===================== ===============================================================
Target                Value
===================== ===============================================================
Setup corner          SS, 0.63 V, 100 C, with 5% OCV
Hold corners          SS and FF (0.77 V, 0 C)
Setup uncertainty     30 ps on ``lnk_clk`` and ``cor_clk``, 200 ps on ``apb_clk`` and
                      ``scan_clk``
Hold uncertainty      10 ps
Insertion delay, skew at most 350 ps and 80 ps per domain, OCC included, in every mode
Macro derate          10% (typical view only)
Threshold voltage     SLVT on at most 28% of cells
Routing layers        M1 to M7
Static IR drop        2% of 0.63 V per rail
Starting utilization  52%
===================== ===============================================================

Flops and clock gates are LVT. Synthesis maps the logic from all three
flavours by slack, and most of it comes out RVT (two thirds of the cells).
Repair uses SLVT only where it needs the slack. The clock buffers and the OCC
clock cells are SLVT, because LVT trees missed the insertion limit (see Clock
trees). RVT must stay among the flavours used, because the port driver in the
limits is an RVT buffer.

The port budgets count from the mean clock arrival at the port registers. The
``pcs_`` inputs are valid 400 ps after ``lnk_clk``, ``trc_ready`` 420 ps after
``cor_clk``, ``trc_valid`` and ``trc_data`` have 470 ps of output delay, and
the APB, scan and test ports 5 ns. In shift every port has 5 ns on
``scan_clk``. *Iocaste-NCT integration notes*, section Port timing, gives them
per port.

Sizing
~~~~~~

``QUEUE_PAIRS`` (16 to 32) moves the size most, through the queue contexts, the
byte counts and the map capacity. It is set after the first synthesis, against
the placed-cell estimate with the hold cells, scan and clock trees included, to
come nearest 50,000 cells. The page-map capacity table shows what each value
allows.

The first synthesis of the whole design, at 32 queue pairs, gave 141,648 cells
and 32,377 registers, so the planned 50,000 cells was far too low. The
registers that the architecture itself asks for account for most of it: the page-map
slot owners (5,120), the command table's overflow store and valid bits (about
3,400), the queue contexts and byte counts, the link's lookup and event queues
and the 256-bit alignment windows. With ASAP7's flops, which have only an
inverted output, each register costs a flop and an inverter at least.
``QUEUE_PAIRS`` is therefore 16, the value that comes nearest, and synthesis
gates the clocks of register groups of 16 bits or more instead of keeping a
hold multiplexer per register. The corrected size is:

=============================== ================ ======================
Figure                          Value            Source
=============================== ================ ======================
Cells after synthesis           106,437          run 15
Registers                       29,970           run 15
Cells after placement           117,073          run 15 (scan flops,
                                                 taps and repair)
Hold cells at macro inputs      about 10,000     estimate (Memories)
Planned placed cells, corrected about 130,000    sum of the two above
=============================== ================ ======================

The specification's limit of 100,000 synthesized cells, which the sign-off
size check allows 1.5 times, was met up to release 1.4 (127,142 cells, run
50). Release 1.5's mends add queues in front of the event FIFO: the
downstream queue of 23 wide events (about 15,800 cells more than with 9
places) and the map writer's batches of 16 with an install queue of 32 (about
6,600 more), and its netlist had 150,240 cells by the size check's count (runs
51 and 52). Release 1.6's mends add the lookup queue of 50 (about 2,300 cells
more than with 16 places) and the doorbell queue of 48 with the order queue of
71 (about 4,800 more), for 157,807 cells (run 53). Release 1.7's mends add the
lookup list of 64 with its ring of 64 reservations, the doorbell queue of 80
with its order ring of 128, the lookup queue of 56 and the downstream queue of
26, and its netlist has 172,950 cells by the size check's count (run 55),
15.30% above the 150,000 that the check allows, with ``QUEUE_PAIRS`` already
at its floor of 16, and ``signoff/pending`` lists the miss. The function was
not cut to approach the first plan.

Scan
----

Every functional flop is swapped for its scan twin after the floorplan and
stitched after the first global placement. The block has eight chains, all
shifted on ``scan_clk`` with ``scan_en`` high:

======== =========== ==============================================
Chains   Domain      Ports
======== =========== ==============================================
0 to 3   link        ``scan_in[3:0]``, ``scan_out[3:0]``
4 to 6   core        ``scan_in[6:4]``, ``scan_out[6:4]``
7        APB         ``scan_in[7]``, ``scan_out[7]``
======== =========== ==============================================

No chain crosses a domain, and the chains of a domain are balanced. No chain
ends on the first stage of a synchronizer. The first two flops of each reset
synchronizer and the OCC control flops stay non-scan.

Limitations
-----------

* A data page that two live commands share is held by the first command that
  installed it. The device's data on it counts for the first command's queue,
  and after the first command completes it counts for neither.
* A PRP list in one completion holds the core's later events while its pages
  install, for about 2.35 ns for each entry beyond 62 (see Page-map entries
  and writes). A stream of 0.75 events per ns passes lists of up to 148
  entries. A longer list, or a denser stream, fills the FIFO, which then drops
  events (with a gap record), and data that the device moves to a page before
  its install is not counted. In the map run's stream, lists of 152, 160 and
  176 entries lose 1, 1 and 49 events at the FIFO and 0, 11 and 3 requests at
  the lookup queue (run 55). The writer's rate of one page in two core cycles,
  set by the context macro's single port, is the bound. A whole list page of
  512 entries in the map run's stream installs 422 entries and counts 74 as
  failed, the other 16 being lost with their PRP events, and 140 events are
  dropped at the FIFO and 380 requests lost at the lookup queue (run 55). The
  map run checks that the core then retires every event written. Started by
  hand with ``+list_512``, the map run checks the same list for no loss
  instead, and fails there.
* Device requests to more than eight pages in turn are answered at one per
  cycle, the limit of the map's read port. A run of up to 128 of them fits in
  the lookup queue at the link's peak (see Units), but a longer run faster
  than one per cycle is lost in part at the lookup queue, with no gap event.
* A walked completion takes the FIFO's one write per cycle with one wide event
  per beat, so upstream requests that arrive meanwhile wait in the lookup
  queue, and a long walk beside a fast stream of reads still fills it. Beside
  lists read in completions of 128 DW, reads of one page lose none at 1.25 per
  ns (96 reads) or at 1.5625 per ns (128 reads) beside 128 entries. Beside 256
  entries, 128 reads at 1.5625 per ns lose 4 at the lookup queue, and beside
  448 entries 128 reads at 1.25 per ns lose 4 and 192 reads at 1.5625 per ns
  lose 38. These long lists also hold the core while their pages install, so
  the FIFO fills and drops events too (6, 28 and 29 of them, run 55).
* Chained PRP lists are not followed. The last entry of a list page is taken as
  a data page.
* At most four completion entries in one write are traced. Further entries are
  counted in ``CQE_EXCESS``.
* The command table loses inserts well below 512 outstanding commands (see
  Command-table occupancy), and 32 queue pairs of 1024 entries do not fit in
  the page map (see Page-map capacity).
* When a completion entry write is lost and its CID is reused, and the fetch of
  the reused command is lost too, the reused command's completion matches the
  stale entry. Its record names the first command (opcode and latency) and
  carries only ``tail_error``.
* A command fetched before a link reset and completed after it gives a
  completed record whose latency spans the reset. The gap record with the
  link-reset flag between them marks the break.
* The device can read a PRP list page before the core has installed it, while
  the fetch event still waits in the event FIFO. The list then gives no events
  and the command's record is not flagged.
* Whether a page is held already is decided by a 16-bit tag, exact below 32 GB
  of host address space.
