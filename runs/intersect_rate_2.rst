Intersect rate: a wait queue in front of the probe entries
===========================================================

``make bench-intersect-rate`` sends packets of 32 matching lookups to four
slices and gave 1,684 input items per 1,000 core cycles against the 3,600 of
the throughput target. The groups hold 64 hashes each, so nearly every lookup
ends at its first slot.

Cause
-----

A monitor bound into every slice of a scratch build of the bench counted the
cycles of each intersect packet by what the ingress did in them. In slice 0,
over 132 packets:

.. list-table::
   :header-rows: 1

   * - cycles a packet
     - base
     - with the queue
   * - lookup issued
     - 32.0
     - 32.0
   * - no probe credit
     - 21.0
     - 0
   * - waiting for the slice to go idle at the reply end
     - 15.0
     - 22.0
   * - waiting to start the reply
     - 1.1
     - 2.0
   * - entries busy, mean
     - 2.1 of 8
     - 3.8 of 8
   * - bank reads a lookup
     - 1.13
     - 1.62

The entries were not the limit. An item keeps its probe credit from its issue
at the ingress through the ten cycles of the hash and the filter, because
neither can stall. With eight credits most of them sat in that pipeline while
six of the eight entries were idle.

Change
------

``probe_engine`` has a wait queue of ``LOOKUP_QUEUE`` (8) items in front of
its allocation stage. The staged item waits while every entry is busy, and the
items behind it wait in the queue in their order. The in-flight match is made
as an item enters the stage. A lookup is issued while the items in the
pipeline are fewer than the free entries plus 8. Updates, union items and
replayed survivors keep the count of the free entries alone, so no more than
8 admitted inserts are ever in flight and the survivor queue's cancel room
still holds. The first slot and the stride are as they were.

A sweep of the queue size on the bench gave:

.. list-table::
   :header-rows: 1

   * - ``LOOKUP_QUEUE``
     - intersect items per 1,000 cycles
     - credit stall a packet (slice 0)
   * - 0 (base)
     - 1,684
     - 21 cycles
   * - 4
     - 2,098
     - 6 cycles
   * - 6
     - 2,285
     - 3 cycles
   * - 8
     - 2,285
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (HEAD)
     - with the queue
     - limit
   * - ``intersect_items_per_kcycle``
     - 1,684
     - 2,285
     - 3,600 or more
   * - workload ``items_per_kcycle``
     - 3,752
     - 3,752
     - 3,600 or more
   * - workload ``rebuild_cycles``
     - 1,054
     - 1,054
     - 1,100 or less
   * - longest rebuild in ``rebuild_time``
     - 3,007 cycles
     - 3,007 cycles
     - 3,500
   * - placed setup slack, ideal clocks (``make slice-report``)
     - +70.5 ps
     - +53.3 ps
     - -62.5 ps or better
   * - placed hold slack
     - +7.0 ps
     - +13.3 ps
     -
   * - placed cells (``cells`` of the report)
     - 40,276
     - 39,985
     -
   * - placed cell area
     - 6,835.8 um2
     - 7,054.3 um2
     -
   * - registers at synthesis
     - 9,434
     - 9,972
     -

All 13 runs of ``make bench`` pass. The base column was placed from a clean
copy of HEAD with ``THREADS=4``, as the new one was. The worst placed path is
now from ``u_probe.entry_slot`` through the word lock into a bank arbiter's
``last_read`` (+53.3 ps), and no path of the top 20 passes through the queue.
The repair added fewer buffers than on the base, so the cell count fell by 291
while the cell area grew by 218 um2. From the synthesis log::

   base:  35918 cells, 9434 of them registers
   queue: 36259 cells, 9972 of them registers

The intersect rate still fails. A slice now issues a lookup every cycle of a
packet, and the reply end sets the rate. The end waits until the slice is idle,
22 cycles after the last lookup, because the lookups ahead of it still pass
through the pipeline and their matches through the egress, and the next reply
starts only after it. A packet of 32 lookups takes 56 cycles, which is
4 x 32 / 56 = 2.29 items a cycle. A higher rate needs the lookups of the next
packet to start before the end of the previous reply, with their matches held
back until that end and the next theta have gone out. The egress FIFO bound of
about 3,550 items still applies beyond that.

Not checked
-----------

* The Murphi models were not run, because rumur is not installed on this
  machine. The pipeline model's admission register waits for a free entry
  while the filter takes no item, which is the schedule of the queue at a
  depth of one. Deeper queues are not modelled.
* Routing, sign-off, equivalence of the netlist and the 830 MHz ECO were not
  run on the changed slice, and the engine was not rebuilt on new slice views.
* The four-state reset run of the slice RTL passed. The scan and netlist
  checks were not run.
* The monitor counts came from a scratch build outside the repository. The
  bench itself reports only the rates.
