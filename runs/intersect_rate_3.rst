Intersect rate, attempt 3: one packet a FIFO record
===================================================

``make bench-intersect-rate`` gives 1,684 input items per 1,000 core cycles
against 3,600 (DR-17). The slices set that figure at about 0.42 lookups a
cycle each. Behind them the egress FIFO took one record of one flit a core
cycle, so even with fast slices the egress could carry at most about 3,500
reply items per 1,000 cycles, and 3,200 matches for replies of 32.

Change
------

The collector now writes a whole packet, header and data flit, as one FIFO
record of 512 bits, one record a core cycle. ``noc_tx`` sends the two flits
of a record and pops it after the data flit, or after the end packet when the
record holds the count. The FIFO holds four such records, 2,048 flops against
2,064 for the eight flit records before. The scan chains have no room for
eight (22 core chains of at most 500 flops). Because a record stays in the
FIFO until its last flit has gone, ``noc_tx`` marks a record whose header has
left and drops it after a NoC reset. Without the mark, ``reset_sweep`` with
seed 8 failed: a first packet cut by the reset was sent again whole.

Two smaller steps came out of the placement runs:

* The first version masked each slice's lanes by its fill before the slice
  multiplexer, and synthesis gave 27,063 cells (24,596 before), 3,346 more
  of them OA21. The fill of the picked slice is now registered with the pick
  and the lanes are masked after the multiplexer.
* Placement then met setup by only +3.4 ps on ``noc_clk``, from
  ``u_egress_fifo.read_pointer[0]`` to ``u_noc_tx.credits[3]``, with the
  send decision entering the credit adder as its carry (five full adders
  after it). The link credit count is now a thermometer code of 16 bits, and
  that path left the 20 worst of ``noc_clk``.

The same RTL change carries the new abort flit, 2^63 in every lane. The count
flit of an aborted end stays all ones. A reply now stays open in ``noc_tx``
until its end count has gone, so an end packet that a core reset cuts between
its header and its count is closed by the abort flit and followed by an
aborted end.

Results
-------

Bench figures were taken at 1.25 ns. Both layouts were placed at
``THREADS=4`` on the same slice views, and the earlier one on an unchanged
copy of the tree. The egress bound alone was measured in a scratch copy of
the bench, which is not committed. It has two runs. In ``egress_rate``, one
group in each slice gets 900 hashes, then every group is dumped twice at once,
and the reply items are counted from the first to the last on the link. In
``intersect_rate_all``, the ``intersect_rate`` run is sent to groups 0, 3,
..., 21, one in each of the eight slices.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``intersect_items_per_kcycle`` (``make bench-intersect-rate``)
     - 1,684
     - 1,684
   * - workload ``items_per_kcycle``
     - 3,752
     - 3,752
   * - workload ``rebuild_cycles``
     - 1,054
     - 1,054
   * - egress alone, dumps from eight slices (reply items per 1,000 core cycles)
     - 3,482 (1,004 flits)
     - 4,331 (1,249 flits)
   * - egress alone, dumps from slices 0 to 3
     - 3,482
     - 3,485
   * - egress alone, intersects in all eight slices (input items per 1,000 core cycles)
     - 3,200
     - 3,331
   * - placed setup, worst (ideal clocks)
     - +33.3 ps (``scan_out[208]``)
     - +44.3 ps (``scan_out[208]``)
   * - placed cells
     - 40,371
     - 39,948
   * - engine cells at synthesis
     - 24,596
     - 24,524

The placement log gives these final rows of ``repair_timing``:

.. code-block:: text

   before:
       final |     188 |   14248 |      143 |      0 |     4 |    +0.0% |   33.348 |        0.0 |      0 | scan_out[208]
   after:
       final |       0 |   13951 |        0 |      0 |     0 |    +0.1% |   44.273 |        0.0 |      0 | scan_out[208]

With dumps from eight slices the link now runs full (1,249 flits per 1,000
core cycles against 1,250), so four records are enough. Dumps from four
slices stay at 3,485 because each slice's packet register takes one item a
cycle and waits one cycle per packet for its record. That is 7 items in 8
cycles.

The intersect rate did not move, and this change alone cannot close DR-17.
For replies of 32 matches the link is now the bound at 3,333 (12 flits a
reply), and the packet registers of four slices are just under it at 3,282.
The interface allows no fewer than 11 flits for such a reply, so even with
longer packets the egress would reach only 3,636 at 800 MHz and 3,505 at
830 MHz.

Bench runs
----------

``make bench`` on the new RTL passes 12 of 13 runs. ``reset_random`` fails
(``egress flit of a packet after it was cut by a core reset``, twice)
because the bench still takes an all-ones tail flit as the abort. With the
scratch bench, which takes a tail flit of 2^63 lanes as the abort near a
core reset, all 13 runs pass. ``reset_sweep``, ``reset_random``,
``reply_core_reset`` and ``reset_alone`` also pass on seeds 1 to 30, and
``reply_noc_reset`` and ``reset_overlap`` on seeds 1 to 10. Four of the 120
runs on seeds 1 to 30 cut an end packet between its header and its count,
and each of them got its aborted end. The four-state reset check of the
engine RTL passes.

Not checked
-----------

The clock tree, routing, sign-off, equivalence, the scan shift and the
four-state netlist runs were not run on the new engine, and the 830 MHz
revision was not rebuilt. Both placements ran at 4 threads, so their figures
do not repeat the recorded 8-thread layouts. The bench and the model do not
yet know the new abort flit, and nothing but the scratch bench checks it.

Outcome
-------

The egress record change was not landed. With the slices' reply overlap of
attempt 4 (``runs/intersect_rate_4.rst``) in place, the combined RTL still
measured 3,200 intersect items per 1,000 core cycles, the same as attempt 4
alone, so the change gained nothing on the bench that sets the target. The
abort flit of part A was landed on its own in ``noc_tx``, with the same
framing of a cut end packet, and the bench that knows it passes all 12 runs.
