Review tests: wait queue and reply overlap
==========================================

Two reviews of the plan questioned the probe wait queue (Lorcha-TSE plan,
Probe credits) and the reply overlap with its one-bit epoch (Lorcha-TSE plan,
Reply overlap). The RTL author added one more case, a lookup right behind an
insert of the same hash. Each case that the testbench can reach became a
directed test, and every one passes on the present RTL. The RTL avoids most of
the reviewers' sequences by ordering in ``slice_ingress`` rather than by the
mechanisms that the reviewers traced, and the table below says which rule
closes each case.

Running the tests
-----------------

The cases run in four bench runs. Two of them also run inside sign-off runs,
so the sign-off run lists in the design files stay at twelve.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - also inside
     - time
   * - ``review_queue``
     - late cancel, survivor room, lookup behind insert, clear and core reset behind queued lookups
     - ``probes_busy``
     - 5.7 s
   * - ``review_overlap``
     - overlap cases 1 to 5, 8 and 9, groups 3 to 5 of slice 1
     - ``self_intersect``
     - 2.7 s
   * - ``review_rebuild``
     - rebuild time under intersect traffic, and the move sweep
     - none
     - 12.4 s
   * - ``review_random``
     - 400 random packets to slice 1 with egress credits withheld at random
     - none
     - 5.6 s

``make bench-review`` runs all four, and ``make bench`` runs the first two as
part of ``probes_busy`` and ``self_intersect``. The last two are kept out of
the sign-off runs because of their length.

The overlap cases hold the egress link in the middle of a dump of group 23
(100 hashes) and then return no credit, so that the replies of slice 1 back
up into its FIFO and the collector. Each directed case checks its replies
item for item with ``check_exact`` (theta, the multiset of hashes and the item
count). The scoreboard also checks every reply against the reference behaviour
of Lorcha-TSE interface, Replies, as it does in every run.

Results
-------

All runs pass with seed 1, and ``review_random`` also passes with seeds 2 to
6. The complete ``make bench`` passes all twelve runs in 67 s on a loaded
machine, with ``probes_busy`` at 11.9 s. Some lines from the logs::

   review queue 1 intersect: 9 items, theta 228524992892b103
   review queue 1: count 520 equals the dump
   review queue 5: idle after 2168 core cycles
   review queue 5: count 584 equals the dump
   review queue 3, 256 flits of misses: stat_rebuild high for 1029 core cycles
   review queue 3, 8-flit packets of hits: stat_rebuild high for 1023 core cycles
   review overlap 1, reply N: 1 items, theta 7fffffffffffffff
   review overlap 2, reply N+1: 17 items, theta 7fffffffffffffff
   review overlap 3, cut after flit 2: idle after 564 core cycles
   review overlap 5, reply N of 63 lookups: end of reply N 60 core cycles after the first credit

Every new check was seen to fail once, in a scratch copy of the bench with
the expected values changed: theta XOR 1, one item more, each expected hash
twice, an expected dump hash XOR 1, a status count one higher, a rebuild limit
of 1,000, idle bounds of 2,000 and 100 cycles, an end bound of 10 cycles, a
wait of 10 cycles for the rebuild, the rebuild check inverted and the union
theta XOR 1. Each labelled check reported at least one failure, for example::

   BENCH FAIL ... review queue 1 intersect: 00000004dfc0c73e returned 1 times, expected 2
   BENCH FAIL ... review queue 3, 256 flits of misses: rebuild took 1024 core cycles, at most 1000 allowed
   BENCH FAIL ... review overlap 3, cut after flit 1: stat_busy 1 and 1 replies outstanding after 100 core cycles

Note that the messages of the changed comparisons print the unchanged value,
because only the comparison was edited. ``review_random`` adds no check of its
own and relies on the scoreboard, so it has no such mutation.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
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

Not checked
-----------

The reviewers asked for checks that need the slice's internal state, which
the bench does not reach because it uses no hierarchical references:

* that the pipeline never holds more than the free entries plus 8 items
  (DR-23),
* that the wait queue is never written while full and is at least six deep
  in overlap 2 (DR-23, DR-31),
* that ``stat_busy`` is 1 while only the wait queue holds items (DR-27),
* that no entry waits more than 64 cycles for a grant (DR-34).

The core reset of DR-27 starts from the bench's state, not from a random state
of the queue places. The sign-off command's random start state covers the runs
that hold these cases, but no run was made that way here. The reviewer's
sequence of DR-35 (20 survivors of group 3 looked up in an overlapped reply)
was not sent.
