Protocol models
===============

The core follows every NVMe queue pair from the events that the link side
hands it. It keeps the expected completion tail and phase of each queue in
flops and the outstanding commands in the command table, and it must keep both
right when events are lost, repeated or arrive back to back. Two Murphi models
check this. The message model runs a host and a device over one queue pair and
feeds the core the events that the link carries. The pipeline model runs the
core cycle by cycle with its table, queue context flops and histogram, and
compares every result with the same events applied one at a time.

You run both models, and the fault runs described below, with::

    make -C model

Each model is turned into a C verifier by rumur, compiled with
``cc -O2 -mcx16`` and run on 4 threads. A run that finds an error, misses one
of its cover points or takes longer than 300 s fails the make. Generated code
and logs go to ``build/model/``.

Message model
-------------

The host writes submission entries, rings the SQ tail doorbell, takes
completion entries by their phase and rings the CQ head doorbell. The device
fetches entries up to the doorbell, completes its commands in any order and
writes a completion entry whenever the completion queue has room. Each fetch
completion and each completion entry write reaches the core as one event, in
link order. The core inserts on a submission entry event and checks, looks up
and clears on a completion entry event, as the Iocaste-NCT interface states
in What the core does with each event.

An event can also be lost on its way to the core or seen twice. A loss stands
for an event dropped at a full FIFO, a lookup dropped at a full lookup queue or
a TLP that the tracer saw with a bad LCRC while the receiver took it. A
repeated event stands for a replayed TLP that the receiver had rejected while
the tracer took the first copy. Tracing can start at any point of the traffic,
and the link side can be reset once, losing every event until it leaves reset
and then sending a gap event with the link-reset flag.

=========================== ========================= ==========================================
Parameter                   Value                     Why
=========================== ========================= ==========================================
Queue pairs                 1                         the table key and the tail check are per queue
SQ and CQ entries           3                         the CQ wraps after three entries, and the host keeps two commands in the SQ
Command identifiers         2                         one is reused while the other is outstanding
Table                       one set per way, 1        both identifiers collide in both ways
                            overflow entry
Lost or repeated events     at most 2 per run         enough for a triple hit and for a lost entry at the wrap
Link resets                 at most 1
=========================== ========================= ==========================================

The model gives each way a single set, so that the two identifiers collide in
both ways. In the design the two ways use different CRC-8 hashes (Iocaste-NCT
interface, section Hashes), and two CIDs of one queue share both sets only
when they differ by E7BBh; the testbench builds its collisions from the
hashes.

The model checks these properties:

============================ ==========================================================
Property                     Check
============================ ==========================================================
Order                        A completion entry gets ``tail_error`` or ``phase_error``
                             only when an event of its queue was missed or repeated
                             since the last completion entry that the core checked.
Data                         When the completed command has a table entry, the record
                             names it and not an older command with the same CID. A
                             completed record never measures its latency across a
                             link reset.
Ownership                    After a completion no entry of its (queue, CID) is left.
                             A command has at most one entry unless its fetch was
                             repeated.
Recovery (liveness)          From every state the core can get back in step with the
                             device, the table can empty and the host can go idle.
Deadlock                     Every state has a move that changes it.
Endpoints                    The device never fetches an empty slot or takes a CID
                             that is still active, and the host never takes a
                             completion for a command it did not issue.
============================ ==========================================================

Cover points make sure that the run reaches an insert failure, a tail and a
phase error, the phase wrap, an untracked completion, a double and a triple
hit, a repeated completion entry and the link-reset gap.

Pipeline model
--------------

The pipeline model holds the core registers of cycles 3 to 6: the check stage
(CQ tail and phase check and update in flops, read of both table ways), the
select stage (key compare, way select, valid bits cleared), the record stage
(bin and record) and the trace port register. The FIFO read and decode of
cycles 1 and 2 hold no state that the hazards touch, so each cycle a new
event, or none, enters the check stage straight from the model's input. An
insert picks its way and writes the table macro in the check stage. The
histogram is read when a completed record leaves the record stage, and the
next cycle adds one and writes the bin through the write mask.

While the port register holds a record and ``trc_ready`` is low, no stage
moves and no stage acts. Only the histogram write goes on, because it never
stalls.

The model has the four bypasses that the design states and no other, each
behind a switch, and a fifth switch for the valid-bit priority that the clear
bypass needs:

==================== ========================================================
Switch               Bypass
==================== ========================================================
TAIL_BYPASS          the check stage writes the tail and phase flops, so the
                     next completion of the queue sees them
INSERT_BYPASS        the insert writes the macro in the check stage, before a
                     lookup one cycle behind reads it
CLEAR_BYPASS         the valid bits that the select stage clears are forwarded
                     to the way select of the insert one cycle behind
HIST_BYPASS          the sum written in the previous cycle is forwarded to a
                     read of the same bin
INSERT_OVER_CLEAR    when an insert and a clear hit one valid bit in one
                     cycle, the insert wins
==================== ========================================================

Every event also goes through an in-order reference at the moment it enters
the check stage. The pipeline must then give the same tail and phase flags,
the same insert place, the same hits and the same winning entry, and each
histogram write must hold the count of every completed record retired so far.
When the pipeline is empty the table must equal the reference table.

======================= ====================================================
Parameter               Value
======================= ====================================================
Queue pairs             1
CQ entries              2
Command identifiers     2, colliding in both ways
Table                   one set per way, 1 overflow entry
Command data            1 bit (the opcode class), checked in the winning
                        entry
Histogram               one word of two bins, picked by the latency,
                        saturating at 2
======================= ====================================================

Results
-------

====================== ============ ============= ======= ========
Run                    States       Rules fired   Time    Memory
====================== ============ ============= ======= ========
Message model          750,698      2,380,397     7 s     34 MB
Pipeline model         2,928,672    52,716,096    85 s    143 MB
====================== ============ ============= ======= ========

Both models pass with every rule and bypass in place. The whole
``make -C model``, fault runs included, takes about 2 min 15 s.

The fault runs turn one switch off at a time and expect the failure below.
They run on one thread, which gives the shortest counterexample.

========================= ====================================== ===============================================
Switch turned off         Failure                                Counterexample
========================= ====================================== ===============================================
PHASE_FROM_ENTRY          completion entry flagged although no   completion entry at the last slot before the wrap
                          event of its queue was missed          seen twice, then the next entry
LINK_RESET_CLEARS         completed record measures its latency  fetch of A, link reset, completion of A
                          across a link reset
CLEAR_EVERY_HIT           entry of a completed command left in   A completes unseen, A2 (same CID) fetched and its
                          the table                              fetch repeated, A2 completes
TAIL_BYPASS               tail or phase check differs from the   two completions of one queue in consecutive cycles
                          in-order result
INSERT_BYPASS             lookup differs from the in-order       fetch of A and completion of A in consecutive
                          result                                 cycles
CLEAR_BYPASS              insert place differs from the          fetch of A, completion of A, fetch of B in
                          in-order result                        consecutive cycles
HIST_BYPASS               histogram bin lost an update           two completed records of one bin in consecutive
                          (checked at the write)                 cycles
INSERT_OVER_CLEAR         invariant "the table matches the       fetch of A, completion of A, fetch of B in
                          in-order table" fails                  consecutive cycles
========================= ====================================== ===============================================

What the models found
---------------------

The expected phase does not recover
  The Iocaste-NCT interface inverts the expected phase at each wrap and never
  takes it from an entry. When the core misses the last entry before a wrap,
  or starts tracing while the device writes phase 0, every later entry of that
  queue gets ``phase_error``. The models use this rule instead: the expected
  tail becomes slot + 1, and the expected phase becomes the entry's phase,
  inverted when the tail wraps to 0. One entry with a wrong phase then flags
  that entry and the next one.

A command outstanding across a link reset is measured across it
  The link timestamp restarts at 0 after a link reset, so a completion after
  the reset of a command fetched before it gives a meaningless latency and
  bin. The timestamp of an entry from before the reset cannot be compared
  with a newer one either. The models clear the whole table on the gap event that
  has the link-reset flag, so such completions give untracked records. The
  pages of the cleared commands must then be freed too, or they stay in the
  page map.

More than two entries can match
  The interface defines two hits only. Two lost completions of one CID, or a
  lost completion and a repeated fetch, leave three entries with one key, and
  the overflow store alone can hold several. The models send the youngest
  entry, set ``double_hit`` and clear every entry that matches.

A completion can name a stale command
  When a command's own fetch was lost or its insert failed while a stale entry
  with its (queue, CID) is still in the table, its completion hits the stale
  entry and sends a completed record with the stale opcode and latency. The
  core cannot tell this case apart. It needs two losses, and the lost
  completion usually leaves ``tail_error`` on the next entry.

A repeated completion entry gives a second record
  The tracer cannot see data link replays, so a completion entry write seen
  twice gives a completed record and then an untracked one with
  ``tail_error``.

An insert must win over a clear
  With the clear forwarded, an insert can take the way that the completion
  ahead clears in the same cycle. The valid bit must then end set. A valid
  bit written as "clear, else set" loses the command, and its completion is
  untracked.

Decisions
---------

Younger entry
  The interface picks the younger entry by submission timestamp. A plain
  compare of 32-bit timestamps fails whenever the counter wrapped between the
  two submissions. The models assume the compare of the latencies instead
  (completion timestamp minus submission timestamp, modulo 2^32, the smaller
  wins), and rank entries by their order of submission. This is exact while
  the older entry is less than 2^32 ns (4.29 s) old. An older stale entry can
  win, and its record still carries ``double_hit``.

Doorbells
  Doorbells set ``SQ_TAIL`` and ``CQ_HEAD``, which no check reads. They move
  the device in the message model but change no core state there, so their
  loss is not modelled.

Events without the FIFO
  In the message model the core takes each event in the same step as the
  link carries it. An event dropped at a full FIFO and one lost at the tap
  leave the core in the same state, because the gap record of a drop changes
  nothing in the core.

Stalls
  Every pipeline stage acts only in the cycle that it moves on. A stage that
  acted while held would check or insert the same event twice.

Histogram word
  Two bins share a word, and each update writes only its own bin through the
  write mask. A completion for the other bin of the word, one cycle behind,
  then needs no forwarding, which the pipeline model checks.

Stand-ins
  The pipeline model ranks hits by place (overflow store, way 1, way 0)
  instead of by timestamp, and its completion entries always arrive in step.
  Both sides of its compare use the same rank, and the message model covers
  the ranking and the tail errors.

What the models leave out
-------------------------

* The page map. Installs, frees and the race between a core install and a
  link lookup are not modelled. A PRP list read by the device before the core
  has installed the list page (its fetch event still in the FIFO) gives no
  events, and nothing flags the command's record.
* More than one queue pair, the admin queue, several SQs on one CQ, and
  fetches of several entries in one completion. A batched fetch gives
  consecutive events, which the single fetches include.
* Data, PRP and SGL events, byte counts, timestamps and the latency value.
* A core reset, the FIFO pointers, APB accesses and the gap count.
* In the pipeline model, tail errors and more than one set per way.

Testbench cases
---------------

Each counterexample and each finding above is a testbench case. Cases M1 to
M7 use queue 1 with three SQ and three CQ entries (``SIZE`` = 0x0002_0002) and
flush commands (opcode 00h), so that no page is installed. Cases P1 to P5
need the events to leave the FIFO in consecutive core cycles. Hold
``trc_ready`` low until they are all in the FIFO, then raise it.

==== ======================================================= =====================================================
Case Sequence                                                Expected result
==== ======================================================= =====================================================
M1   With ``CTRL.enable`` low, the device writes completion  After the gap record, the slot 0 record has
     entries at slots 0, 1 and 2 (phase 1). The tracer is    ``phase_error`` only and the slot 1 record has no
     enabled, then two commands complete at slots 0 and 1    flag. The interface as written flags every later
     (phase 0).                                              record.
M2   Three commands complete. The write of the slot 2 entry  The slot 0 record has ``tail_error`` and
     ends with ``pcs_up_err`` and is not sent again, as when ``phase_error``, the slot 1 record has no flag.
     only the tracer saw the error. Two more complete at
     slots 0 and 1 (phase 0).
M3   As M2, but the slot 2 write is sent twice with a good   A completed and an untracked record for slot 2, the
     LCRC.                                                   second with ``tail_error`` and ``phase_error``, then
                                                             slots 0 and 1 without flags.
M4   CID 0000h is fetched, ``lnk_rst_n`` is pulsed, then the A gap record with bit 49 set, then a completed
     command completes.                                      record for CID 0000h whose latency spans the reset.
M5   CID 0000h is fetched and its completion entry write is  A completed record naming the second command (its
     lost as in M2. CID 0000h is fetched again and           latency), with ``double_hit`` and ``tail_error``.
     completes.                                              ``TABLE_USED`` is 0 afterwards.
M6   Three commands with CID 0000h in turn. The completion   The third record is completed with ``double_hit`` and
     entry writes of the first two are lost as in M2.        ``tail_error``. ``TABLE_USED`` is 0 afterwards.
M7   CID 0000h is fetched and its completion entry write is  A completed record with the first command's opcode
     lost as in M2. CID 0000h is fetched again, the fetch    and latency, and ``tail_error``. This is the known
     completion ends with ``pcs_dn_err`` and is not sent     limit above.
     again, and the command completes.
P1   Completion entries of queue 1 at slots 0 and 1 leave    Neither record has ``tail_error`` or ``phase_error``.
     the FIFO in consecutive cycles.
P2   The fetch of CID 0000h and its completion entry leave   A completed record, not an untracked one.
     the FIFO in consecutive cycles.
P3   The fetch of 0000h, then fetches chosen from the hashes ``INSERT_FAILURES`` stays 0, and the completion of
     that fill way 1 of the same sets and the overflow store  0107h gives a completed record.
     (queue 1 of 128 entries). The completion of 0000h and
     the fetch of 0107h, which shares 0000h's way-0 set,
     leave the FIFO in consecutive cycles, and 0107h
     completes later.
P4   As P3 without the filling fetches.                      The completion of 0107h gives a completed record.
P5   Two reads whose latencies have the same highest bit     The bin grows by 2. Repeat with latencies one power
     complete in consecutive cycles.                         of two apart (the other bin of the word), and with
                                                             ``trc_ready`` low in the cycle after the first.
==== ======================================================= =====================================================
