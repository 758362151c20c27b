Intersect rate: overlapping a slice's replies
==============================================

With the lookup wait queue in place, ``make bench-intersect-rate`` gave 2,285
input items per 1,000 core cycles against the 3,600 of the throughput target
(Lorcha-TSE design review, DR-17). A slice issued a lookup every cycle of a
packet, but a 32-lookup packet still took about 56 cycles.

Cause
-----

The end of an intersect reply waited until the slice was idle, about 22
cycles after the last lookup of the packet, because the lookups ahead of it
were still in the hash, the filter and the probe entries. The next packet's
start also waited for an idle slice, so no lookup of the next packet was
issued until the previous reply had ended.

Change
------

The replies of a slice now overlap, as the Lorcha-TSE plan, Reply overlap
describes.

* Every lookup carries a one-bit reply epoch, which the ingress flips with
  each intersect start and which travels in the hash tag, the filter, the wait
  queue and the probe entry.
* ``tse_slice`` counts the lookups in flight in each epoch. The ingress asks
  for the end of a reply in the cycle after the last lookup, and the egress
  queues the end when that epoch's count is zero.
* The egress takes the start of the next intersect while the end waits, and
  queues its theta right after the end. The probe engine takes a match only
  when its epoch is the open one, and a match of the next reply retries its
  read until then.
* The next start is taken before the slice is idle only if the end was the
  last thing that the ingress did. Update and union items wait until no lookup
  is in flight, and dumps, status reads and clears wait for an idle slice and
  egress as before.
* Two lookups no longer lock each other out of a word.

The first version kept the word lock between lookups and stopped slice 1 of the
bench for good. A held lookup of hash ``h`` for the next reply read its word
every four cycles, and took the lock in turn with the open reply's lookup of
the same ``h``, which the bench sends in every packet. In the cycles watched,
the bank's round robin granted another lookup whenever the open one was free
to read, so the end never came. A scratch display at core cycle 100,000 (egress
state 5 is the end, entry state 1 a read request and 2 a read wait)::

   DBG tse_engine_tb.dut.u_slice1 100000 st=5 ph=0 open=1/15 ok=0 idle=0 pc=8 pidle=0
     e3 st=2 lk=1 ep=1 slot=1bf locked=0 hash=00cf1806f96a6e5f
     e5 st=1 lk=1 ep=0 slot=1bf locked=1 hash=00cf1806f96a6e5f
   BENCH FAIL at 250001.05 ns (core cycle 200001, noc cycle 250001): watchdog: run longer than 200000 core cycles

Two faults of the first version were found by the bench's reply checks before
this one. A match queued while the end waited took the end's fields, and the
ingress still popped the last record only on an idle slice, so it asked for a
second end. Both are fixed.

Two ways of keeping the lock were tried before it was dropped between
lookups:

.. list-table::
   :header-rows: 1

   * - variant
     - intersect items per 1,000 cycles
   * - held lookups stop reading until the lookups of the reply before are done
     - 3,047
   * - held lookups wait while a lookup that is not held asks for the word
     - 3,067
   * - no lock between two lookups (kept)
     - 3,200

Inserts and lookups are never in the probe engine together in this design,
so the lock that an insert takes is unchanged by this.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2
     - overlap
     - limit
   * - ``intersect_items_per_kcycle``
     - 2,285
     - 3,200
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
     - +53.3 ps
     - +47.9 ps
     - -62.5 ps or better
   * - placed hold slack
     - +13.3 ps
     - +8.8 ps
     -
   * - placed cells (``cells`` of the report)
     - 39,985
     - 40,103
     -
   * - placed cell area
     - 7,054.3 um2
     - 7,108.6 um2
     -
   * - cells and registers at synthesis
     - 36,259 and 9,972
     - 36,408 and 10,021
     -

All 13 runs of ``make bench`` pass, and ``make bench-rebuild-time`` passes.
``make THREADS=4 ci-slice`` passes: the constraints, placement and supplies of
the stitched slice are clean, its floorplan and scan chains meet their targets,
and the stitched netlist was proved equivalent to the RTL.
The attempt 2 column is taken from its own record (intersect_rate_2) and was
not placed again here. The worst placed path runs from ``g_bank[2].u_bank``
``read_valid`` into ``u_reader.capture_valid[1]`` (+47.9 ps), and no path of
the top 20 passes through ``u_probe``, ``u_egress`` or the epoch counters.

A scratch monitor bound into the slices of a copy of the bench counted the
cycles of each intersect packet in slice 0, over 90 packets:

.. list-table::
   :header-rows: 1

   * - cycles a packet
     - attempt 2
     - overlap
   * - lookup issued
     - 32.0
     - 32.0
   * - no lookup credit
     - 0
     - 6.0
   * - waiting for the slice to go idle at the reply end
     - 22.0
     - 1.0
   * - waiting to start the reply
     - 2.0
     - 1.0
   * - items held by the collector's credits
     - not counted
     - 5.3

The slice is no longer the bound. The bench's figure of 3,200 is exactly the
egress FIFO write bound of the Lorcha-TSE plan, Egress (10 records for each
reply of 32 matches, one record a core cycle). The credit stall comes from
that back-pressure: the matches wait for FIFO room, the reply's end waits for
them, and the next reply's lookups fill the entries meanwhile. A second
scratch bench drove one slice alone with a collector that returns every
credit two cycles after its item:

.. list-table::
   :header-rows: 1

   * - slice alone, 32-match replies
     - attempt 2
     - overlap
   * - cycles a reply
     - 49.0
     - 34.0
   * - lookups per 1,000 cycles
     - 653
     - 941
   * - four slices, items per 1,000 cycles
     - 2,612
     - 3,765

With seeds 2 to 5 the bench's intersect figure is 3,112 to 3,200 (2,327 to
2,415 before), and the workload figures are the same as with attempt 2 at
every seed.

The intersect rate still fails, now on the egress FIFO, which takes one record
a core cycle. The plan's Egress section shows that no packing of 33 items in
four-item records passes 3,556, so the target needs an egress FIFO that takes
more than one record a cycle.

Not checked
-----------

* The Murphi models were not run, because rumur is not installed on this
  machine. They do not model epochs or the overlap, and they give a lookup the
  word lock against another lookup, which the design no longer does.
* Routing, sign-off (including the bench mutants that CI runs through it) and
  the 830 MHz ECO were not run on the changed slice, and the engine was not
  rebuilt on new slice views.
* The four-state reset runs of the slice RTL and the engine RTL passed, run
  by hand with the benches of ``make four-state``. The scan shift and netlist
  checks were not run.
* The monitor counts and the slice-alone figures came from scratch benches
  outside the repository. The bench itself reports only the rates.
* Short intersect packets at rate have no directed bench run. A one-record
  packet can finish its lookups while the end before it still waits, and its
  own end then waits for an idle egress. The rate run sends only
  eight-record packets.
