Engine core clock tree: a trunk of its own
==========================================

The engine's core clock was built by one call of the tree builder over the
whole die, and the slices' clock pins were then delayed towards the median
of the engine's registers by the insertion delay read from the slice's view.
``scripts/clock_arrivals.tcl`` reports the late arrival at SS of every core
register clock pin by region and by clock gate, and of each slice's clock
pin with the insertion delay from its view (``inside``). You run it on any
checkpoint::

  CLOCK_DB=build/engine/8_cts.odb CLOCK_REPORT=build/engine/reports/clock_arrivals.txt \
    CLOCK_PARASITICS=placement LEVEL=engine BUILD_DIR=build/engine <router> scripts/clock_arrivals.tcl

``CLOCK_PARASITICS`` is ``placement``, ``global_routing`` or ``extraction``
(the level's ``final.spef``), and ``CLOCK_NAME`` picks another clock.
``<router>`` is the layout tool's command line (``PNR_RUN`` in the tools'
make include). The region is the strip or the channel between the rows,
with the slice column (0 to 3, west to east) that the register stands
under, and the report also lists every clock gate with the spread of its
registers.

Cause
-----

On the placement estimates of the tree step the old tree looked balanced.
The slices came within 15 ps of their aim, so no delay cell was added, and
the database right after the tree builder gave the same figures as the
finished tree step. The tree was deep (the slices' pins at 523 to 541 ps)
because the builder reached the channel and the slices' pins by long
detours round the slices, and on the global route it came apart:

.. list-table::
   :header-rows: 1

   * - old tree, view set A (SS, late)
     - tree step, after the builder
     - tree step, finished
     - global route
   * - engine registers, min / median / max
     - 784.2 / 795.6 / 813.3 ps
     - 784.2 / 795.6 / 813.3 ps
     - 899.9 / 939.9 / 1002.0 ps
   * - spread
     - 29.1 ps
     - 29.1 ps
     - 102.1 ps
   * - slices, pin plus insertion
     - 784.8 to 802.3 ps
     - 784.8 to 802.3 ps
     - 867.9 to 922.8 ps
   * - clock gates
     - 236 ps ahead of the last register (CTS-0927)
     -
     -

The builder's own line shows the skew that the gates and the slices add::

  [INFO CTS-0901]  Latency 498.4 - 774.6 ps, skew 276.2 ps, largest slew at a register 45.2 ps, wire 61620 um
  [WARNING CTS-0928] By the timer the registers of core_clk lie 179.6 ps apart, over all ways and edges, derates included.

On that global route the channel's registers sat up to 80 ps after the
north row's slices, which is the port register offset that flat timing
found (67.3 ps on engine-route-3). The shift paths paid for the same tree.
Scan neighbours had no common path below the upper levels of a tree that
spans the die, and with the 5% derates a shift path needed hold buffers
wherever two neighbours hung on different far branches.

Fix
---

``flow/engine/cts.tcl`` now builds the trunk itself from the ``core_clk``
pin, as the Lorcha-TSE plan (Clocks and modes, Core clock tree) describes.
It finds the slices, the strip, the channel and the columns by query. The
trunk splits in the middle vertical channel, the channel's side drops
215 um to the channel between the rows, and each side ends at one tap for
each column. Each tap drives an engine branch, whose tree the builder makes
with a clock of its own at the branch's driver, and a slice's clock pin.
Clock gates whose registers lie in several branches are copied into each
(150 copies of 110 gates). The keys are balanced with ``BUFx2`` cells,
placed as high up the trunk as the keys allow, to 910 ps at SS for the
slices and 865 ps for the engine's branches::

  cts: target 910.0 ps at the slices' registers, 865.0 ps at the engine's
  cts: core_clock_run_1 delayed by 1 cells for strip0, u_slice0, strip1, ...
  cts: core_clock_s_1 delayed by 2 cells for strip0, u_slice0, strip1, u_slice1, strip2, u_slice2, strip3, u_slice3

The aim was tried three ways, each judged by flat timing of the routed
layout on view set A:

.. list-table::
   :header-rows: 1

   * - keys balanced on
     - port register offset, func SS
     - engine / slice port registers, mean
   * - placement estimates, slices at pin plus view insertion
     - 80.7 ps
     - 815.8 / 745.2 ps
   * - the global route's estimate, the same aim
     - 68.6 ps
     - 849.3 / 787.2 ps
   * - placement estimates, engine 45 ps ahead of the slices
     - 36.5 ps
     - 766.2 / 749.6 ps

The view's ``max_clock_tree_path`` is the slice's latest sink at the late
derate, and flat timing takes every register at the middle of early and
late, so the first aim left the engine 71 ps after the slices. The global
route's estimate put the channel's side about 50 ps later than extraction
did. The flow keeps the third aim (``slice_register_lead`` of 45 ps).

Three traps were met on the way:

* The channel's soft blockage (15% density) also binds the legaliser. With
  the branches' buffers in the channel it moved 136 cells, 20 of them
  registers, 221 um down into the strip, with their tree left behind
  (200 ps late). The tree step now removes the density limits, which only
  steer the global placement.
* A clock gate moved to the mean of its registers landed on a slice when
  two of its 70 registers stood in the strip, and the builder then put the
  gate and the channel's tree in the strip. Gates and copies now go to
  their middle register.
* Two separate trunks for the engine and the slices shared only the root
  buffer, and the slice-to-engine paths then took 2,474 hold buffers at the
  tree step against 209. The slices now hang on the engine's taps.

The engine's core chains are stitched by branch (``flow/engine/scan_chains.tcl``,
which the shared stitching script sources when a level has one). The slice's
stitched and routed layouts and its views came out byte for byte as
before. The engine's stitching reports::

  branches channel0+channel1+channel2+channel3 on core_clk: 80 flops in 1 chains
  branches strip0 on core_clk: 1646 flops in 4 chains
  branches strip1 on core_clk: 4642 flops in 10 chains
  branches strip2+strip3 on core_clk: 3194 flops in 7 chains

No chain crosses between the strip and the channel, so no lockup latch was
inserted, ``DLLx1`` stays barred and sign-off needs no ``[[allow]]`` entry.

Results
-------

View set A is the slice built from this tree's RTL, view set B the views of
commit 5f565b7 (insertion 256.6 ps against 263.9 ps at SS). Both ran the same
engine netlist at 8 threads, A to GDS and B through global route.

.. list-table::
   :header-rows: 1

   * - figure (SS, late)
     - old tree, A
     - new tree, A
     - new tree, B
   * - tree step: engine registers, min / median / max
     - 784.2 / 795.6 / 813.3 ps
     - 851.3 / 860.4 / 885.9 ps
     - 848.1 / 858.4 / 884.6 ps
   * - tree step: spread of the engine registers
     - 29.1 ps
     - 34.6 ps
     - 36.5 ps
   * - tree step: slices, pin plus insertion
     - 784.8 to 802.3 ps
     - 906.6 to 917.7 ps
     - 905.3 to 926.4 ps
   * - global route: engine registers, min / median / max
     - 899.9 / 939.9 / 1002.0 ps
     - 871.1 / 893.0 / 946.0 ps
     - 861.5 / 905.3 / 953.4 ps
   * - global route: spread of the engine registers
     - 102.1 ps
     - 74.9 ps
     - 91.9 ps
   * - extracted: engine registers, min / median / max
     - not run
     - 803.4 / 821.4 / 851.3 ps
     - not routed
   * - setup / hold after repair at global route
     - +56.2 / +7.6 ps
     - +30.3 / +5.8 ps
     - +57.0 / +8.8 ps
   * - hold buffers, tree step and global route
     - 3,659 and 5,490
     - 2,459 and 2,742
     - 2,272 and 2,644

The channel's branches overshoot their aim by 10 to 18 ps at the tree step
(half a delay cell and the legaliser's moves), which sets most of the
spread there. Between the view sets the engine's median moved by 2.0 ps
at the tree step and 12.3 ps on the global route. By region the medians
stayed within 11.2 ps of each other at the tree step (channel0) and within
22.5 ps on the global route (strip0). The global route's estimate is
pessimistic on the channel's side, so the spreads in its rows read high.

The routed layout of view set A, with flat timing on the flow's own
extraction of both levels (``make flat-timing`` with the final netlists and
parasitics of ``build/``, the same file for both corners):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-3
     - new tree, A
     - limit
   * - router violations
     - 0
     - 0
     - 0
   * - routed repair, setup / hold (flow's extraction)
     - +42.0 / +7.4 ps
     - +24.1 / +5.8 ps
     - aim 0 / +35 ps
   * - flat timing, setup at SS / hold at FF
     - not recorded here
     - +44.2 / +5.8 ps
     - 0
   * - port register offset, func SS
     - 67.3 ps
     - 36.5 ps
     - 62.5 ps (60.2 ps at 1.2048 ns)
   * - port register offset, func FF
     - not recorded here
     - 32.7 ps
     - 62.5 ps
   * - boundary spread, func SS
     - not recorded here
     - 64.6 ps
     - 125.0 ps
   * - hold buffers
     - 8,316
     - 7,121
     -
   * - scan shift, every chain
     - pass
     - pass, 209 chains, longest 465 flops
     - 500 flops

The offset at 1.2048 ns is estimated from the same tree, which the ECO does
not change, as 36.5 ps against 60.2 ps. From the logs of that layout::

  repaired setup_wns_ps 30.3 hold_wns_ps 5.8
  [INFO DRT-0199]   Number of violations = 0.
  [INFO RCX-0911] Round 2 kept: setup slack 24.149, total 0.000, hold slack 5.818, pins at or over limits 0.
  flat port_offset core_clk worst_ps 36.5 pin u_slice3/u_hash.u_second_multiplier.g_output[3].g_upper.upper[47]$_DFF_P_/CLK
  scan shift engine: PASS, 209 chains, longest 465 flops, 565 cycles (10 s)

The routed repair's third round was undone, so it kept +5.8 ps of hold
against its aim of 35 ps, as on engine-route-3.

The hold buffers of the final layouts sit as follows, counted in front of
each endpoint, so that a buffer shared by several endpoints counts for each:

.. list-table::
   :header-rows: 1

   * - path
     - engine-route-3
     - new tree, A
   * - ``core_clk`` shift, neighbours on one branch
     - 3,093
     - 3,129
   * - ``core_clk`` shift, other
     - 68
     - 175
   * - ``core_clk`` data from a slice
     - 2,236
     - 105
   * - ``core_clk`` data between engine registers
     - 1,060
     - 234
   * - ``core_clk`` data from ports and logic
     - 1,094
     - 1,041
   * - ``noc_clk``, shift and data
     - 1,851
     - 2,382

By place they stand in the strip (strip0 1,143, strip1 3,081, strip2 2,036,
strip3 278) and the channel (583). The boundary and the paths between the
engine's branches no longer need them. The shift paths inside a branch still
do. On the global route they took 1,628 against 3,823 on the old tree, and
the routed repair, which aims at 35 ps of hold, added 1,500 more.

The ``noc_clk`` tree is left to the tree builder. On extraction its
registers spread over 32.7 ps (412.9 to 445.7 ps), it has no port register
offset to meet, and its worst paths are met, so it sets none of these
figures.

Not run or not met
------------------

* The sign-off run, so setup and hold are the flow's and flat timing's own.
  The flow's final report still shows ``hold_wns_ps -41.8`` with both corners
  in one session (engine-route-3 showed -83.2 the same way).
* The 830 MHz ECO (``make eco-checks``). The offset at 1.2048 ns is the
  estimate above.
* Equivalence of the engine with its 150 copied clock gates.
* Shift hold by structure inside a branch: the tree builder's own leaves
  still differ by enough that 3,129 buffers stand on shift paths.
  The chains were later ordered along the built tree, which took the
  engine's hold buffers from 10,315 to 3,290 (``runs/engine_scan_order.rst``).
* View set B was not routed, and the global route's figures of the two view
  sets differ by up to 22.5 ps by region.
* ``make engine-check`` fails on "every flop is a scan flop (352 are not)".
  The 352 are the slice chains' scan stage registers of the RTL, which the
  check does not allow for.
