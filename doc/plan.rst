Lorcha-TSE plan
===============

Lorcha-TSE keeps 24 theta sketches and runs update, union, intersect and dump
on them at up to four items a cycle. It is built in ASAP7 as one engine top,
``tse_engine``, around eight placements of one hardened slice, ``tse_slice``.
Each slice holds three groups, eight table SRAMs and one queue SRAM. The
engine carries 72 SRAMs and about 390,000 placed cells, against a first
estimate of about 208,000 (see `Cell breakdown`_). The base revision runs
``core_clk`` at 800 MHz. A timing ECO on the frozen database takes the second
revision to 830 MHz.

This document is the specification of the design behind the ports. What you
see at the ports, the packet formats and the sketch rules are given in
Lorcha-TSE interface, and this document refers to it rather than repeating
them. The requirements are in Lorcha-TSE requirements, and the findings of the
architecture review and their fixes are listed in Lorcha-TSE design review.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - instances
     - planned cells (placed)
     - SRAMs
   * - engine top
     - ``tse_engine``
     - ``engine``
     - 1
     - 52,000 (corrected, see `Cell breakdown`_)
     - none
   * - slice
     - ``tse_slice``
     - ``slice``
     - ``u_slice0`` to ``u_slice7``
     - 42,000 (corrected)
     - eight ``fakeram_256x128``, one ``fakeregfile_64x64``

The eight slice instances are written out by hand in ``tse_engine`` so that
their names stay flat. Slice ``s`` serves groups ``3*s`` to ``3*s+2`` as local
groups 0 to 2. One slice layout, one slice timing model and one slice ECO
serve all eight placements.

The sizing parameter is ``PROBES``, the number of in-flight probes in each
slice. It is 8, and any value from 4 to 12 is accepted. It is set after the
trial placement so that the placed slice, with its repair and hold buffers,
comes nearest 24,000 cells. `Rebuild`_ shows that values below 6 put the
rebuild goal at risk.

Data flow
---------

A packet arrives on the ingress link in ``noc_clk``. ``noc_rx`` registers the
link at the pins, checks the header, and writes one record for each data flit
into the ingress FIFO. A record is the data flit with the packet's opcode,
group, item count and first and last flags (269 bits). On the ``core_clk``
side ``dispatch`` pops one record a cycle and broadcasts it on the spine to all
eight slices, with a one-hot valid that selects the slice of the group.

A slice takes one item a cycle from its record buffer. Update items pass
through the hash, union and intersect items bypass it with the same latency,
and every item then meets its group's theta in the filter. Admitted items
become probes into the group's table region. Intersect matches, dump contents
and status replies leave the slice one item a cycle on its ``egr_`` port.

``collector`` gathers the items of each slice into packets of a header and
one data flit, up to seven items each, and writes whole packets into the
egress FIFO round robin over the slices. The FIFO carries them to ``noc_tx``
in ``noc_clk``, which sends one flit whenever it holds a router credit and
adds each reply's end packet itself.

Engine units
------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``noc_rx``
     - ``noc_clk``
     - link registers at the pins, header parse and check, one record for each
       data flit into the ingress FIFO, ingress credits, discard count
   * - ``cdc_fifo`` (ingress)
     - both
     - 16 records of 269 bits, written on ``noc_clk``, Gray pointers
   * - ``dispatch``
     - ``core_clk``
     - one record a cycle onto the spine, a credit count of
       ``INGRESS_CREDITS`` (8) for each slice, abort records after a NoC reset
   * - ``spine_stage``
     - ``core_clk``
     - one register stage for the north row, forward and return
   * - ``collector``
     - ``core_clk``
     - an input buffer of ``EGRESS_CREDITS`` (5) items and a seven-item packet
       register for each slice, round-robin packet selection
   * - ``cdc_fifo`` (egress)
     - both
     - 8 records of 258 bits, written on ``core_clk``
   * - ``noc_tx``
     - ``noc_clk``
     - link output registers, router credit count, end packets, the egress
       link's reset rules (abort flit, aborted ends, drops after a link reset)
   * - ``status``
     - ``core_clk``
     - ``stat_ready``, ``stat_busy``, ``stat_rebuild``, ``stat_discards``,
       registered next to the west edge

``noc_rx`` discards a malformed packet whole and returns its credits within
4 ``noc_clk`` cycles of each flit. It returns the credit of a header flit as
soon, because a header writes no record, except around a core reset, where a
header writes a start record (see `Resets`_) and its credit comes back as
``dispatch`` frees that entry. Credits for records are returned as ``dispatch`` frees FIFO entries,
and the credits that the router holds never exceed the free FIFO entries.
``stat_discards`` counts in ``noc_clk`` and crosses to ``core_clk`` as a Gray
code.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``slice_ingress``
     - record buffer of ``INGRESS_CREDITS`` (8) entries with one credit for
       each freed entry, one item a cycle into the hash with the group's seed
       XOR applied to an update key at the output register, config decode
       (seed and enable of each group, status read, clear), the reply epoch
       of each lookup
   * - ``hash_mixer``
     - XOR-shift, multiply, XOR-shift, multiply, XOR-shift of the seeded key,
       in five pipeline stages
   * - ``theta_filter``
     - 63-bit theta and 11-bit retained count for each group, rebuild request
       at a count of 960
   * - ``probe_engine``
     - ``PROBES`` entries, a wait queue of ``LOOKUP_QUEUE`` (8) items in
       front of the allocation stage, double hashing over a 1,024-slot region,
       in-flight hash match, word lock, the write word register of each side
   * - ``bank_arbiter``
     - one grant a cycle for each of the eight SRAM ports
   * - ``table_bank`` (four)
     - two ``sram_256x128`` wrappers with their input and output registers and
       the slot compare
   * - ``region_reader``
     - one word a cycle of a region for a move or a dump, a buffer of six
       words, capture of the chosen bin for the rank
   * - ``rebuild_unit``
     - radix select of the new theta, move into the free region, region switch,
       survivor replay, clear of the old region
   * - ``survivor_queue``
     - 64 entries in one ``sram_64x64_2p`` wrapper, with the group of each
       entry in flops beside it
   * - ``slice_egress``
     - a reply FIFO of six items, one item a cycle to the collector against
       ``EGRESS_CREDITS`` (5) credits, the start of the next intersect reply
       held while the open one waits for its lookups

The first item of a union packet is the source theta. ``slice_ingress`` hands
it to the filter, which lowers the group's theta to the smaller of the two,
and the remaining items follow as hashes. Dump, status read and clear wait
for earlier work as Lorcha-TSE interface, Replies states, and the slice takes
no further record until a dump has read its last slot.

The two multipliers of ``hash_mixer`` multiply by odd constants. Each is a
hand-written carry-save tree of its partial products (41 and 35 rows) with a
delay-balanced reduction and no Booth recoding, after "A High-Speed Modulo
(2^n-2^p-1) Multiplier Design", section 1. Stages 1 and 3 reduce a tree to
four rows, stages 2 and 4 finish it and hold the carry-propagate adders, and
stage 5 holds the last XOR-shift and the bypass select. Four stages met 875 ps
only with a quarter of the unit's cells in SLVT, which the 830 MHz ECO needs
as headroom, so a fifth stage was added.

The filter closes the compare and the count update in one cycle, so that two
items of a group in consecutive cycles see each other. The count takes one
from an admitted insert and gives one back when the probe engine reports a
duplicate in the same cycle. Lookups never change the count.

Only one probe writes in a cycle, so the written word is registered once for
the west banks (0 and 1) and once for the east banks (2 and 3), and each bank
registers only the two slot valid bits of its access. A clear writes zero
valid bits and leaves the other bits at whatever the write register holds.
A free slot can therefore hold stale hash bits, and every reader of a slot
must test its valid bit first. The slot compare in cycle 4 takes the probe's
hash from its entry, selected by the tag that returns with the word.

The region reader asks for a word while its buffer and the reads in flight
leave room, and it counts a word that leaves the buffer in the same cycle as
gone. Six words then keep a move at one word a cycle, and the compare values
come live from the owner of the scan, which holds them until the reader is
idle.

Table organisation
~~~~~~~~~~~~~~~~~~

The table holds 4,096 slots of 64 bits in four regions of 1,024. Group ``g``
owns region ``g`` after reset and region 3 is free. Slot bits choose the bank
first, so the probes of one group spread over all four banks.

.. list-table::
   :header-rows: 1

   * - item
     - bits
   * - bank
     - slot ``s[1:0]``
   * - slot in the word
     - ``s[2]``
   * - SRAM of the bank
     - region ``r[1]``
   * - SRAM address
     - ``{r[0], s[9:3]}``
   * - first slot of a hash
     - ``{hash[9:5] ^ r, hash[4:0]}``, with ``r`` the bits ``hash[0:4]``
       (``hash[4:0]`` in reverse order)
   * - stride (odd)
     - ``{hash[18:10], 1}``

The reversed low bits are folded into the word bits of the first slot, so
that hashes that differ only in their low bits start in words spread over the
region. Union and intersect items arrive already hashed, and a source sketch
can hold a run of consecutive hashes. With ``hash[9:0]`` as the first slot,
such a run filled a run of consecutive slots, the run's members all shared one
stride, and each collision stepped through the filled run one slot at a time.
A rebuild of 700 consecutive hashes under a theta of all ones then took up to
11,000 cycles, 7,300 of them in the move (``+test=rebuild_time``). With the
folded bits it takes about 3,000, and the bank and the slot in the word are
unchanged.

That figure covers runs of consecutive hashes. Hashes that share bits 18:0
share one first slot and one stride, so each insert steps past every hash of
the set before it. 960 union hashes that share their low 16 bits take about
60,000 core cycles to insert and 13,700 to rebuild, and 960 that share all of
bits 18:0 about 234,000 and 68,600, while the engine waits behind the slice
(``runs/rebuild_shared_bits.rst``). The hash of update keys does not produce
such sets.

A region therefore takes half of one SRAM in every bank, and a region clear
writes 128 words into each of four SRAMs.

Probe step
~~~~~~~~~~

A probe step takes four cycles without contention, with a register at every
cycle boundary.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - ends in
     - budget
   * - 1
     - arbitration and next-slot address
     - SRAM input register
     - 70% of the period
   * - 2
     - SRAM access
     - SRAM array
     - input register to SRAM pins and SRAM setup
   * - 3
     - SRAM clock-to-output
     - SRAM output register
     - 218 ps typical, 240 ps with the 10% derate, and nothing else
   * - 4
     - slot compare, in-flight match, insert-or-advance decision
     - probe entry
     - 875 ps at 800 MHz, 843 ps at 830 MHz (70%)

The in-flight match works on hashes at entry and on word addresses during the
step. A new insert equal to an in-flight insert of the same group ends at once
as a duplicate. Lookups take no part in the in-flight match, because a lookup
never runs beside an insert: an intersect starts only on an idle slice, and
update and union items wait until no lookup is in flight. An insert never
ends as a duplicate of a lookup. A probe reads a word only while no other probe
holds it, from that probe's read until its write enters the SRAM input
register. This word lock is what lets an insert write the whole 128-bit word
without losing the other slot. Two lookups never lock each other out, because
neither writes (see `Reply overlap`_). The ordering rules were checked in the
Murphi models described in Lorcha-TSE model checking, and the decisions taken
there are binding here. Note that the models give a lookup the lock against
another lookup too, so that case is not covered by them.

Design the RTL to the 830 MHz figure of 843 ps, so that the second revision
keeps the same margin without a change of function.

Probe credits
~~~~~~~~~~~~~

The hash and the filter cannot stall, so ``slice_ingress`` issues an item
only when a place is kept for it in the probe engine. An item keeps its
credit from its issue until the allocation stage passes it on, which takes
ten cycles, and then holds its entry until its probe ends.

.. list-table::
   :header-rows: 1

   * - item
     - issued while the items between the ingress and the allocation stage
       are fewer than
   * - update, union item, replayed survivor
     - the free entries
   * - lookup
     - the free entries plus ``LOOKUP_QUEUE`` (8)

When every entry is busy, the staged item waits, and the items that arrive
behind it go into the wait queue and leave it in their order. The in-flight
match is made as an item enters the allocation stage, from the queue head or
straight from the filter. A queue place holds a hash, its group, its kind and its reply epoch
(67 bits) and has none of the compare logic of an entry.

Inserts keep the count of the free entries alone, so no more than ``PROBES``
admitted inserts are in flight, as Lorcha-TSE interface, Sketch rules states,
and the room that the survivor queue keeps for cancelled probes (8 of its 64
entries) stays enough. The rebuild waits for an empty pipeline, queue
included, before its cancel and before its move, and a move takes an entry
only while the queue is empty.

At one lookup a cycle about ten lookups are between the ingress and the
allocation stage, and three or four entries are free, so the queue needs
about seven places. With the entries alone, the pipeline used most of the
credits, and a slice issued about 0.46 lookups a cycle within an intersect
packet while only 2.1 of its 8 entries were busy on average. A queue of 6
places gives the same bench rate with a short credit stall left, and 8
removes the stall.

Reply overlap
~~~~~~~~~~~~~

The intersect replies of a slice overlap. ``slice_ingress`` asks for the end
of a reply in the cycle after the last lookup of its packet. The egress takes
that request as soon as it is idle and holds the end until the reply's lookups
are done. The next intersect packet can then start its reply and issue its
lookups while the end still waits. Its matches are held back in the probe
engine until the egress has queued the end of the reply before and the new
theta.

Every lookup carries a reply epoch of one bit. The ingress flips its epoch
with each intersect start that the egress takes, and the epoch travels with
the lookup through the hash tag, the filter, the wait queue and the probe
entry. ``tse_slice`` keeps a count of the lookups in flight in each epoch,
which rises at the issue and falls when the filter drops a lookup at theta or
when the probe engine ends one, with a match taken or at an empty slot. The
ends are counted from a register one cycle after the decision, so a count of
zero comes no earlier than the cycle after the last match was queued. The
egress keeps the epoch of the reply that it has open, flips it in the cycle
that it queues an intersect theta, and passes that value to the probe engine.

.. list-table::
   :header-rows: 1

   * - step
     - waits for
   * - end of reply N queued
     - no lookup of its epoch in flight, FIFO room and no match in the same
       cycle
   * - start of reply N+1 taken by the egress
     - reply N waiting for its end, with no other start held
   * - theta of reply N+1 queued
     - the end of reply N
   * - match of reply N+1 taken
     - the cycle in which that theta is queued, at the earliest
   * - end of reply N+1 taken by the egress
     - an idle egress, which is after the theta of reply N+1

A match of a lookup whose epoch is not the open one is not taken. The lookup
reads its word again, as a lookup does whose match finds the FIFO without room,
and keeps its entry until its reply is open. Because the egress takes the end
of reply N+1 only when it is idle, the lookups of at most two replies are ever
in flight, and one bit of epoch is enough.

A lookup that waits this way reads its word again every four cycles. With the
word lock between lookups, such a lookup and a lookup of the same hash in the
open reply took the word in turn, and the arbiter's order could starve the
open one. That stopped a slice in the bench's ``intersect_rate`` run, which
sends the same 32 hashes in every packet. Lookups therefore hold no lock
against each other, and an insert or a move still waits for a lookup's lock
as before.

The slice is idle when no item is in the hash and filter stages, on its way
to the survivor queue, in the wait queue or in a probe entry, no rebuild is
requested or running, and the survivor queue is empty. Only lookups overlap. The ingress
lets the next reply start before the slice is idle only if the end of the previous reply was the last thing it did. Any
other record, issued item, pop or clear in between takes that away, and the
next start then waits for an idle slice. Update and union items wait until no
lookup of either epoch is in flight, so no insert runs beside a lookup. Dump,
status read and clear wait for an idle slice and an idle egress as before,
which now includes the queued end of the last intersect.

The theta of reply N+1 is read live when it is queued. Between the start
being taken and the theta being queued the slice issues only lookups, and no
rebuild, union or clear can run, so the theta queued is the theta in force when
the reply started, and every lookup of the reply is filtered against it.

A reply of 32 matches then takes 34 cycles in a slice whose collector never
stalls: 32 cycles of lookups, the cycle of the end request and the cycle of
the next start. That is 941 lookups per 1,000 cycles, or 3,765 for four
slices. The overlap costs 49 registers.

Timing budgets
--------------

Every deep path is pipelined in the RTL to about 70% of the period. The other
30% (375 ps at 800 MHz, 361 ps at 830 MHz) pays for the 36 ps setup
uncertainty, 5% OCV, clock skew and the wires that placement adds.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 800 MHz
     - budget at 830 MHz
   * - hash stage (each of five)
     - 875 ps
     - 843 ps
   * - theta compare and count update
     - 875 ps
     - 843 ps
   * - probe cycle 4
     - 875 ps
     - 843 ps
   * - probe cycle 3
     - 240 ps of SRAM clock-to-output
     - 240 ps of SRAM clock-to-output

The port budgets of the engine are those of Lorcha-TSE requirements (link
350 ps in and 400 ps out on ``noc_clk``, status 55% and reset 50% of the core
period). They are met by registers a few microns from their pins.

Every functional slice port is registered next to its pin. Each path across
the slice boundary therefore runs from a register on one side to a register on
the other. Inside the slice, the path from a pin to its register, or from a
register to its pin, must fit 30% of the period less the uncertainty. The
engine has the other 70% for the clock-to-output of its own register and up
to 300 um of buffered wire to the farthest slice pin, which is about 280 ps
with skew and derate (22% of the period). The slice constraints therefore
carry input and output delays of 70% of the period. The scan ports are not registered, because a register
on ``scan_en`` would turn the first shift pulse into a capture. They are timed
at 50% of the 10 ns shift period.

The SRAM inputs need 55 ps of hold with the derate, and 63 ps with the hold
uncertainty, while a scan flop gives about 32 ps at the fast corner. The SRAM
clock pins are fed from a branch of the tree that arrives about 50 ps before
the register leaves. This covers the hold shortfall and the OCV on the skew,
and costs 50 ps in cycle 2, which has over 900 ps of slack. Should the clock
tree not reach that skew, hold buffers go into the pin channels next to the
input registers. About three buffers for each of the 1,182 SRAM inputs of a
slice, some 3,500 cells and 200 um2, fit there (see `Slice floorplan`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - enters
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
   * - ``core_clk``
     - west edge
     - 1.25 ns, then 1.2048 ns in the ECO revision
     - 10 ns
     - 36 ps, 8 ps
   * - ``noc_clk``
     - south edge
     - 1.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - 30 ps, 8 ps

In shift mode the tester pulses both clocks at 100 MHz with ``scan_en`` high.
Lockup latches are not needed because no chain mixes the two clocks. Every crossing
between the clocks goes through a ``sync_bit`` pair or a Gray pointer, and is
bounded by one ``noc_clk`` period as a maximum delay.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. They sit on the wide register banks that load
rarely (record buffer entries, probe entries, seeds, candidate buffer, FIFO
entries, packing registers), and synthesis may infer more.

Each SRAM clock pin has a gate of its own inside its wrapper, enabled by the
access (``ce_in`` of a table SRAM, the write and the read enable of the
queue's two clocks), with its test enable tied low. The SRAM model charges
its clock pin on every edge whatever its enables say, and the enables are high
on 0.6 to 15% of the workload's cycles. The layout flow clocks each gate from
the tree ahead of the SRAM's input registers, as it did the SRAM itself.

Core clock tree
~~~~~~~~~~~~~~~

The engine's core clock reaches its own registers and the eight slice clock
pins through one trunk that the flow builds by hand. A root buffer stands
beside the ``core_clk`` pin at the west end of the south strip. A run of
repeaters leads east along the strip to the middle vertical channel, where
the trunk splits in two. One side stays in the strip. The other drops
215 um through the vertical channel into the channel between the rows, and
a ``BUFx16f`` drives that drop because the vertical channel has no room for
a repeater. On each side a balanced split, with every split midway between
its outermost taps and repeaters at most 200 um apart, ends at one tap for
each slice column. Every tap therefore sits behind the same number of
buffers and the same length of wire as the others on its side.

A tap drives two keys, each through a buffer of its own:

.. list-table::
   :header-rows: 1

   * - key
     - sinks
     - built by
   * - engine branch (``strip0`` to ``strip3``, ``channel0`` to ``channel3``)
     - the engine's core registers and clock gates nearest that column on
       that line
     - the tree builder, with a clock of its own at the branch's driver
   * - slice clock pin
     - the slice above the strip tap, or north of the channel tap
     - the slice's own tree, behind its pin

A clock gate whose registers lie in several branches gets a copy in each of
the others, so that no gated tree spans the die. The tree builder then
balances every branch with its gated registers, and leaves the trunk above
the drivers as it was built.

The keys are then balanced against one latency target with ``BUFx2`` delay
cells. A slice's registers see the clock at its pin arrival plus the
insertion delay that the slice's timing view gives at the pin's slew
(``max_clock_tree_path``). The flow reads that value from the view on every
run, so a new slice layout moves the slice pins and leaves the engine's
branches at their target. The view's figure is the slice's latest sink at
the late derate, while flat timing and sign-off take every register at the
middle of its early and late arrival. The engine's branches are therefore
aimed 45 ps ahead of the slices (``slice_register_lead``). Flat timing of a
layout aimed without that lead found the engine's port registers 48 ps
after the mean of all registers. Delay cells go as high up the trunk as the
keys behind a buffer allow, so that keys share them and keep the common
path's credit for hold. The rest is added in front of each key's driver.

Latency
^^^^^^^

The latest key sets the target. These are the late arrivals at SS, with the
5% derate, on the placement estimates of the tree step:

.. list-table::
   :header-rows: 1

   * - part of the path to a north-row slice register
     - ps
   * - port and root buffer
     - 52
   * - run of 376 um along the strip to the split
     - 194
   * - drop of 215 um to the channel, with its two buffers
     - 135
   * - split of 283 um along the channel, and the slice's driver
     - 252
   * - the slice's insertion delay (``max_clock_tree_path``)
     - 257
   * - total
     - 890

The south-row slices come about 128 ps earlier, since they have no drop. An
engine branch's driver switches at about 505 ps in the strip and 630 ps in
the channel, and the branch's own tree adds 140 to 290 ps with the size of
the branch. The target (``core_clock_latency`` in the engine settings) is
therefore 910 ps at SS for the slices, which leaves 20 ps for a slower slice
view, and 865 ps for the engine's branches. If any key arrives later, the
flow raises the target to it and says so. Every other key is delayed up to
its target by whole cells of about 25 ps at SS and 12 ps at FF. The 830 MHz revision keeps the tree, so its latency is the
same.

Skew budget
^^^^^^^^^^^

Flat timing holds the registers on paths across the slice boundary within
5% of the period of the mean arrival of all ``core_clk`` registers. The mean
is set mostly by the 75,000 slice registers, so a slice's own registers and
the engine's port registers must both sit at the target.

.. list-table::
   :header-rows: 1

   * - item
     - 1.25 ns
     - 1.2048 ns
   * - limit on a port register's offset from the mean
     - 62.5 ps
     - 60.2 ps
   * - balancing, half a delay cell
     - 12.5 ps
     - 12.5 ps
   * - spread inside an engine branch, half of the tree builder's skew
     - 15 ps
     - 15 ps
   * - spread inside a slice, half of its own tree's 12 ps
     - 6 ps
     - 6 ps
   * - left for the change from placement estimates to extracted wires
     - 29 ps
     - 26.7 ps

The last row is the budget that routing must keep. The balancing uses the
placement estimates. On extraction the engine's registers and the slices'
pins both came out 30 to 55 ps earlier than those estimates. The global
route's own estimate put the channel's side about 50 ps later than
extraction did, so it is not used for the balance.

Scan neighbours on one branch share the trunk down to their branch's
driver, so only the branch's own tree (140 to 290 ps at SS, about half at
FF) is outside the common path. Its derates cost about 15 ps of hold at FF,
which a shift path's clock-to-output and short wire do not always cover, so
some shift paths inside a branch took hold buffers until the chains were
ordered along the tree (see `Scan`_). The engine's core
chains are stitched by branch, one
chain on the channel and 21 on the strip (4 on ``strip0``, 10 on
``strip1`` and 7 on ``strip2`` and ``strip3`` together). A branch too small
for a chain of its own shares one with its neighbour on the same line,
whose tap sits behind the same split. No chain crosses between the strip
and the channel, so no lockup latch is needed.

Throughput
----------

The block reaches four items a cycle when consecutive packets go to four
different slices, each slice filtering one item a cycle. Two limits set the
packet length for that. The stated window is in Lorcha-TSE interface,
Throughput, and it is derived here.

The link is the lower limit. A header flit costs a link cycle but no core
cycle, so a packet of ``L`` data flits delivers ``4L/(L+1)`` items per link
cycle. In core cycles that is ``5L/(L+1)`` at 800 MHz and ``4.82L/(L+1)`` at
830 MHz.

.. list-table::
   :header-rows: 1

   * - data flits ``L``
     - items per core cycle at 800 MHz
     - items per core cycle at 830 MHz
   * - 3
     - 3.75
     - 3.61
   * - 4
     - 4.00
     - 3.86
   * - 5
     - 4.17
     - 4.02
   * - 8
     - 4.44
     - 4.28

At least 4 data flits a packet are needed at 800 MHz and 5 at 830 MHz. At
5 flits and 830 MHz the margin is under 1%, and the throughput workload
therefore uses packets of 8 data flits.

The slice record buffer is the upper limit. ``dispatch`` sends the ``L``
records of a packet in ``L`` consecutive cycles, and a slice drains one record
in 4 cycles. Each slice therefore receives a burst every ``4L`` cycles. The credit of
a record comes back to ``dispatch`` one loop time ``T`` after its entry frees.

.. list-table::
   :header-rows: 1

   * - register in the ingress credit loop
     - north row
     - south row
   * - ``dispatch`` output
     - 1
     - 1
   * - ``spine_stage`` forward
     - 1
     -
   * - slice input register
     - 1
     - 1
   * - record buffer entry
     - 1
     - 1
   * - slice ``ing_credit`` output register
     - 1
     - 1
   * - ``spine_stage`` return
     - 1
     -
   * - ``dispatch`` credit count
     - 1
     - 1
   * - loop ``T`` in cycles
     - 7
     - 5

At the last record of a burst ``dispatch`` holds the ``L`` records of that
burst plus the records of the previous burst whose credits are still on their
way, which are about ``(T - L)/4``. Full rate therefore needs
``3L + T <= 4 * INGRESS_CREDITS``. With 8 entries the north row allows
``L <= 8.3`` and the south row ``L <= 9``. The buffer bounds the packet at
8 data flits. The window for four items a cycle is 5 to 8 data flits at both
speeds. The buffer of four entries in the first plan gave about 3.5 items a
cycle at ``L = 4``, which is design review finding DR-4.

The ingress FIFO covers the link loop. From a pop on the core side the read
pointer takes one ``core_clk`` register and three ``noc_clk`` cycles through
the synchroniser, then one cycle to ``rx_credit``, two cycles in the router
(an assumption, see Lorcha-TSE integration notes), and two cycles to write the
flit. The write pointer then takes three ``core_clk`` cycles back. The loop is
about 13 ``noc_clk`` cycles, which the 16 entries cover at the full link rate.

Egress
~~~~~~

The collector gathers each slice's items into packets of a header and one
data flit. Header lanes 1 to 3 carry the first three items and the data flit
the next four, so a full packet carries seven items in two FIFO records and
two link flits. A packet closes when it is full or when it takes the reply
count. The count goes into the lane after the last item, marked by bit 63,
which no reply item has set. ``noc_tx`` finds that lane, sends it as all ones and adds
the end packet after the packet's tail. A count that finds its packet full
starts a packet of its own, which ``noc_tx`` sends as the end packet alone.
A header record also carries its slice and local group in lane 0 bits 22:18
for ``noc_tx``, which clears them on the link.

The FIFO takes one record a core cycle and the link sends one flit a
``noc_clk`` cycle. Take the reply of an intersect packet of 32 matching items
as the case to size for. Its 33 items fill five packets, and its count rides
in the fifth.

.. list-table::
   :header-rows: 1

   * - per reply of 32 matches
     - records or flits
     - core cycles
     - matches per 1000 core cycles
   * - FIFO writes
     - 10
     - 10
     - 3,200
   * - link flits at 800 MHz (1.25 a core cycle)
     - 12
     - 9.6
     - 3,333
   * - link flits at 830 MHz (1.2048 a core cycle)
     - 12
     - 9.96
     - 3,213

The FIFO write port is therefore the bound, at about 3.2 matches a core
cycle. No packing does much better. A record holds at most four items, so
33 items need at least nine records, which caps the rate at 3,556 at either
speed. The 3,600 of four slices answering one match a cycle needs an egress
FIFO that takes more than one record a core cycle.

Each slice has an input buffer of ``EGRESS_CREDITS`` entries and the packet
register. The buffer returns a credit as an item moves into the packet
register, so it only has to cover the credit loop while the packet register
takes items.

.. list-table::
   :header-rows: 1

   * - register in the egress credit loop
     - north row
     - south row
   * - slice ``egr_`` output register
     - 1
     - 1
   * - ``spine_stage`` forward
     - 1
     -
   * - collector buffer entry
     - 1
     - 1
   * - collector credit register
     - 1
     - 1
   * - ``spine_stage`` return
     - 1
     -
   * - slice ``egr_credit`` input register
     - 1
     - 1
   * - slice credit count
     - 1
     - 1
   * - loop in cycles
     - 7
     - 5

Four slices at the FIFO bound each send 34 items in 40 cycles, 0.85 a cycle.
With ``EGRESS_CREDITS`` at 5 a south-row slice sends one item a cycle and a
north-row slice 5/7 of one, so four north-row slices reach about 2.7 matches
a core cycle. A sixth credit would lift the north row to the bound for 552
flops more, which the cell ceiling does not allow. A slice holds 5 items of
69 bits in its buffer, the reply count flag sharing bit 63, and 7 of 64 bits
in its packet register. With pointers, fill count and the packet's group,
kind and first flag that is about 813 flops a slice and 6,540 for the
collector, against 6,712 for the eight-entry buffer and four-lane packing
register before.

The bench's ``intersect_rate`` run measures 3,200 input items per 1,000 core
cycles, which is the FIFO write bound above. The slices overlap their replies
(see `Reply overlap`_) and are held by their collector credits for about five
cycles of every 40-cycle packet.

Head-of-line blocking
~~~~~~~~~~~~~~~~~~~~~

The ingress FIFO is one queue for all slices. A record whose slice has no
credit waits at the head of the FIFO, and every record behind it waits too.
Note that this stops all slices whenever one slice stops taking records. The
long case is a slice whose survivor queue is full during a rebuild. With
distinct keys all three groups of a slice can reach 960 within a few cycles,
rebuild one after another, and hold the slice for about 2,800 cycles, and with
it the whole engine. A holding queue for each slice at ``dispatch`` would
avoid this at a cost of about 2,000 flops in the top, for the fill phase
alone, so it was not added (DR-11). The throughput figure is taken after the
fill phase, and ``bench_rebuild_cycles`` counts one rebuild from its own first
select pass. Waiting for another group's rebuild is not part of it.

Rebuild
-------

A group whose count reaches 960 requests a rebuild, and so does a group that
retains hashes when a union lowers its theta. One rebuild runs at a time in a
slice, and it needs the free region. A request that comes while another group
rebuilds or while the free region is still being cleared waits, and the slice
input stalls until the rebuild starts.

From the request on, the filter sends every item of the group to the survivor
queue, the item compared in the cycle of the request included. The count
therefore stays at 960, or at its value before the union, and a union's
rebuild is never replaced by a count rebuild. The queue keeps the group of each
entry, and while it holds survivors the unit next takes the group at its head.
When the rebuild starts, the group's probes that hold no claimed word are
cancelled, and their hashes go to the survivor queue. Probes that hold a claim
finish their write. The slice input stalls while the queue is full. The select
then counts a fixed set of hashes (DR-6).

The select is a radix select. The first pass bins the hashes below the
current theta on the five bits starting at theta's leading one, into 32 bins,
so that uniform hashes below theta fill 16 to 32 of them whatever theta is.
Each later pass bins the chosen bin on the next four bits, into 16 bins. The
unit walks the bins two a cycle. Hashes at or above the current theta are
never counted, so stale hashes that a union left above theta never become the
new theta (DR-5). When the chosen bin holds 16 hashes or fewer, the move
collects them into the candidate buffer, and they are ranked one candidate
every two cycles. The new theta is the smaller of the current theta and the
selected hash. If fewer than 513 hashes lie below the current theta, theta is
kept.

The move reads the old region and inserts every hash below the new theta into
the free region through the probe engine. The unit then switches the group to
the new region, sets the count and puts the new theta in force. After that it
replays the survivor queue through the filter and clears the old region, which
becomes the free region.

A pass reads 128 words in each of the four SRAMs of the region, 8 slots a
cycle. The move feeds at most one insert a cycle into the probe engine. At a
load of up to one half in the new region, an insert takes about 1.4 probe
steps of 4 cycles and one write, so an entry is busy about 6.5 cycles and the
engine moves ``PROBES/6.5`` hashes a cycle.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles (estimate)
     - counted in ``bench_rebuild_cycles``
   * - wait for claimed probes
     - up to about 12
     - no
   * - select passes 1 and 2, each with its flush and bin walk
     - 275 to 290
     - yes
   * - move of 512 hashes (``PROBES`` = 8), which collects the candidates in
       the same read of the old region
     - 690 to 740
     - yes
   * - rank and move of the candidates below the selected one
     - up to 48
     - yes
   * - switch and new theta in force
     - up to about 40
     - yes
   * - survivor replay
     - up to 64
     - no
   * - clear of the old region
     - 128
     - no

The counted part comes to about 1,030 cycles, against the goal of
``bench_rebuild_cycles`` at most 1,100. The replay runs during the clear, so
the rebuild holds the free region for about 1,170 cycles in all. The
measured figure is the high time of ``stat_rebuild``, as Lorcha-TSE interface,
Status outputs defines it. Bank conflicts with the other two groups' probes
will add to the move, and the run records hold the measured figure.

For 960 uniform hashes each bin of the first pass holds 30 to 60 of them, and
the chosen bin after the second pass about 2 to 4, so two passes are the rule
at every theta. A third pass is needed only when more than 16 hashes share the
nine bits from theta's leading one with the 513th-smallest. None of 300,000
uniform sets under the worst theta, just above a power of two, needed one in
the select's model. A third pass adds about 140 cycles, to 1,110 to 1,180
counted cycles. Hashes that a union supplies can be clustered
in value, and then each pass resolves only four bits, up to 16 passes in all.
Such a rebuild of a run of consecutive hashes is correct but can last about
2,900 cycles, and hashes that share their low bits take longer still in the
move (see `Table organisation`_). The move sets the
lower bound on ``PROBES``. At 6 the move takes about 30 cycles longer, at 5
about 140 and at 4 about 310, which would put the counted part near 1,350.
Keep ``PROBES`` at 6 or more.

Resets
------

Both resets are synchronous and active low. ``core_rst_n`` and ``noc_rst_n``
are each registered once at the west end of the south strip, on their own
clock. ``core_rst_n`` is registered once more in every slice. The link's port
registers, the ingress flit registers included, and the egress credit count
also clear on the ``noc_rst_n`` pin itself. A flit at the first edge of a NoC
reset is therefore ignored, and a credit in the first cycle after the reset
counts. At that edge the registered outputs still hold their value from the
cycle before, so ``rx_credit`` and ``tx_valid`` can be 1 there, and they are 0
from the next edge on (Lorcha-TSE interface, Egress link). Each side sees the other side's reset
through a two-stage synchroniser. What each reset does at the ports is given in
Lorcha-TSE interface, Clocks and resets and Resets in traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
   * - ``core_rst_n`` alone
     - every slice and its sketches, ``dispatch``, ``spine_stage``,
       ``collector``, ``status``, the core side of both FIFOs
     - link framing and both credit counts, which belong to ``noc_clk``
   * - ``noc_rst_n`` alone
     - ``noc_rx``, ``noc_tx``, the NoC side of both FIFOs, link credits,
       ``stat_discards``
     - every sketch, records already in the ingress FIFO
   * - both
     - everything, and both FIFOs' pointers are cleared under the handshake
     -

A pointer that crosses between the clocks is cleared only while its side also
sees the other side in reset. The clear is a handshake of two bits: the writer
raises one clear request bit and the reader answers with one acknowledge bit,
each through one synchroniser. Each side holds its window until the cleared
write pointer has crossed, and until then treats its FIFO as empty (reader) or
full (writer), so a torn Gray value is never used (DR-2). When the other side is not in reset, the pointers are
kept and the reader empties the FIFO one Gray step at a time.

During a core reset alone, the core side empties the ingress FIFO one record a
cycle. After the release it goes on up to the write pointer that it sees in its
first cycle out of reset, so that all it had seen by the release is discarded
however full the FIFO is. Since a header normally writes no record, ``noc_rx``
marks where packets start. While it sees the core side in reset, and for the
first header after that, every header writes a start record (opcode 7), which
holds a FIFO entry and its credit until ``dispatch`` frees it. After its reset
``dispatch`` drops every record up to the first start record that it pops, and
never passes a start record on. A packet whose header came during the reset is
thereby dropped whole, even when its data flits come after the release.

Call E the last rising edge of ``core_clk`` at which ``core_rst_n`` is 0. The
pointer taken after the release holds every write made more than one
``core_clk`` cycle before E and none made after E, and a metastable pointer bit
decides a write in between. A start record is written one ``noc_clk`` cycle
after its header. A packet whose header comes after E, or less than one
``noc_clk`` cycle before it, is therefore processed, and one whose header comes
more than one ``core_clk`` and one ``noc_clk`` cycle before E (2.25 ns, or 1.8
``core_clk`` cycles) is dropped.

On the egress side of a core reset alone, the NoC side empties the egress
FIFO, and ``noc_tx`` closes an open packet with the abort flit (2^63 in every
lane) when it next holds a credit. ``noc_tx`` keeps
the open reply of each slice (one at most, since a slice sends its replies in
order), with its kind and local group, from the reply's first header until
its end count has gone. After the abort flit it sends every open reply an end
header followed by a flit whose lanes are all ones, which is the aborted end.
An end packet cut between its header and its count is therefore closed by the
abort flit and followed by an aborted end. Records written after the core
reset wait until the last aborted end has gone.

During a NoC reset alone, the core side takes the write pointer that it sees
two cycles after it has seen the reset. That pointer marks the cut, and the
records before it, the cut packet's own among them, may still be waiting in
the ingress FIFO. When ``dispatch`` has popped up to it and a packet is still
open, it sends that packet's slice an abort record (opcode 7, last flag set),
and the slice finishes the packet as if its last record had come (DR-1). After
the reset ``noc_tx`` drops the data records up to the next header, and then
every packet of a slice up to that slice's next header with ``first`` set. A
record that expands into several flits (a header with its items and the reply
count, or a data record with the count) stays at the head of the egress FIFO
until its last flit. ``noc_tx`` keeps a flag through the reset that the head
record has sent a flit, and drops the rest of such a record after the reset
too, ``first`` set or not. While ``noc_rst_n`` is low it pops no record, so
nothing in the FIFO is lost to the reset itself.

The minimum lengths are 32 cycles of each clock, as Lorcha-TSE interface,
Clocks and resets states. They cover the following.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` alone (``core_clk`` cycles)
     - cycles
   * - west-edge register
     - 1
   * - NoC side sees the reset and stops writing (three ``noc_clk`` cycles)
     - 3
   * - last write pointer crosses back
     - 3
   * - ingress FIFO emptied, one record a cycle
     - 16
   * - total, against 32
     - 23

The slice register adds one cycle in parallel with the FIFO, and every slice
pipeline clears in its first cycle in reset. The egress FIFO is emptied on the
NoC side in about 14 ``noc_clk`` cycles, also in parallel.

.. list-table::
   :header-rows: 1

   * - ``noc_rst_n`` alone (``noc_clk`` cycles)
     - cycles
   * - west-edge register
     - 1
   * - core side sees the reset (three ``core_clk`` cycles)
     - 4
   * - cut pointer taken (two more ``core_clk`` cycles)
     - 3
   * - total, against 32
     - 8

.. list-table::
   :header-rows: 1

   * - both resets (``core_clk`` cycles, the slower clock)
     - cycles
   * - west-edge registers
     - 1
   * - each side sees the other in reset
     - 3
   * - request and acknowledge cross
     - 6
   * - pointers cleared, synchronisers refilled
     - 3
   * - total, against 32 (about 16 ``noc_clk`` cycles, against 32)
     - 13

The resets may start and end in any order. A side that leaves reset before it
has taken part in the clear makes both sides keep their pointers, and the
FIFOs then behave as for a reset of one side alone.

After ``core_rst_n`` rises each slice clears its whole table. All eight SRAMs
are written in parallel, 256 words each, and the clear takes 256 cycles. The
slice then raises ``sts_ready``, and ``stat_ready`` follows through the north
row's ``spine_stage`` and the ``status`` register, about 262 cycles after the
reset ends. Lorcha-TSE interface, Clocks and resets gives the bound that you
can rely on. Records that arrive during the clear wait in the record buffer.

Slice floorplan
---------------

The slice is a rectangle of 177.12 x 213.84 um (1.21 to 1, within the 1.5 to 1
limit), 37,875 um2, fixed at RTL freeze. All its ports are on the south edge.
Signals use M1 to M6.

The four banks stand in columns, each two SRAMs high. Each ``fakeram_256x128``
is 16.72 x 84 um with all its pins on M4 along one long edge, and a column is
168 um tall. Banks 0 and 1 stand on the west side and banks 2 and 3 on the
east side. Every SRAM is turned so that its pins face a place where its
registers can sit.

.. list-table::
   :header-rows: 1

   * - column from west
     - x (um)
     - width (um)
     - contents
     - orientation
   * - bank 0
     - 0.0
     - 16.72
     - SRAMs 0 and 1 of bank 0
     - MY, pins east
   * - pin channel
     - 16.72
     - 8.0
     - registers and compare of bank 0
     -
   * - bank 1
     - 24.72
     - 16.72
     - SRAMs 0 and 1 of bank 1
     - MY, pins east
   * - central column
     - 41.44
     - 72.0
     - hash, filter, probe engine, arbiter, rebuild unit, queue SRAM,
       registers of banks 1 and 2 on its edges
     -
   * - bank 2
     - 113.44
     - 16.72
     - SRAMs 0 and 1 of bank 2
     - R0, pins west
   * - pin channel
     - 130.16
     - 8.0
     - registers and compare of bank 3
     -
   * - bank 3
     - 138.16
     - 16.72
     - SRAMs 0 and 1 of bank 3
     - R0, pins west

The table gives the first plan, 154.9 um wide with a central column of 72 um.
The frozen outline keeps the columns against the die's edges and widens the
central column to about 94 um. The SRAM columns stand against the top of the
core, the two SRAMs of a bank 0.96 um apart (the lower SRAM's top pin lies at
its edge on M4), which leaves a south strip of about 44 um for the port
registers, the record buffer and ``slice_egress``.
The ``fakeregfile_64x64`` (8.36 x 28 um) sits at the north end of the central
column, in R0 with its pins facing west into the column.

The outer banks' wires cross the inner bank on M6, the free horizontal layer
above the SRAM's M1 to M4 obstruction, with M5 for the vertical steps. One
SRAM needs 266 signals (138 in, 128 out) across its 84 um, which has 1,312 M6
tracks. After the M6 supply straps that is about 25% of the tracks.

.. list-table::
   :header-rows: 1

   * - area item
     - um2
   * - eight ``fakeram_256x128`` at 1,404.48
     - 11,235.8
   * - one ``fakeregfile_64x64``
     - 234.1
   * - 24,000 cells at 0.14 (estimate)
     - 3,360
   * - total
     - 14,830
   * - die 155 x 184
     - 28,520
   * - utilisation counting macros
     - 52.0%

The first plan fixed the height by the two SRAMs and the south strip and let
the width follow the cell area. The complete RTL placed at about twice the
planned cells (7,960 um2 at the trial placement), so the outline at RTL freeze
keeps about the first plan's proportions and grows both ways to
177.12 x 213.84 um. The routed slice of the freeze fills 50.1% of the core,
macros and taps counted, against the 52% target.

Outside the macros the cell density is about 20%. The densest place is the
south strip at about 40%, then the pin channels (532 registers, about 200 um2,
in 1,344 um2 each) at about 15%, or 20% with hold buffers. The placement
keeps every region under 65% at the trial placement.

The 8 um pin channels contain rows shorter than 14 um beside a macro, which
the stock tap insertion leaves without taps. The floorplan script places the
taps in those rows itself. Placement keep-outs are 1 um around each SRAM on
its sides without pins, and none on the pin side, where the registers sit.

Slice pins
~~~~~~~~~~

The slice has 377 signal pins, all on the south edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - ``ing_`` inputs
     - 266
   * - ``ing_credit``
     - 1
   * - ``egr_`` outputs and ``egr_credit``
     - 72
   * - ``sts_``
     - 3
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - 3
   * - ``scan_in``, ``scan_out``
     - 32
   * - total
     - 377

They are on M5 under the central column, 377 pins in 72 um at about 0.19 um
(four tracks). The port registers sit beside them, and the record buffer
spreads from there along the south strip. The supply pins are the M6 straps.

Engine floorplan
----------------

The engine is 797.04 x 498.15 um (1.60 to 1), about 397,000 um2, with its
long south edge against the router. Signals use M1 to M7, and M8 and M9 carry
power only.

.. list-table::
   :header-rows: 1

   * - item
     - lower-left corner (um)
     - size (um)
   * - south strip
     - (0, 0)
     - 797.04 x 54.43
   * - ``u_slice0`` to ``u_slice3`` (south row, west to east)
     - (26.78, 54.43), (215.57, 54.43), (404.35, 54.43), (593.14, 54.43)
     - 177.12 x 213.84 each
   * - channel between the rows
     - (0.54, 268.27)
     - 795.96 x 11.66
   * - ``u_slice4`` to ``u_slice7`` (north row, west to east)
     - (26.78, 279.94), (215.57, 279.94), (404.35, 279.94), (593.14, 279.94)
     - 177.12 x 213.84 each
   * - vertical channels
     - x = 203.90, 392.69, 581.47
     - 11.66 wide
   * - west and east margins beside the rows
     - x = 0 and 770.26
     - 26.78 wide, kept free of cells

The slice origins lie on a 0.432 um grid, which keeps the sites and the M5
tracks of both levels in step. A slice and a 12 um channel make 189.12 um,
which snaps down to a step of 188.784 um, so every channel is 11.664 um, inside
the 12 um limit of Lorcha-TSE requirements. The height is
``54.43 + 213.84 + 11.664 + 213.84 + 4.37 = 498.15`` um, a whole number of
rows, where the strip is 54.0 um above the core edge snapped to the grid.
The width is 1.6 times that height, ``26.78 + 4 x 177.12 + 3 x 11.664 +
26.78 = 797.04`` um, a whole number of sites, with both rows centred. The
slices cover 77% of the core, under the 90% limit in the settings. Both rows
use the same orientation (R0), and the north row's pins face the channel
between the rows.

Outline
~~~~~~~

The height is fixed by the two slice rows and the strip, and the strip's
height is set by its horizontal wires, not by its cells. Only the strip and
the channels have the horizontal layers, and M2, M4 and M6 give about 49
tracks for each micron of strip after the rails. The wires that run along
the strip between the link pins and the slices' pin rows are counted at
upright cuts every 25 um of the placed engine.

.. list-table::
   :header-rows: 1

   * - strip height
     - horizontal tracks
     - nets at the worst cut
     - tracks used
     - result
   * - 32.4 um (engine-route-2)
     - about 1,600
     - about 1,500
     - 94%
     - 17,257 router violations (DR-21)
   * - 54.0 um
     - about 2,650
     - 1,570 to 1,670
     - 59 to 63%
     - no router violations

The worst cut lies between the west end of the link pins and the middle of
the die. Its count follows the places of the slices' pins and the link pins,
which are both centred, so a wider die does not lower it. The part
of the strip beyond the outer slices is crossed by fewer than 300 nets. A
40 um strip in a die of the same aspect would use 81 to 85% of its tracks at
the worst cut, too near the 94% that failed, so the strip stays 54.0 um tall.
The outline reaches 1.6 to 1 by widening the die instead, which puts 22.3 um
more beside each row and leaves the strip, the channels and the rows as they
were.

The strip holds ``noc_rx``, ``noc_tx``, both FIFOs, ``dispatch``,
``collector`` and ``status``, about 9,060 um2 of cells in 42,900 um2, so it is
21% full. The channel between the rows holds the spine stage and the north
row's buffers, about 800 um2 in 9,280 um2 (9%). Under the link pins the strip
is laid out by bit. The column under ``rx_data[i]`` and ``tx_data[i]`` holds
the link registers, the 24 FIFO bits and the collector's packing bits of that
bit. The NoC-side registers thus sit within a few microns of their pins. A bit
column is 1.15 um wide and about half full.

The margins beside the rows are kept free of cells, as the vertical channels
are. In the 752.49 um die they were 4.3 um wide, and the wires of the cells
placed there overflowed them. At 26.78 um they could take cells, but the
strip has room to spare, and that has not been tried.

The spine leaves the strip on M7. The bundle for each north-row slice is 267
wires up (the broadcast record, its valid and ``egr_credit``) and 75 down
(``ing_credit``, ``egr_`` and ``sts_``), 342 in all. The three vertical
channels offer about 1,300 tracks on M5 and M7 before power, too few for the
1,368 wires of four bundles. The bundles therefore cross the south-row slice
below on M7, where a slice width offers 2,767 tracks and a bundle takes about
15% of them after the M7 straps.

Routing room
~~~~~~~~~~~~

Only the strip and the channels have the horizontal layers (M2, M4 and M6),
because the slices block M1 to M6 and M8 carries power. Horizontal routing is
therefore the scarce resource of the engine, while M7 over the slices is
about 3% used. The record register of ``spine_stage`` is a single copy for
the whole north row, so each of its 265 bits runs the length of the channel
between the rows, with the repair buffers along it. That trunk takes about
40% of the channel's horizontal tracks.

Two rules keep the horizontal demand within reach:

* The south pins must be spread over 300 um at 0.576 um. Squeezed into 100 um
  at 0.192 um, the strip's logic piled up under them, spilled up the middle
  vertical channel into the channel between the rows, and global routing
  overflowed there by 1,575.
* Global routing must keep the full capacity of M2 to M7 for the engine. The
  usual cut of a quarter on every layer leaves thousands of overflows in the
  channel between the rows.

Fences for the spine registers, emptied vertical channels and other placement
densities were tried at global route on an earlier outline and did no better
than the spread pins alone. The horizontal demand at the slices' pin rows
stays high (the global router puts its tightest tile at about 120% of what
detailed routing can fill, at the north row's pins), so expect detailed
routing to need its repair passes there.

Engine pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer and pitch
   * - south
     - ``rx_valid``, ``rx_head``, ``rx_tail``, ``rx_data[255:0]``,
       ``rx_credit``, ``tx_valid``, ``tx_head``, ``tx_tail``,
       ``tx_data[255:0]``, ``tx_credit``, ``noc_clk``
     - 521
     - M5, 0.576 um, 300 um centred (x 248.7 to 548.3)
   * - west
     - ``core_clk``, ``core_rst_n``, ``noc_rst_n``, ``stat_ready``,
       ``stat_busy``, ``stat_rebuild[7:0]``, ``stat_discards[7:0]``,
       ``scan_en``, ``scan_in[208:0]``, ``scan_out[208:0]``
     - 440
     - M4 and M6, beside the strip and the channel between the rows
   * - north, east
     - none
     - 0
     -

The south pins follow the router's bit order, read from the pin-order file,
with each ``rx_data`` bit beside the same ``tx_data`` bit. 521 pins at
0.576 um (12 M5 tracks) fill 38% of the 797 um edge.

The west pins are kept beside the strip (264 pins) and beside the channel
between the rows (176 pins). In the 752.49 um die the pins beside the rows
sent their wires along the 4.3 um margin, which overflowed. The pin placer puts each scan pin next to the end
of its chain. ``core_clk`` is held at the top of the strip (y = 53.9 um),
where its tree starts beside the south row's clock pins and the strip's
registers. Left to the pin placer in this outline it went to y = 22.8 um,
the tree builder then started the tree at the die's corner, and the core tree
came out 260 ps deeper (760 to 1,062 ps against 527 to 807 ps).

Cell and flop estimates
-----------------------

The flops dominate the cell area and set the scan chains. These counts come
from the data widths above and are estimates until the first synthesis.

.. list-table::
   :header-rows: 1

   * - slice item
     - flops (estimate)
   * - port registers
     - 343
   * - record buffer, 8 x 265
     - 2,120
   * - SRAM input and output registers, 8 x 266
     - 2,128
   * - probe entries, 8 x about 160
     - 1,280
   * - candidate buffer and bins
     - 1,250
   * - hash pipeline
     - 550
   * - seeds, thetas, counts, ingress control
     - 630
   * - queue, arbiter, egress, rebuild control
     - 500
   * - total
     - about 8,800

.. list-table::
   :header-rows: 1

   * - engine item
     - clock
     - flops (estimate)
   * - link registers, parser, ``noc_tx``
     - ``noc_clk``
     - 580
   * - ingress FIFO, 16 x 269
     - ``noc_clk``
     - 4,330
   * - egress FIFO, 8 x 258
     - ``core_clk``
     - 2,080
   * - ``dispatch``
     - ``core_clk``
     - 320
   * - ``spine_stage``, four bundles
     - ``core_clk``
     - 1,370
   * - ``collector``, 8 x (5 x 69 + 7 x 64 + 20)
     - ``core_clk``
     - 6,540
   * - ``status``, resets, synchronisers
     - both
     - 80
   * - total
     - both
     - about 15,300

A scan flop is 0.36 um2 and the other cells average about 0.075 um2, so an
average of 0.14 um2 over 24,000 cells holds only while the slice has about
5,400 flops. At 8,800 the slice cell area is nearer 4,400 um2, and the slice
width grows as `Slice floorplan`_ shows. The engine's storage and its read
multiplexers put the top near 22,000 cells rather than 16,000, still under its
ceiling of 32,000. Both are confirmed at the first synthesis,
and the outline and ``PROBES`` are set from those counts.

Slice at synthesis
~~~~~~~~~~~~~~~~~~

Synthesis of the slice at 1.25 ns gives 35,820 cells, 9,434 of them
registers, with the clock met by 2 ps in the synthesis estimate of the layout.
The registers are counted by unit below. The slice is still about 1.5 times
its planned 24,000 cells before placement adds its buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - port registers (``tse_slice``)
     - 348
   * - ``slice_ingress``, with the record buffer of 8 x 265
     - 2,402
   * - ``probe_engine``, with two write words of 126
     - 1,663
   * - ``rebuild_unit``, with the candidate buffer of 16 x 63
     - 1,625
   * - ``region_reader``, with its buffer of 6 x 126
     - 948
   * - ``hash_mixer``
     - 896
   * - ``table_bank``, 4 x 156
     - 624
   * - ``slice_egress``, with its FIFO of 6 x 70
     - 542
   * - ``theta_filter``
     - 366
   * - ``survivor_queue``
     - 20
   * - total
     - 9,434

Cell breakdown
~~~~~~~~~~~~~~

The tables count the cells of each level by unit in the synthesised and the
routed netlist of the release build (commit 12b441b, 8 threads, whose slice
layout is byte for byte that of the first release build at ecbd830), as
``make cell-breakdown`` writes them. Fill, decap and tap cells and the macros
are left out. A gate that synthesis names without its unit is counted in the
unit of the cells that it drives.

.. list-table:: Slice
   :header-rows: 1

   * - unit
     - synthesised
     - placed
     - registers and clock gates
     - clock tree
     - hold buffers
     - repair and port buffers
   * - ``u_probe``
     - 10,083
     - 11,004
     - 2,248
     - 163
     - 96
     - 1,024
   * - ``u_rebuild``
     - 7,988
     - 9,110
     - 1,642
     - 124
     - 24
     - 686
   * - ``u_hash``
     - 5,095
     - 5,720
     - 901
     - 68
     - 49
     - 522
   * - ``u_ingress``
     - 4,225
     - 4,645
     - 2,416
     - 90
     - 102
     - 248
   * - ``g_bank[*]``
     - 2,581
     - 3,097
     - 624
     - 55
     - 234
     - 225
   * - ``u_reader``
     - 2,604
     - 2,903
     - 954
     - 48
     - 22
     - 363
   * - ``u_egress``
     - 1,530
     - 1,689
     - 553
     - 34
     - 23
     - 113
   * - ``u_filter``
     - 1,276
     - 1,416
     - 368
     - 34
     - 31
     - 100
   * - input registers
     - 270
     - 1,178
     - 268
     - 20
     - 584
     - 304
   * - output registers
     - 419
     - 546
     - 75
     - 5
     - 23
     - 102
   * - ``u_queue``
     - 216
     - 504
     - 20
     - 4
     - 210
     - 10
   * - ``lookups_open``
     - 65
     - 70
     - 12
     - 1
     - 2
     - 2
   * - pipeline count
     - 25
     - 25
     - 5
     - 0
     - 0
     - 0
   * - total
     - 36,399
     - 41,907
     - 10,086
     - 646
     - 1,400
     - 3,699

.. list-table:: Engine
   :header-rows: 1

   * - unit
     - synthesised
     - placed
     - registers and clock gates
     - clock tree
     - hold buffers
     - repair and port buffers
   * - ``u_collector``
     - 9,018
     - 14,364
     - 7,223
     - 1,025
     - 692
     - 3,045
   * - ``u_slice[*]``
     - 458
     - 6,716
     - 0
     - 38
     - 0
     - 6,229
   * - ``u_ingress_fifo``
     - 4,486
     - 6,373
     - 4,355
     - 708
     - 477
     - 702
   * - ``u_egress_fifo``
     - 4,665
     - 5,882
     - 2,212
     - 159
     - 191
     - 812
   * - ``u_dispatch``
     - 2,765
     - 3,436
     - 336
     - 48
     - 40
     - 558
   * - scan stages
     - 528
     - 3,052
     - 352
     - 63
     - 1,071
     - 1,390
   * - ``u_noc_tx``
     - 1,944
     - 2,686
     - 329
     - 51
     - 30
     - 661
   * - ``u_spine_stage``
     - 584
     - 1,956
     - 629
     - 102
     - 183
     - 1,026
   * - ``u_noc_rx``
     - 398
     - 1,928
     - 298
     - 59
     - 1,080
     - 390
   * - ``u_status``
     - 117
     - 308
     - 34
     - 4
     - 45
     - 145
   * - reset synchronisers
     - 9
     - 26
     - 6
     - 0
     - 7
     - 10
   * - total
     - 25,006
     - 46,727
     - 15,774
     - 2,257
     - 3,816
     - 14,968

The first plan of 24,000 cells a slice and 16,000 at the top came from a
flop count of about 5,400 a slice and an average cell of 0.14 um2. Synthesis
gives the slice 10,021 registers, with the lookup queue's 528, and 36,399
cells, so the estimate was low by the flop count and by the logic that comes
with it (about 2.6 cells a register). Placement, the clock tree and repair add
15% to the slice, mostly repair buffers in the probe engine and hold buffers
on the SRAM inputs and the input registers.

The engine adds more, for three reasons that follow from its floorplan. Its
24 item lanes reach all eight slices over up to 600 um, so the spine's buffer
trees (``u_slice[*]``, about 6,900 cells) are wires and not logic. The core
clock is copied into each branch of its trunk, so 897 clock gates and 2,257
tree cells serve 14,877 registers. Hold buffers (3,816) sit mostly in the
link receiver, on the link inputs against their port budgets, between the
scan input pins and the slice chains' stage registers, and in the collector.
The flow times the core_clk ports 40 ps past the engine's mean arrival, as
flat timing reads them (``runs/engine_port_margin.rst``), and its routed hold
repair now keeps its rounds, which added about 500 to the first release
build's 3,290. Before the engine's
chains followed the clock tree (see `Scan`_) the same layout held 10,315, most
of them on shift paths between leaves of the tree.

The plan is therefore corrected to 42,000 cells a slice (36,400 synthesised
and 15% for placement) and 52,000 at the engine (25,000 synthesised, 7,000 of
spine buffers, 4,000 of clock tree and 16,000 of hold and repair buffers at a
die of 0.4 mm2), or 388,000 for the block against the first estimate of
about 208,000. The placed block now holds 381,983 cells (8 x 41,907 and
46,727), under the plan since the engine's shift paths lost their hold
buffers; the plan keeps its room for the hold and repair buffers that a
later layout may need. ``PROBES`` stays at 8, as the probes calibration run set it,
and no function was removed. ``make check-targets`` holds the placed block to
the requirements' about 208,000 with 10% allowed, which the block misses.

Scan
----

Chains hold at most 500 flops and never mix clocks. The counts are derived
from the first synthesis as ``ceil(flops / 500)`` for each clock of each
level, with a little room. The first synthesis gave about 10,800 flops in the
slice, 9,700 on the engine's ``core_clk`` side and 4,900 on its ``noc_clk``
side, so the slice has 22 chains, and the engine 22 on ``core_clk`` and 11 on
``noc_clk``, 209 in all, as the scan ports in Lorcha-TSE interface, Ports
carry them.

The flow swaps the flops for scan flops after the floorplan and stitches the
chains by location after a first global placement. Each slice stitches its own
chains, and the eight placements keep one layout. ``scan_en`` gets its own
buffer tree at both levels.

Once the engine's clock trees are built, each engine chain keeps its flops
and its pins and is ordered again along the tree: the flops of one tree net
follow each other, nearest neighbour first, so that a shift path's two flops
share their leaf, or the lowest buffer above both, and the common path's
credit covers the derates below it. The order leaves every logic input on
its source, which the step checks. At release 1.0 this took the chain links
on one leaf from 8,407 to 11,548 of 14,492 and the engine's hold buffers
from 10,315 to 3,290 (``runs/engine_scan_order.rst``). Chains through a
slice keep their order.

Each slice chain passes one engine register on ``core_clk`` between its scan
input pin and the slice, and one between the slice and its scan output pin.
The far column of slices lies about 700 um from the west pins, farther than
half a period carries in functional mode, and the registers split that path.
They are plain flops that shift in every mode, so a slice chain at the
engine's pins is two flops longer than inside the slice.

Power grid
----------

The slice grid has M1 and M2 rails, M5 straps over the whole slice and M6
straps that are also its supply pins. Both strap layers have a pitch of
5.4 um. The M5 straps meet the SRAMs' M4 supply bars
over the macros. The M6 straps take under 15% of the M6 tracks to leave room
for the wires that cross the inner banks.

The engine grid is an M8 and M9 mesh fed from bumps, with M7 straps down to
the slices' M6 pins and to the M1 and M2 rails of the strip and the channels.
The M7 straps are 0.544 um wide in pairs every 10.8 um and leave about 85% of
the M7 tracks for the spine bundles. M8 and M9 straps are 1.6 um wide in
pairs every 10.8 um, since M8 allows no strap wider than 2.0 um and the
sign-off resistance of both layers is 0.4 ohm a square. The vias between M6 and M7 are cut at a pitch of
0.078 um and those between M8 and M9 at 0.114 um, because the default via
arrays break the kit's spacing rules above M6.

The static drop limit is 3% of the supply on each rail, and it is shared out
because the drops of the two levels add at a slice cell.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - at 0.63 V
     - power counted
   * - slice
     - 1.0%
     - 6.3 mV
     - 2.5 mW for each ``fakeram_256x128``, 0.8 mW for the
       ``fakeregfile_64x64`` (20.8 mW), and the cells at the workload's
       activity
   * - engine
     - 2.0%
     - 12.6 mV
     - eight slices and the top's cells

The cells of a slice are estimated at about 10 mW. A slice then draws about
31 mW and the engine about 260 mW (estimates). The check uses the power of the
throughput workload.

Engine bumps
~~~~~~~~~~~~

The engine was estimated at about 260 mW on 0.359 mm2, and the bump pitch
``p`` was first derived from that. An ASAP7 mesh up to M9 at 1.6 W/mm2, fed
by bumps 50 um apart on each rail with the source spread under a 16 um pad,
has been measured at a 1.3% drop. The mesh part of the drop grows with the
current density and with the square of the bump pitch. The workload of the
sign-off run draws 439 mW on 0.375 mm2, or 1.17 W/mm2, so the bump term is
about ``1.3% x (1.17 / 1.6) x (p / 50)^2 = 0.95% x (p / 50)^2``. At the
first pitch of 64.8 um, with M8 and M9 straps every 21.6 um, the sign-off run
of engine-route-2 measured 3.3% on VDD and 3.8% on VSS. The pitch is now
43.2 um, four M9 strap pairs, which the rule puts at 0.71%, and the M8 and M9
straps are twice as dense, which halves the mesh's resistance between bumps.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns (x, um)
     - rows (y, um)
   * - VDD
     - 216
     - 18, from 11.74 to 746.14
     - 12, from 11.48 to 486.68
   * - VSS
     - 204
     - 17, from 30.14 to 721.34
     - the same 12

Both rails share the rows, and each VSS bump stands about half a pitch east
of a VDD bump, on the nearest strap of its net. Each net's bumps thus form a
square grid of 43.2 um, and the bottom row lies over the south strip for both. With
the VSS rows moved half a pitch north instead, the strip's nearest VSS bump
was 60 um away and the drop on VSS rose to 2.24%.

The sign-off command takes each bump as five points 3.2 um apart on its M9
strap, within the 16 um pad. ``scripts/bump_sources.py`` writes them into the
``[power]`` table of the engine's sign-off configuration from the DEF of the
power grid stage, and it must be run again whenever the die or the grid
changes.

The layout tool's drop analysis of the placed engine gives the estimate
below, with 31 mW in each slice, the top's cells at their default activity
(9.6 mW), M8 and M9 at the extraction rules' resistance, and a 16 um source
at each bump. The sign-off command uses the kit's resistances and the
workload's power, so its figure is the one that counts.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - worst at a slice's supply pins
     - place of the worst drop
   * - VDD
     - 6.6 mV (1.05%)
     - 5.2 mV
     - the strip's densest logic, at (333, 19) um
   * - VSS
     - 8.6 mV (1.36%)
     - 7.7 mV
     - the same place

Vt and the 830 MHz revision
---------------------------

SLVT cells may make up at most 32% of each level's cells. Function, floorplan,
macros, pins, power grid and clock tree structure freeze at netlist freeze,
and the 830 MHz revision is reached by ECO rounds alone. A round may resize
cells, swap Vt within the cap, insert buffers and move cells, on up to 3% of a
level's instances, and there are at most four rounds for each level. One slice
ECO serves all eight placements.

Four rounds touch at most 12% of the instances. Keep SLVT at or under 20% of
each level's cells at netlist freeze, so that even a swap of every touched
cell stays within the cap. Keep placement room as well. The 20% cell density
of the slice outside its macros and the 65% ceiling for any region at the
trial placement leave space near every path for the buffers and larger cells
of four rounds, about 300 um2 in a slice.

The deep paths are designed to 70% of the 830 MHz period. The ECO rounds then
deal with placement and wire effects rather than logic depth.

The revision is built by ``make eco``. The base layouts stay as the base
flow builds them. A patch in ``eco/830/`` sets the core period to 1.2048 ns in
a copy of the ``func`` constraints and of the design files, and each round
runs on a copy of a routed level: the fill comes out, repair works on
extracted wires to 15 ps of setup (45 ps in the engine) and 5 ps of hold,
the changed nets are routed again, and the rows are filled. The layout tool's
extraction gives long wires less coupling than OpenROAD's, which sign-off
uses, so the round extracts its start and result with OpenROAD as well. Where
an input's hold reads better on the layout tool's extraction, the input's
hold budget in the repair is lowered by the difference (up to 41.5 ps at the
engine's scan inputs). A round that changes more than 3% of its level's cells
stops with an error. The slice goes first, and the engine's round reads the
repaired slice's views. Each level has its own sign-off configuration
(``signoff/slice_830.toml``, ``signoff/engine_830.toml``) with the base limits,
a ``[frozen]`` table that keeps ports, logic, pins, pin order and outline,
and the period of 1.2048 ns as a goal.
