Engine fault runs: link resets, cut packets, rebuild requests and shift mode
============================================================================

Seven faults of the engine were found at its ports on ff3982b: a data flit
taken at the first edge of a NoC reset, a cut packet left open behind a
backlog, a short reply sent again after a NoC reset, packets that overlap a
core reset and are still processed, items admitted between a rebuild request
and its start, rebuilds whose select needs a fourth pass, and assertions that
fire in shift mode. Each has a run of its own in ``tb/engine_faults_tb.sv``,
a testbench beside the locked one that drives the engine's ports and checks
them against Lorcha-TSE interface. Each of these runs fails on the RTL before
the mend and passes after it. A tenth run, ``both_resets``, applies both resets
together and kills a one-line fault of the clock-crossing FIFO that every
other test of CI lets through (see Stale record after both resets).

Running the runs
----------------

``make bench-faults`` builds the bench once, with assertions on, and runs the
ten runs in turn. ``make bench-faults-misses`` runs ``rebuild_third_pass``,
which fails on the RTL in the tree (``runs/rebuild_third_pass.rst``), the
same way. A run passes only with exit status 0, ``BENCH PASS`` as
its last line and no ``BENCH FAIL`` in its log. A failed assertion stops the
simulator with status 1, so it fails the run. Each log is kept in the bench
folder as ``<run>.log``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``FAULTS_DIR``
     - ``build/faults``
     - bench folder, with the build and the logs
   * - ``FAULTS_CHECKOUT``
     - ``.``
     - checkout whose ``designs/engine.json`` lists the RTL to build
   * - ``FAULTS_PERIOD``
     - 1.25
     - ``core_clk`` period in ns
   * - ``FAULTS_RELEASE_WINDOW``
     - 2
     - window before the core reset release, in ``core_clk`` cycles, in which a
       packet may still be processed

To run the same bench on the RTL before the mend, pass the other checkout and
a folder of its own:

.. code-block:: text

   make bench-faults FAULTS_DIR=build/faults_before FAULTS_CHECKOUT=/path/to/ff3982b

The bench is rebuilt whenever the list of RTL files changes. The testbench
sources and the models always come from the current tree.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - drives
     - checks
   * - ``noc_reset_edge``
     - A union header to cleared group 4, then its first data flit (theta 2^62
       and three hashes) driven to meet the first ``noc_clk`` edge at which
       ``noc_rst_n`` is low, with the reset held for 32 cycles. Then the same
       with a dump of group 13 whose only data flit meets that edge.
     - Group 4 has count 0 and theta 2^63 - 1, and group 13 sends no dump
       reply.
   * - ``noc_reset_backlog``
     - Group 1 is given 32 hashes. Then six updates of 8 data flits go to
       group 0 and the header and first 3 of 8 data flits of an intersect of
       those hashes go to group 1, so that slice 0 is busy and the ingress FIFO
       is full. A NoC reset of 32 cycles follows, and nothing more is sent.
     - Within 4,000 core cycles of the reset, the cut intersect's reply
       (theta and the 12 hashes delivered) arrives and ``stat_busy`` falls.
       Group 0 then has count 192 and group 1 count 32.
   * - ``noc_reset_short_reply``
     - An intersect with a one-item reply, then one of two retained hashes, to
       group 16. The router takes the first reply's header and data flit, and
       ``noc_rst_n`` falls while its end header is on the link. The same is
       done with a two-item reply in group 20, followed by a four-item one.
     - After the reset, the first intersect reply of the group is the second
       request's reply, checked item for item, and it is the only one.
   * - ``core_reset_overlap``
     - Core resets of 32 cycles. In four of them an update of 16 keys or a dump
       of three requests has its header 1 or 20 ``noc_clk`` cycles after
       ``core_rst_n`` falls and its data flits 20 cycles after it rises. Eight
       more resets each carry a 4-key update sent whole, with its last flit
       8 to 0.5 core cycles before the release, and a last one carries an
       update whose header comes in the first ``noc_clk`` cycle after the
       release.
     - The overlapping update leaves count 0, and the overlapping dump sends
       no reply. An update sent whole before the window of
       ``FAULTS_RELEASE_WINDOW`` is discarded, and the update after the
       release is processed (count 4).
   * - ``core_reset_backlog``
     - During a core reset of 32 cycles, all 16 credits go back to back: a
       56-key update to group 10 (a header and 14 data flits), then the header
       of a 16-key update to group 19, placed 2.5, 3.0 and 4.0 core cycles
       before the release in three resets. Its four data flits come 19
       ``noc_clk`` cycles after the release. Records leave the ingress FIFO
       one a core cycle, so the last header still waits there at the release.
     - Groups 19 and 10 keep count 0, since both packets overlap the reset and
       the header comes before the window of two core cycles.
   * - ``rebuild_wait_count``
     - In six slices, group 3s+1 holds 959 hashes in [2^61, 2^62). One update
       packet carries its 960th hash (the largest) and 7 keys below 2^60, and
       a second packet carries 17 more below 2^60. The groups are triggered
       one at a time. Then group 7 is triggered the same way while group 6 of
       its slice is rebuilding.
     - Theta is the 513th-smallest of the first 960 hashes, and the count is
       536.
   * - ``rebuild_wait_union``
     - Group 9 rebuilds at 960, and group 10 of the same slice holds 959
       hashes. A union sets group 10's theta to its 701st-smallest hash and
       adds 40 hashes below its 101st-smallest. The union's theta flit is
       aimed at 45 cycles before to 120 after the fall of ``stat_rebuild[3]``,
       12 times.
     - Group 10's theta is the union theta and its count 740. Group 9 keeps
       its own rebuild (a theta of rank 512 to 520 and a count equal to that
       rank).
   * - ``rebuild_four_pass``
     - Twelve groups, each with a union theta of ``4480000000000000`` and 960
       uniform hashes below it. Each set is drawn so that, with the first pass
       on the four bits from theta's leading one, the chosen bin after the
       second pass holds more than 16. The 952 smallest are inserted first and
       the 8 largest last.
     - ``stat_rebuild`` is high for at most 1,100 core cycles in each rebuild,
       and theta is the 513th-smallest with a count of 512.
   * - ``rebuild_third_pass``
     - 22 groups, each with a union theta and 960 hashes below it, sent as in
       ``rebuild_four_pass``. Eight sets are uniform, drawn under four thetas
       just above 1.5 x 2^62 until more than 16 hashes share bits 62:55 with
       the 513th-smallest. Ten sets under thetas near 1, 1.25, 1.5, 1.75 and
       2 times 2^62, and four under thetas whose bit below the leading one is
       clear, have 17 or 24 hashes planted in the 513th-smallest's bin of the
       nine bits from the leading one (or of bits 61:54), with the
       513th-smallest still in it.
     - As in ``rebuild_four_pass``, for each of the 22 rebuilds.
   * - ``scan_shift_assert``
     - 60 random packets. While the block is still busy, 300 shift cycles
       follow with ``scan_en`` = 1, both clocks at 10 ns and random
       ``scan_in``. Then both resets are held for 40 cycles.
     - No assertion fires. After the resets, group 0 is empty and counts one
       update.
   * - ``both_resets``
     - Sixteen one-hash intersects, two to an empty group of each slice, so
       that every egress FIFO entry last holds the first header of a
       one-record reply. Then both resets in three orders: ``noc_rst_n``
       around a core reset of 32 cycles, a core reset of 32 cycles with
       ``noc_rst_n`` falling about 4 ``noc_clk`` cycles into it, and
       ``core_rst_n`` held past a NoC reset of 40 cycles. The later release
       comes more than 110 cycles of its clock after the first, and the fill
       is sent again before each case.
     - No egress flit from the first reset edge until 2,000 core cycles after
       both releases. Then every filled group has count 0 and theta
       2^63 - 1, a one-hash intersect gets exactly one reply of theta alone,
       and no reply comes that was not requested.

Results
-------

The before column is ``make bench-faults`` on the RTL of ff3982b, at 1.25 ns
and seed 1, with 47.5 s for the whole target including the build. The after
column is the same target on the mended RTL, with ``FAULTS_RELEASE_WINDOW`` at
its default of 2, in which every run passed (37.3 s for the eight runs).

.. list-table::
   :header-rows: 1
   :widths: 18 56 8 18

   * - run
     - before (ff3982b)
     - time
     - after
   * - ``noc_reset_edge``
     - fail: ``group 4 count 3 after the cut union, expected 0``, and one dump
       reply of group 13
     - 0.4 s
     - pass: count 0, no dump reply
   * - ``noc_reset_backlog``
     - fail: ``no intersect reply of group 1 within 4000 core cycles of the noc
       reset, stat_busy 1``
     - 0.9 s
     - pass: the reply 183 core cycles after the reset
   * - ``noc_reset_short_reply``
     - fail: ``the 1-item reply was sent again after the reset, expected the
       3-item reply``, and the same for the two-item reply
     - 0.3 s
     - pass: the 3-item and 4-item replies alone
   * - ``core_reset_overlap``
     - fail: ``group 19 count 16, expected 0`` with the header 1 and 20 cycles
       after the fall, and 3 dump replies in both dump cases
     - 2.5 s
     - pass: counts 0, no dump reply, the update after the release counted
   * - ``rebuild_wait_count``
     - fail: ``theta ... has rank 511 among the first 960 hashes`` and count 535
       in two of the six trials alone, rank 505 and count 529 beside the
       rebuild of group 6
     - 7.0 s
     - pass: rank 512 and count 536 in every trial
   * - ``rebuild_wait_union``
     - fail: count 547 to 551 and theta not the union theta at arrivals from 36
       cycles before to 104 after the fall, right at 120
     - 20.9 s
     - pass: the union theta and count 740 at every arrival
   * - ``rebuild_four_pass``
     - fail: ``stat_rebuild`` high for 1,111 to 1,205 core cycles, all twelve
       over 1,100
     - 11.3 s
     - pass: at most 1,060 core cycles
   * - ``scan_shift_assert``
     - fail, status 1: the simulator stops at the assertion at line 169 of
       ``dispatch.sv`` at the second shift clock edge
     - 0.4 s
     - pass: no assertion

Some lines from the logs::

   noc reset backlog: intersect header and 3 data flits delivered, 15 ingress credits held by the block, stat_busy 1
   noc reset short reply 1: first intersect reply of group 16 after the reset has 1 items, 2 replies in all
   core reset overlap 5.6: last flit 1.75 core cycles before core_rst_n rose, group 22 count 4 (processed)
   core reset overlap 6: header in the first noc cycle after the release: header 0.06 ns after core_rst_n rose, group 22 count 4 (processed)
   rebuild wait 7 (group 6 rebuilding): group 7 theta 2ec5d8d0068603c7, rank 505 among the first 960, count 529
   rebuild wait union: union arrivals from -36 to 120 core cycles after the fall, 11 of 12 wrong
   rebuild four pass: 1555 sets drawn for 12 with more than 16 in the chosen bin
   scan shift: packets sent, stat_busy 1, stat_rebuild 10000100

Notes on the inputs
-------------------

The overlap cases of ``core_reset_overlap`` use one reset for the update and
another for the dump. A dump that followed the update's data flits after the
release would not overlap the reset, and Lorcha-TSE interface, Resets in
traffic, then has it processed.

``FAULTS_RELEASE_WINDOW`` is the window of two ``core_clk`` cycles that
Lorcha-TSE interface, Resets in traffic, states. With it empty, the run only
reports each packet's outcome. Before the mend, packets sent whole 1.95 core
cycles or more before the release were discarded, and those 1.75 cycles or
less were processed. At 1.2048 ns the same placement gives leads within 0.05 cycles of
the targets.

Whether an item behind the 960th hash is counted in the select depends on
timing and on the hashes, so ``rebuild_wait_count`` runs six trials alone.
Two of them fail before the mend, and the other four pass. Up to ``PROBES``
admitted inserts, not only the last ones sent, can still be in flight at 960,
so groups whose fill ends at the rebuild are held only to a theta of rank 512
to 520 and a count equal to that rank. For the same reason,
``rebuild_four_pass`` inserts all but the 8 largest hashes before the last
ones. With all 960 sent at once, three of twelve sets took only 1,015 to
1,036 cycles before the mend.

A union that arrives before the fall of ``stat_rebuild`` lengthened the
neighbour's rebuild by up to 19 cycles in these runs. ``rebuild_wait_union`` therefore
measures each arrival against the fall that it sees, and it fails as a bench
error unless the arrivals reach 20 cycles before and 115 after.

Mutant of the ingress drain
---------------------------

``core_reset_backlog`` was added after the mends, because the sign-off
command's mutant 24 (the ingress FIFO's ``read_drain`` tied off in
``tse_engine``) survived the locked testbench and the eight runs above.
While the core side is in reset, dispatch drops every record it sees, so the
drain matters only after the release. Without it, dispatch drops records only
up to the first start record, and a header that waits behind a backlog at
the release has its packet processed. On the RTL of a8c81bb the run passes
(counts 0). On a copy with the mutant applied it fails in all three resets,
and the other eight runs pass::

   BENCH FAIL at 1629.80 ns (core cycle 1303): core reset backlog 1: group 19 count 16, expected 0 (its header came 2.75 core cycles before the release)
   BENCH FAIL at 2643.55 ns (core cycle 2114): core reset backlog 2: group 19 count 16, expected 0 (its header came 3.55 core cycles before the release)
   BENCH FAIL at 3649.80 ns (core cycle 2919): core reset backlog 3: group 19 count 16, expected 0 (its header came 4.55 core cycles before the release)

Without the drain a header up to about 4.5 to 6 core cycles before the
release is processed. A header 6 cycles before passes on the mutant too,
so the run leaves that lead out. The run was also tried at seeds 1 to 7 and
at 1.2 and 1.3 ns on the RTL (all pass). On the mutant it failed 3 of 3
resets at every seed and at 1.3 ns, and 2 of 3 at 1.2 ns.

Stale record after both resets
------------------------------

``both_resets`` kills a fault that the other nine runs and every other test
of CI let through. In the fault, ``cdc_fifo`` sets the reader's
binary pointer to all ones instead of 0 under the clear handshake, while its
Gray pointer is still cleared.
When the handshake ends, the reader derives its Gray pointer from the binary
one and sees exactly one record that was never written after the clear. That is
entry 7 of the egress FIFO and entry 15 of the ingress FIFO. Only both resets
together clear the pointers this way. ``scan_shift_assert`` applies both as
well, but its FIFO entries are random after the shift and it counts replies
only from ``stat_ready`` on.

Lorcha-TSE interface, Resets in traffic, lets no reply through that was
waiting at a core reset, so after both resets the block must send nothing
until you send a request. The fill therefore leaves the first header of a
one-record reply in every egress entry, since a stale data record or a later
packet's header would be dropped by ``noc_tx`` after the NoC reset. The fill
sends 16 requests rather than 8, so that every ingress entry also holds a data
record of a defined group. An ingress entry that was never written holds no
defined group. With only 8 requests the faulty checkout stops at the
assertion in ``dispatch`` on the group of every record it pops, 8 core cycles
after the core release of the first case and before any egress check. With 16 the
stale ingress record is dropped by ``dispatch`` after its reset, and the run
fails on the egress link instead. A probe of both FIFOs in the first case
showed the stale ingress record popped 8 core cycles after the core release,
with no egress record written after it. The reply on the link was the stale
entry 7 of the egress FIFO, valid from 1061.61 ns while ``noc_rst_n`` was still
low and popped after it rose.

To run the fault yourself, build a checkout with it applied in a folder of its
own:

.. code-block:: text

   make bench-faults FAULTS_DIR=build/faults_mut32 FAULTS_CHECKOUT=/path/to/faulty/checkout

The results below are ``make bench-faults`` at 1.25 ns and seed 1, with the
bench that adds ``both_resets``, on the RTL in the tree (as at 4ef0525) and on
a copy of it with the fault applied. On the
tree all ten runs passed in 36.6 s for the whole target including the build,
``both_resets`` in 1.7 s. On the faulty copy ``both_resets`` failed and the
other nine passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - RTL in the tree
     - with the fault
   * - 1, ``noc_rst_n`` falls first and rises last
     - pass, no unrequested reply
     - fail, one intersect reply of group 21 with nothing sent
   * - 2, ``core_rst_n`` falls first and rises first
     - pass, no unrequested reply
     - fail, one intersect reply of group 19 with nothing sent
   * - 3, ``noc_rst_n`` rises first
     - pass, no unrequested reply
     - pass

On the faulty copy the stale header is taken at the third ``noc_clk`` edge
after ``noc_rst_n`` rises, and it arrives as a complete reply of theta alone::

   both resets 1: 2 egress headers, 4 egress flits and 1 replies from the first reset edge to 2000 core cycles after both releases
   BENCH FAIL at 4282.30 ns (core cycle 3425): both resets 1: 2 egress headers and 4 egress flits after both resets, with nothing sent
   both resets 1: egress header kind 1 group 21 first 1 end 0 after both resets
   BENCH FAIL at 4703.55 ns (core cycle 3762): both resets 1: unrequested reply kind 1 group 21 with 1 items (first 7fffffffffffffff) after both resets
   BENCH FAIL at 8703.55 ns (core cycle 6962): both resets 2: unrequested reply kind 1 group 19 with 1 items (first 7fffffffffffffff) after both resets

A copy of the bench that prints every egress flit shows the four flits of the
first case, ``noc_rst_n`` having risen at 1167.61 ns::

   TRACE 1170.61 tx_valid 1 tx_head 1 tx_tail 0 tx_data[17:0] 11501 lane1 7fffffffffffffff
   TRACE 1171.61 tx_valid 1 tx_head 0 tx_tail 1 tx_data[17:0] 3ffff lane1 ffffffffffffffff
   TRACE 1172.61 tx_valid 1 tx_head 1 tx_tail 0 tx_data[17:0] 21501 lane1 ffffffffffffffff
   TRACE 1173.61 tx_valid 1 tx_head 0 tx_tail 1 tx_data[17:0] 00001 lane1 ffffffffffffffff

No output can show the fault in the third case. There the handshake ends
while ``core_rst_n`` is still low, and a probe of both FIFOs showed the stale
ingress record discarded by the drain and the stale egress record popped by
``noc_tx``, which empties the FIFO while it sees the core side in reset. The
case is kept because it covers the third release order on the RTL in the tree.

``both_resets`` also passed on the tree at seeds 2 and 3 and at 1.2048 ns,
and on the faulty copy it failed in the first two cases at each of these.
Each of its other checks was seen to fail on the tree, in a copy of the bench
with one expected value changed: a status count of 1, a status theta of
2^63 - 2, two replies to the last intersect, a theta of 2^63 - 2 in its reply, three fill
replies of each group and a fill theta of 2^63 - 2. The edge order check
failed with the core reset started before the NoC reset in the first case,
the NoC release 90 cycles after the core release in the second, and a NoC
reset of 28 cycles in the third.
