Iocaste-NCT design review
=========================

The plan was reviewed before design work, against the requirements and the
plan alone, by working concrete cases through it. R1 to R12 come from the first
review and S1 to S5 from a second one. G1 to G6 come from the review of
release 1.2's macro clock gates, before they were built, by a reviewer who got
the requirements, the specification's clocking and memory sections and the
plan of the change. H1 to H13 come from the review of release 1.4's changes
to the event merge, the page cache and the map writes, after they were
written, by a reviewer who got the requirements and the changed
specification and interface. The specification includes every fix.
A status of covered means that the named test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 18 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The aligner kept the header and only the first 32 bytes of payload.
       PRP2, the SGL length and NLB lie at bytes 32 to 51 of a submission
       entry, so an 8 KB read never installed its second page, and a fetch of
       four entries in one completion gave one event, leaving three commands
       untracked.
     - high
     - Fetch completions that the tag log marks are walked over their whole
       payload. Each 64-byte entry gives one event with its fields extracted,
       and each 32 bytes of PRP list or SGL segment one event.
     - fetch run (four-entry fetch, split at RCB 128, PRP2 as page and as list,
       SGL) against the reference model
     - covered
   * - R2
     - With one hash over 256 sets of two ways, 512 spread commands lost about
       27% of inserts. A clear in cycle 4 was missed by the next insert's way
       choice in cycle 3, and a stale entry after a lost completion matched
       again on CID reuse.
     - high
     - One hash per way, a 32-entry overflow store, counted insert failures
       and untracked records, the clear forwarded to the way select, and the
       younger entry winning a double hit with both cleared.
     - table run (512 outstanding, sequential and random CIDs), pipeline model
     - covered
   * - R3
     - At a queue depth of 1024, 32 queue pairs need 640 queue pages in a map
       of 512 entries, before any data page.
     - high
     - None to the capacity, because the requirements fix what the map holds.
       Queue pages go in first and are never evicted for data pages, a full
       set counts the failure and flags the command or queue, and the
       specification gives the envelope.
     - map run
     - covered
   * - R4
     - The select flops of a retimed glitch-free OCC mux stopped case analysis.
       In func a ``cor_clk`` edge at 19.992 ns then met a ``scan_clk`` edge at
       20.000 ns and failed setup by over 200 ps, a gate held open by
       ``test_mode`` gave the timer no edge, and leaving shift needed a
       ``scan_clk`` edge that the tester does not give.
     - high
     - The OCC is built from plain mux cells and the functional path bypasses
       the gate. The gate opens a fixed number of fast cycles after the
       synchronized fall of ``scan_en``, and the select moves only while
       ``scan_clk`` is low and the gate is closed.
     - OCC simulation (0, 1 and 2 pulses, no runt at either switch), modes
       run, sign-off slack and pulse-width checks in all three modes
     - covered: OCC check on the RTL and on the routed netlist; sign-off
       slack and pulse-width checks pass in all three modes at SS and FF
       (whole sign-off, run 37)
   * - R5
     - A link reset with the FIFO empty at pointer 37 set the write pointer to
       0. Five Gray bits changed at once, and the core could read 255 phantom
       words, among them a stale completion that moved a queue's tail.
     - high
     - A link reset never moves the write pointer, and a link reset adds a
       gap event. A core reset clears both pointers through a request that
       the read side holds until the write side answers, and the core then
       discards by stepping its read pointer.
     - reset_link and reset_core runs, in mid-traffic with an access in the
       first cycle after the reset, and ``make powerup``
     - covered
   * - R6
     - ``scan_clk`` ran about 280 um to a link OCC in the middle of the link
       region and 100 um back, 390 to 470 ps of insertion in shift, and the
       APB flops arrived about 300 ps before the link flops in the one shift
       domain.
     - high
     - The link OCC and ``lnk_clk`` pin sit at the west end of the link region
       beside the crossing column, and the ``scan_clk`` branches are padded
       ahead of their muxes. As built, the trees use SLVT buffers, and an
       ECO after routing pads the APB branch again on the routed wires
       (specification, Clock trees). Release 1.1's ECO gives each OCC a
       one-cell output, shortens the link branch and resizes three clock
       buffers.
     - insertion and skew script per domain and mode, after CTS and on the
       routed design
     - closed in release 1.1: every domain meets both limits in every mode
       (shift 333.3 ps of insertion and 38.2 ps of skew at SS, run 41).
       Release 1.0 missed the insertion limit in shift at SS (390.5 ps, runs
       37 and 39)
   * - R7
     - The map is read only on ``lnk_clk`` and a 128-bit table entry can list
       eight install places, while a 128 KB read installs 33 pages. About
       twenty such commands filled the map for good.
     - medium
     - The core keeps each slot's owner (command index and generation) in
       about 5,000 flops and frees the slots of completed commands, never
       those of a live one.
     - map run (``MAP_USED`` returns to the queue pages), workload run
     - covered
   * - R8
     - Device reads arrive at up to 1.33 per cycle against one lookup per
       cycle, and a 128 KB write at MRRS 512 queued 64 lookups. A dropped
       lookup left the tag's old entry, so write data could be parsed as
       submission entries.
     - medium
     - Tags are written as pending at decode, so a dropped lookup leaves the
       tag unknown. An eight-page cache serves repeated pages, and the 16-deep
       lookup queue counts its drops.
     - burst run
     - covered
   * - R9
     - A request toggle in flight at a core reset was lost, and the access
       ended OKAY with stale data. A reset while idle replayed the last access.
     - medium
     - A request and acknowledge handshake that returns to zero. The APB side
       ends an access to a domain in reset with ``apb_pslverr``, and the target
       ignores a request until it has seen it low after its reset.
     - reset_link, reset_core and reset_apb runs (an access during and right
       after each reset)
     - covered
   * - R10
     - With ``scan_en`` free in shift, its paths into the OCC synchronizers
       carried both the 5 ns input budget and the 1.0 ns crossing bound,
       about -4.2 ns.
     - medium
     - Case analysis holds ``scan_en`` at 1 in shift and 0 in capture. Only
       func bounds it as an asynchronous input.
     - sign-off constraint and slack checks in the three modes
     - covered: sdc, constrained and slack pass in the three modes on the
       routed layout (whole sign-off, run 37)
   * - R11
     - Five hold buffers on each of 2,124 macro inputs and on 548 link inputs
       with no minimum budget add about 12,800 cells (+26%) that synthesis
       does not show.
     - medium
     - Unused write masks are tied, about 10,000 hold cells are budgeted, and
       ``QUEUE_PAIRS`` is set against the placed-cell estimate.
     - cell counts of the first placement and of the routed design in runs/
     - covered: 126,325 routed logic cells with 9,024 hold buffers (run 36)
   * - R12
     - The crossing column draws 16 mW in about 50 x 67 um. An 8.36 um macro
       can miss every M5 strap, and one strap segment with its M6 run drops
       about 15 mV against 12.6 mV.
     - medium
     - Each register file gets its own M5 pairs at a 2.7 um pitch joined to
       its M4 pins (three over each, two over two event FIFO banks), the M7
       supply pins stand 10.8 um apart, and the specification derives the
       drop (at most 3.31 mV per rail).
     - sign-off ir and macros checks, estimate in the specification
     - covered: ir and macros pass, 9.18 mV on VDD and 7.02 mV on VSS, an
       estimate on the typical SRAM views (whole sign-off, run 37)
   * - S1
     - A reset applied asynchronously to synchronous logic could catch part of
       a FIFO pointer that must hold, splitting its value when the reset edge
       fell near a clock edge.
     - high
     - Four-flop reset synchronizer (two flops with asynchronous clear, then
       two plain flops), so each domain's reset asserts and releases on its
       own clock edge.
     - reset_link, reset_core and reset_apb runs
     - covered
   * - S2
     - A byte count per command needs a read and a write of the single-port
       command table for each data event, which halves the retire rate of
       data events.
     - medium
     - Byte counts are kept per queue, in flops, with a one-cycle add.
     - workload run (retire figure), fetch run (byte counts)
     - covered
   * - S3
     - Two live commands whose PRP lists come from one 4 KB pool page share a
       single map entry owned by the first, so the second command's list data
       is credited to the first.
     - medium
     - Each list in a page is held as an entry of its own command, with the
       list's start, and a read of the page takes the list with the highest
       start at or below its address. A data page that two live commands
       share stays with the first, and the specification lists that.
     - fetch run (two PRP lists, and two SGL segments, in one pool page; two
       data buffers in one page check the stated behaviour and print the
       limitation)
     - covered
   * - S4
     - A core or link reset shorter than one APB cycle during an access was not
       seen by the APB side, which then waited for an acknowledge that never
       came and hung the bus.
     - high
     - The target holds a reset-seen flag from its reset until it sees the
       request low, and the APB side synchronizes it and ends the access with
       ``apb_pslverr``.
     - reset_core run (a reset shorter than one APB cycle during an access)
     - covered
   * - S5
     - Tag-log entries left from before a link reset could mark a new
       completion as a submission-queue fetch and turn user data into
       submission entries.
     - high
     - Each tag's state is kept in flops, which a link reset sets to unknown
       at once.
     - reset_link run
     - covered
   * - F1
     - The page-map write request was decoded from the writer's state
       register and fed the link's synchronizer directly, so it could glitch
       at the crossing.
     - medium
     - The request is driven from a flop.
     - sign-off crossings check (found on a trial synthesis)
     - covered: crossings passes on the routed runs 24 and 28
   * - F2
     - Enabling a queue again after data traffic installed none of its pages,
       because the cancel flag of the last command job was still set.
     - medium
     - The flag is cleared when a queue job starts.
     - reset_link run (protocol model case M4)
     - covered
   * - F3
     - The expected phase inverted only at a wrap, so one lost or repeated
       completion entry flagged every later record of its queue.
     - medium
     - The expected phase follows the entry seen, inverted at a wrap.
     - message model, errors run (cases M1 to M3)
     - covered
   * - F4
     - A plain fold of the CID and queue bits put 32 queues with small
       sequential CIDs into 32 sets of each way, so a quarter of their
       inserts failed at 128 outstanding commands.
     - medium
     - Each way takes a CRC-8 of the key, with its own polynomial.
     - table run, occupancy figures in the specification
     - covered
   * - F5
     - One tool read the variable part-select that writes a page tag as
       writing nothing, so the netlist that the mutant check builds installed
       a held page twice.
     - medium
     - The tag word is written with constant part-selects in a loop.
     - fetch and map runs on that netlist
     - covered
   * - G1
     - No gate size of the plan (ICGx2 to ICGx5) matches the BUFx6f leaf
       buffer that it replaces at a macro pin's load (27 fF): ICGx5 is 9.1 ps
       slower at SS and 5.6 ps at FF, so every macro input loses about 6 ps of
       hold at FF, and an input at 5.2 ps of slack in release 1.1 would end at
       -0.7 ps. The plan repaired hold only on the nets that it changed.
     - medium
     - The gates are the kit's DC clock gates (ICGx4DC to ICGx8DC), which
       drive the pin as fast as the buffer, and each is sized for the arrival
       that its pin had in release 1.1. Hold is repaired on the whole layout
       in func and in shift, not only on the changed nets.
     - the gate ECO's arrival report and the clock report's macro pins
       (run 45), sign-off slack in every mode at SS and FF (run 45)
     - covered
   * - G2
     - The plan's budget at the gate's enable left out the gate's own setup
       (45.4 ps for ICGx5 at SS) against the gate's clock, which comes earlier
       than the macro pin's, and the enable was taken behind the macro pin's
       hold buffers. An enable path with less than about 30 ps of setup slack
       in release 1.1 would fail.
     - medium
     - None to the structure: the enable stays on the net at the macro's
       enable pin, and the gates' enable checks are timed in every mode. The
       worst setup slack at a gate's enable is 110.2 ps at SS in func (flow
       extraction), so the hold buffers cost nothing that matters, and taking
       the enable ahead of them would have needed hold buffers of its own.
     - the gate ECO's slack report (run 45); sign-off slack, whose setup
       and hold include the gates' clock-gating checks (run 45)
     - covered
   * - G3
     - A gate and its tie cell (1.19 and 0.16 um for ICGx5) do not fit in the
       0.54 um of the buffer that they replace, beside macros whose inputs
       already carry hold buffers, so placing them there with every other
       cell held overlaps.
     - medium
     - The new cells are legalized by the detailed placer with every other
       cell locked, and take free sites near the pin. The placement check and
       the frozen placement (no cell moved) show the result. The gates are
       SLVT in place of SLVT buffers, so the SLVT share does not grow.
     - sign-off placement and frozen checks, layout statistics (run 45)
     - covered
   * - G4
     - The checker compares read data and memory words only, so a gate that
       never closes (test enable high, or an enable tied high) passes every
       run while the saving is lost. The planted fault (the other port's
       enable) has no counterpart in the single-port wrappers, and the
       checker never sees the ECO's netlist.
     - medium
     - The checker also counts the rising edges at each macro clock pin and
       requires them to equal the port's accesses at every falling edge of
       the port's clock. Three faults are planted: the register file's read
       gate on the write enable, the command table's gate with its test
       enable high, and the queue contexts' gate on the write enable in place
       of the chip enable. The routed netlist is proved equal to the patched
       RTL's synthesis and to the patched RTL by the sign-off, and its power
       check runs on the routed netlist with the workload's activity.
     - ``make gate-check`` and ``make gate-check-fault`` (3 of 3 caught), CI;
       sign-off equiv, rtl and power (run 45)
     - covered
   * - G5
     - The plan's reason for tying the test enable low was called false: with
       the test enable held at 1, OpenSTA was said to pass the clock through
       the gate.
     - low
     - Not a fault. OpenSTA 3.1 on the kit's ICGx2 with ``set_case_analysis
       1`` on SE gives a register behind the gate a falling arrival only (its
       rising arrival is -INF, and report_checks finds no path to its data
       pin), so such a gate leaves its registers and macros untimed in the
       flow. The specification gives the reason as read here.
     - the stated OpenSTA case, read on the kit's Liberty
     - covered
   * - G6
     - The plan gave one range of macro pin arrivals (247 to 298 ps) without
       its mode, while the insertion and skew limits hold in every mode, and
       a later macro pin could raise a domain's insertion or skew.
     - low
     - The clock report lists every macro clock pin's arrival in each mode at
       SS and FF, and gives insertion and skew per mode and domain, with the
       macro pins as sinks, for release 1.1 and release 1.2.
     - ``make clocks-gates`` (run 45), before and after table in the run
       record
     - covered
   * - H1
     - A lookup into a set that a batch of map writes holds stops the in-
       order lookup queue for about 18 ns (a batch of eight). A device
       reading the pages being installed at 1.25 requests per ns then loses
       requests at the lookup queue, and a walk behind such a request can
       overflow the downstream queue.
     - high
     - None in release 1.4. Release 1.5 holds no lookup: a batch passes the
       ways it writes with each set, the link side leaves those words out of
       the reads of a held set, and the read sees them as empty (run 51).
     - burst run, phase ``reads_during_installs`` (fails on release 1.4 with
       18 requests lost at the lookup queue)
     - covered
   * - H2
     - The derivation of the downstream queue's depth missed cases: a list
       whose last beat gives two events, a split header, completion-entry
       writes over several beats.
     - medium
     - Each case was run in the testbench. The split header and writes over
       several beats add nothing, because the merge reserves entries for a
       write that waits for its last beat. The last beat of two events, a
       short list completion ahead of the walk and a write of three or four
       entries that ends before its lookup add one place each, so the queue
       has 9 places. The derivation is rewritten. Release 1.5 derives the
       depth behind a full lookup queue instead, 23 places (run 51).
       Release 1.6's lookup queue of 50 let a walk wait behind more
       requests than the 16 that the depth is derived for, and a list of 93
       entries behind 27 or 43 map reads lost 3 events at the queue (run
       53). Release 1.7 reserves FIFO entries for the lookups that a walk
       waits behind once the lookup holds 12 requests or its oldest is a
       write of two or more entries, and the queue has 26 places (run 55).
     - fetch run, phase of walked lists behind late upstream TLPs (14
       cases), and the phases ``walk_behind_map_reads`` and
       ``walk_behind_reads_and_writes`` (release 1.6 drops 1 to 3 events in
       them)
     - covered
   * - H3
     - A link reset in the last cycles of a batch: the writer dropped and
       raised its request within one core cycle, so the link side could miss
       the low pulse and grant the next batch with the old batch's sets held.
     - high
     - The writer raises a request only after its request has been low for 8
       core cycles and it sees the grant low. After its own reset the link
       side samples the batch whose request is still high, which is right,
       because the writer holds that batch's sets.
     - reset_link run (link resets across a batch's writes), page-map clock
       check; neither was seen to fail on the old handshake, whose fault the
       macro model does not show
     - fixed, not shown failing
   * - H4
     - A core reset in the middle of a batch: a late grant of the old batch
       could reach the writer after it raised the sweep's request.
     - medium
     - The same wait before any request, the sweep's included. The outcome is
       stated in both Resets sections.
     - reset_core run (no new phase)
     - fixed, untested
   * - H5
     - A gap carries the oldest timestamp it counts, which can be older than
       an event already written, against the timestamp order.
     - medium
     - The interface states gap records as an exception to the order.
     - errors run, gap timestamps checked against the stream
     - covered
   * - H6
     - The order in which reserved entries, skip entries, gaps and other
       events take the FIFO's one write per cycle was not stated.
     - medium
     - Stated in the specification and the interface.
     - read from the RTL
     - covered
   * - H7
     - The reservation's size and the count of skip entries were not stated,
       and a walk that loses events could keep its reservation open.
     - medium
     - A walk is reserved only while none of its direction's events waits,
       and each skip entry counts with the events given, so every lost event
       gets a skip entry. Skip entries are not counted in EVENTS_WRITTEN.
     - errors run, errored walks with the other direction behind
     - covered
   * - H8
     - The wording let the hold-back start only at the grant, which reads in
       flight could starve.
     - medium
     - Not a fault of the design: lookups into the sampled sets are held back
       from the sampling cycle. The wording is fixed.
     - map run
     - covered
   * - H9
     - A cache fill in the cycle in which a request is loaded into the head
       registers.
     - medium
     - Not a fault: the load's compare takes the filled page for the entry
       being filled. The specification says so.
     - burst run
     - covered
   * - H10
     - Outcomes of the page cache against batches, refills and two writes to
       one set in a batch were unclear.
     - low
     - Stated in the interface.
     - burst and map runs
     - covered
   * - H11
     - Figures of the writer's rate and the core's hold had no named run.
     - low
     - The figures from an uncommitted probe were removed. The rate is given
       as an estimate from the synchronizers' depths.
     - none
     - covered
   * - H12
     - When QCTRL.installing clears, what MAP_USED counts, and how long a
       freed command's pages still classify traffic were not stated.
     - low
     - Stated. The time from a completion to its clean write is stated, not
       derived.
     - map run
     - covered in part
   * - H13
     - The added flops were not counted against the outline.
     - low
     - Run 50's synthesis and die are in the specification, section Sizing,
       and the die-area miss in signoff/pending.
     - run 50
     - covered
