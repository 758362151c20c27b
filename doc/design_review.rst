Lorcha-TSE design review
========================

The architecture was reviewed against Lorcha-TSE requirements before design
work started. Each finding was shown with a concrete failing case, and the
plan was fixed before the RTL was written. The table keeps every finding, the
fix now in Lorcha-TSE plan or Lorcha-TSE interface, and the testbench run,
model or run record that covers it. Testbench runs are named by their
``+test=`` argument, and run records are kept in ``runs/``. Findings DR-22
onward come from two later reviews of the probe wait queue and the reply
overlap, made from the requirements and the changed plan alone before the RTL
was landed. Each was turned into a bench case, and every case passes
(``runs/review_tests.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A core reset in the middle of a long dump empties the egress FIFO, the
       egress packet never gets its tail, and the router takes the next header
       as a data flit. A NoC reset during an intersect leaves the slice waiting
       for a last record that never comes, and the reply blocks the collector.
     - high
     - Link framing and the router's credits belong to ``noc_clk`` and only
       ``noc_rst_n`` resets them. During a core reset ``noc_rx`` returns no
       credit and discards whole packets, then returns their credits.
       ``noc_tx`` closes an open packet with an abort flit. After a NoC reset
       ``dispatch`` sends an abort record to every slice with a cut packet.
     - ``+test=reset_alone``, each reset alone in the
       middle of packets on both links, with an access in the first cycle
       after the reset
   * - DR-2
     - ``noc_rst_n`` clears the ingress write pointer while the core side
       samples it. The core captures a torn Gray value and pops stale records
       of an earlier lap, one of them an old config record.
     - high
     - A pointer is cleared only under a handshake while both sides are in
       reset. Otherwise the reader empties the FIFO one Gray step at a time.
     - ``+test=reset_sweep``, both resets at their minimum length, alone and
       together, from a random start state and in every cycle of a transfer
       between the clocks, with no stale record delivered
   * - DR-3
     - A column of 600 distinct values, each repeated, at the largest theta.
       Every copy adds to the count, which reaches 960 with 600 hashes in the
       table, and the rebuild has no 513th-smallest hash.
     - high
     - A probe that ends on a match in the table or in flight returns a
       decrement into the filter's one-cycle count update.
     - ``+test=repeat`` against the reference model, and
       ``model/probe_pipeline.m``
   * - DR-4
     - Packets of 8 data flits round robin over four slices with four-record
       slice buffers. The fifth record of each packet stalls the FIFO and the
       block runs at 1.4 items a cycle. At 830 MHz a packet also needs 5 data
       flits to cover its header.
     - high
     - Eight records for each slice, the window of 5 to 8 data flits derived
       in Lorcha-TSE plan, Throughput, and a workload of 8-flit packets.
     - ``+test=workload``, ``bench_items_per_kcycle`` at 800 MHz and at 830 MHz
   * - DR-5
     - A union lowers theta to a quarter while the group holds 700 hashes.
       At 960 the stale hashes above the new theta are ranked too, and the
       selected theta is higher than the one in force.
     - high
     - The select counts only hashes below the current theta, and the new
       theta is the smaller of the current theta and the selected hash.
     - ``+test=union``, a union before a rebuild and a union during one,
       against the reference model
   * - DR-6
     - A rebuild starts with every probe busy at high load. A slow probe keeps
       writing the old region during the select passes, and an insert into a
       word that the move has already read is lost in the clear.
     - medium
     - At the rebuild request, probes without a claimed word are cancelled into
       the survivor queue, and probes with a claim finish before the first
       pass.
     - ``model/table_messages.m`` with a probe in flight at the request, and
       ``+test=probes_busy``
   * - DR-7
     - A sketch intersected with itself across four slices gives four matches
       a cycle, but the collector served one slice packet at a time, so the
       input fell to about one item a cycle.
     - medium
     - A packet register for each slice in the collector, with whole packets
       sent round robin. The packing was reworked under DR-17, which keeps the
       remaining shortfall open.
     - ``+test=self_intersect``, input rate measured and every match checked
   * - DR-8
     - A header for group 24 maps to a ninth slice that has no credit count,
       and the FIFO stalls for good. Cut to three bits it would hit group 0.
     - medium
     - ``noc_rx`` discards a packet with an undefined opcode or group whole,
       returns its credits at once and counts it in ``stat_discards``.
     - ``+test=malformed``, with good traffic before and after
   * - DR-9
     - With an SRAM input register, the array, an output register, a compare
       register and a decision register, a probe step spans five edges, and
       the compare budget assumed no output register.
     - medium
     - The four-cycle probe step, with compare, in-flight match and decision
       in cycle 4 within 70% of the period.
     - ``model/probe_pipeline.m`` on that schedule, and the cycle-4 paths in
       the trial placement's run record
   * - DR-10
     - Each SRAM input needs about 63 ps of hold at the fast corner and a scan
       flop gives about 32 ps. Three buffers an input add over 3,300 cells, so
       a slice sized at 24,000 synthesised cells places at 27,000 to 30,000.
     - medium
     - ``PROBES`` is set from the placed count. The SRAM clocks arrive about
       50 ps early, with hold buffers in the pin channels as the fallback.
     - the trial placement's run record, with synthesised and placed counts
   * - DR-11
     - All three groups of one slice reach 960 together and rebuild in turn.
       The full survivor queue stalls the slice for about 2,800 cycles, and
       its waiting record holds the FIFO for the other seven slices.
     - medium
     - No change. The head-of-line behaviour is specified, and a holding queue
       for each slice would cost about 2,000 flops in the top for the fill
       phase alone. ``bench_rebuild_cycles`` counts one rebuild from its own
       first pass.
     - ``+test=three_rebuild``, results checked and the stall recorded
   * - DR-12
     - The cell ceiling is twice each level's estimate, and the size check
       allows half as much again, so a slice of 65,000 cells would pass.
     - low
     - No change. Synthesis settings alone move the count by half. The size is
       held by ``PROBES`` at the placed count, the slice outline in the limits
       from RTL freeze, and the utilisation check in CI.
     - the cell counts of every synthesis and placement in the runs table
   * - DR-13
     - The locked limits set only 1.25 ns, so an ECO configuration at 1.25 ns
       would pass. In shift mode the link outputs fell to the default 8 fF
       load instead of 4 fF.
     - medium
     - The link driver and load hold in every mode. The 830 MHz revision's own
       configuration carries 1.2048 ns as a goal on the period and as its
       design's target.
     - the ECO sign-off runs of the slice and the engine
   * - DR-14
     - A register on the slice's ``scan_en`` pin makes the first shift pulse
       capture instead of shift.
     - low
     - The scan ports are left out of the registered slice boundary.
     - the scan shift simulation through every chain
   * - DR-15
     - Group 0 holds 959 hashes and is being dumped while all eight slices
       dump, so its dump runs for about 1,750 cycles. An update that follows
       the dump request reaches 960, and a rebuild that runs beside the dump
       reader vacates the region after about 580 hashes have been sent. The
       reply is complete by its count but holds too few hashes.
     - high
     - A dump acts only after every earlier item of its slice has finished,
       including a rebuild, and no later record of the slice starts until the
       dump has read its last slot.
     - ``+test=dump`` (the dump at 959 with an update behind it, checked
       against the items admitted before the request)
   * - DR-16
     - If intersect lookups change the retained count, 60 misses can start a
       rebuild, or 500 matches can lower the count below the occupied slots
       until a region fills and a probe never ends. An update that matches an
       in-flight lookup of the same hash could end as a duplicate.
     - high
     - Probes are tagged as inserts or lookups. Lookups never change the count
       or the table, and an update ends as a duplicate only against a stored
       hash or an in-flight insert of its group.
     - ``+test=self_intersect`` (status after 500 matches and 60 misses, 124
       and more updates after them, and an update behind a lookup of the same
       hash)
   * - DR-17
     - Four slices each return one intersect match a cycle. With one packing
       register a slice and a header for every flit, four items cost two link
       cycles, about 2.5 items a core cycle against the four of the
       throughput target.
     - high
     - Header lanes 1 to 3 carry items, and the collector gathers seven items
       of a reply before it opens a packet, so that a packet of two link
       cycles carries seven items. The egress path now carries about 3,000
       matches per 1,000 cycles from four south-row slices. The target is
       still missed end to end. Lookups now wait in a queue in front of the
       probe entries and a slice's next reply overlaps the end of the last,
       which takes four slices from 1,684 to 3,200 input items per 1,000
       cycles. The egress FIFO takes one record a core cycle, which binds at
       3,200 for replies of 32 matches, and a whole packet a record moves the
       bound only to the link's 3,333 (12 flits a reply, and at least 11 by the
       interface's packet format), so it was not landed. Open.
     - ``make bench-intersect-rate`` (fails at 3,200 against 3,600, listed in
       ``signoff/pending``), ``runs/intersect_rate_2.rst`` to
       ``runs/intersect_rate_4.rst``
   * - DR-18
     - ``core_rst_n`` ends just as ``noc_rst_n`` begins. One side clears its
       FIFO pointer while the other keeps its own, so the reader sees a
       pointer jump and 27 records that were never written.
     - high
     - The pointers are cleared under a handshake while both sides see the
       other in reset. Otherwise the reader empties the FIFO one Gray step at
       a time.
     - ``+test=reset_sweep`` (resets of minimum length that meet or barely
       miss each other, in both orders and over a sweep of offsets, with
       exact results after them)
   * - DR-19
     - After ``noc_rst_n`` alone the block drops only to the next packet, so
       the rest of a cut reply arrives and passes as a reply. After
       ``core_rst_n`` alone between two packets of a reply, no abort is sent,
       and the next reply of the group is joined to the cut one.
     - high
     - After ``noc_rst_n`` each slice's packets are dropped up to its next
       packet with ``first`` set. After ``core_rst_n`` the open packet is closed
       by an abort flit and every open reply gets an aborted end packet.
     - ``+test=reset_alone`` and ``+test=reset_random`` (link and core resets in
       and between the packets of 512-hash dumps, with every later reply
       checked whole)
   * - DR-20
     - The ingress FIFO is full while a rebuild stalls a slice, and
       ``noc_rst_n`` alone is pulsed. The block returns 16 credits and the
       router overwrites records that are still waiting.
     - high
     - After ``noc_rst_n`` credits are returned only for entries that are free
       by the synchronised read pointer, and the rest as old records leave.
     - ``+test=reset_alone`` (the router model's credits, records in flight
       and FIFO occupancy never exceed 16, and results stay exact)
   * - DR-21
     - The south strip about 30 um tall, as first planned, holds the link
       registers, both FIFOs, ``dispatch`` and ``collector`` of about 36,000
       cells after repair. About 1,500 nets cross each upright cut through the
       strip between x = 150 and 400 um, against about 1,600 horizontal tracks
       on M2, M4 and M6 there, and the detailed router leaves 17,257
       violations under the link pins.
     - high
     - The strip is 54.0 um tall, and the engine 797.04 x 498.15 um
       (1.60 to 1), with empty margins beside the rows. The channels and the
       slice rows are unchanged.
     - run record engine-route-3 (``runs/engine_route_3.rst``)
   * - DR-22
     - A rebuild at 960 waits for an empty pipeline before its cancel, so
       younger items of the group reach the survivor queue ahead of older
       cancelled probes, and a lookup right behind can miss an older insert.
     - high
     - None needed. ``hold`` stops every issue from the rebuild request, and an
       intersect start waits for an idle slice, which includes the rebuild and
       the survivor queue. The lookups are issued only after the replay. The
       survivor queue holds only inserts and union thetas, whose order does
       not change the retained set.
     - ``review_queue`` (queue 1), intersect of the 8 newest hashes holds all
       8 with a count of 9, dump and status agree
   * - DR-23
     - A move allocation lowers the free entries without counting in the
       lookup credit, so the wait queue can overflow by one and lose a lookup.
     - high
     - None needed. ``hold`` covers the move drain and the move, and the move
       starts only on an empty pipeline, which counts queued items. No lookup
       is in flight when the move takes an entry.
     - ``review_rebuild``, intersects of group 1 sent 360 to 460 cycles after
       the rise in steps of 10, 16 move hashes on one probe sequence
   * - DR-24
     - The rebuild time depends on the traffic of the other groups of the
       slice.
     - medium
     - None for the time, which measured 1,021 to 1,029 cycles with the
       reviewer's traffic. No intersect starts during a rebuild, so the other
       groups' intersects wait for the whole rebuild instead, and through the
       shared ingress FIFO so does the engine. Lorcha-TSE plan, Rebuild should
       state this stall.
     - ``review_rebuild``, 256 flits of misses and 16 packets of hits to group
       1 from the rise of ``stat_rebuild[0]``, limit 1,100 cycles
   * - DR-25
     - The plan does not say where an item that drops at the filter returns
       its credit, which sets the lowest ``PROBES`` for one item a cycle.
     - medium
     - ``pipeline_count`` falls at the filter for a dropped item. The plan
       should say so. No new test.
     - ``workload`` (``items_per_kcycle`` 3,747 with most items dropped)
   * - DR-26
     - Items that reach the survivor queue before the cancel can take the 8
       places kept for cancelled probes, and the rebuild then loses a hash or
       deadlocks.
     - low
     - None needed. Issue stops at the request, so only the items already in
       the hash stages arrive before the cancel, and ``queue_room`` keeps the
       pipeline and the survivor queue below 56.
     - ``review_queue`` (queue 5), 64 more new hashes behind the case of
       DR-22, idle within 5,000 cycles, dump and count agree
   * - DR-27
     - Reset, ``stat_busy`` and "earlier work finished" may not include the wait
       queue, so a clear can empty the table under queued lookups.
     - low
     - None needed. The probe engine is idle only with an empty queue, and
       the queue pointers are reset with the slice.
     - ``review_queue``, clear right behind queued lookups of group 10, core
       reset with lookups waiting, then 4 lookups that return theta alone.
       ``review_overlap`` case 3 covers a NoC reset.
   * - DR-28
     - The queue adds 528 flops a slice and can need a 23rd scan chain. The
       pin tables of the plan and the interface disagree.
     - medium
     - Open. This is a question for the plan and the scan flow, not for the
       bench.
     - none
   * - DR-29
     - The intersect rate claim holds only at low table load.
     - low
     - Open. No requirement figure is broken, and ``intersect_rate`` was not
       run at high load.
     - none
   * - DR-30
     - A union behind an overlapped intersect lowers theta before the theta of
       that reply is queued.
     - high
     - None needed. The ingress stays on the end request until the egress
       takes it, and the egress takes it only when idle, after the theta of
       the reply. The union cannot issue before.
     - ``review_overlap`` (overlap 1), reply N holds theta 2^63 - 1 alone, and
       the later status read shows the union theta
   * - DR-31
     - A wait queue place of 66 bits has no room for the reply epoch.
     - medium
     - None needed. Every place holds the epoch (``queue_epoch``), so a place
       is 67 bits. Lorcha-TSE plan, Probe credits still gives 66.
     - ``review_overlap`` (overlap 2), 32 and 16 disjoint hashes in two
       overlapped replies
   * - DR-32
     - A cut intersect has no last lookup, so nothing asks for its end.
     - medium
     - None needed. An abort record of an open intersect moves the ingress to
       its end request.
     - ``review_overlap`` (overlap 3), NoC reset after each of the first three
       data flits, idle within 2,000 cycles
   * - DR-33
     - The theta of reply N+1 and its first match can be written in one cycle.
     - medium
     - None needed. A match can be found in the cycle of the theta, but its
       write into the FIFO comes from the match register one cycle later.
     - ``review_overlap`` (overlap 4), credits released at each of 8 phases
   * - DR-34
     - Lookups of the next reply can starve the open reply's last lookup at
       one bank port.
     - medium
     - None needed. The bank arbiter grants reads in round robin after the
       last grant.
     - ``review_overlap`` (overlap 5), 56 to 63 lookups in distinct words of
       bank 0, end of reply N within 400 cycles (60 at most)
   * - DR-35
     - "Idle slice" is not defined, and the overlap relies on it across a
       rebuild.
     - medium
     - ``slice_idle`` includes a running rebuild, the survivor queue and a
       pending request. Lorcha-TSE plan, Reply overlap should define it.
     - ``review_queue`` (queue 1) for a lookup after a rebuild. No test sends
       the reviewer's sequence.
   * - DR-36
     - The epoch protocol and the shared lookup lock are in no model.
     - medium
     - Open for the models. The bench gains random overlap traffic.
     - ``review_random``
   * - DR-37
     - A lookup issued as its start is taken, or an end tested before the
       count rises, puts a match in the wrong reply.
     - low
     - None found. The ingress flips its epoch with the accepted start.
     - ``review_overlap`` (overlap 8), 50 pairs of one-item intersects, with
       and without random credit stalls
   * - DR-38
     - An in-flight match between two lookups would match a hash that is not
       retained.
     - low
     - None needed. ``entry_equal`` and ``stage_duplicate`` ignore lookups.
     - ``review_overlap`` (overlap 9), [G, G, H, H], [G] and [G, H]
   * - DR-39
     - A lookup right behind an insert of the same hash in the same group may
       miss it, because the in-flight match ignores lookups.
     - medium
     - None needed in the RTL, which never lets a lookup follow an insert
       without an idle slice. An intersect start after any other record
       waits for an idle slice. Lorcha-TSE plan, Probe step should drop the
       sentence that a lookup equal to an in-flight insert ends as a match.
     - ``review_queue``, 16 rounds of 32 updates or union hashes of group 7
       followed at once by their lookups in reverse order, beside long inserts
       of group 6
