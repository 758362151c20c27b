Engine: first clock tree and routed pass
========================================

This run took the engine of the frozen RTL (24,224 synthesised cells, 14,523
registers; the last RTL change, which only renumbers bits of a slice
register, came after it and leaves the engine's netlist as it was) in its new
752.49 x 476.55 um die, with the routed slice's views,
through both clock trees, repair, global and detailed routing and the GDS
merge. It is a dirty pass: the global route overflows, and the detailed route
was stopped after 20 minutes with its violations left, so that the layout
reaches the sign-off command and every miss can be listed.

Floorplan and placement
-----------------------

The earlier 1,575 overflows in the channel between the rows came from the
link pins, which stood at a pitch of 0.192 um instead of the planned 0.576 um
and piled the strip logic under 100 um of the south edge. At the planned
pitch the placed engine routes globally without overflow, with 35,495 cells
and 6.8% SLVT (flow/engine/settings.tcl).

Clock trees
-----------

The core tree is balanced against the slices' own insertion delay (300 ps at
SS, read from the slice's timing view), so the top's registers sit about
0.9 ns from the west-edge pin::

  [INFO CTS-0901]  Latency 638.5 - 922.4 ps, skew 284.0 ps, largest slew at a register 37.6 ps, wire 62978 um
  [INFO CTS-0901]  Latency 480.3 - 493.5 ps, skew 13.2 ps, largest slew at a register 37.4 ps, wire 39599 um
  cts: u_slice0 clock pin at 822.8 ps against 828.0 ps, 0 delay cells

The 5% derate on a tree that deep spreads the timer's view of the registers
by 220 to 280 ps. The first tree left 5,362 hold misses, and repair added
11,202 hold buffers, most of them on scan paths between flops of different
clock gates. Stitching the chains one clock gate at a time brought that to
2,426 hold buffers at the tree stage.

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup (ps)
     - hold (ps)
     - overflow (gcell edges)
   * - placement
     - 35,495
     - +17.3
     - +18.3
     - 0
   * - clock tree and repair
     - 40,608
     - -141.2
     - +6.1
     -
   * - global route, before repair
     -
     - -826.1
     - -386.2
     - about 18,400
   * - global route, after repair
     - 64,553
     - -769.6
     - -201.5
     - about 18,400

The overflow is horizontal, in the vertical channels between the south-row
slices and over the south row, where only M7 is free::

  [INFO GRT-9011] Tightest area (343.1, 161.9) (345.4, 164.2) um: 327% of what detailed routing can fill; 4.6% of the die is above 100%.
  [INFO GRT-1286] Routing has little room in the area from (369.4, 85.5) to (381.9, 193.2) um: 1233 nets must cross its edge

The spine to the north row, the north row's replies, their hold buffers and
the clock tree's branches to the north row all run through three channels of
11.664 um. Repair on the detoured wires then added about 24,000 cells, and
SLVT rose to 18.3%. The detailed route ended at its time limit with 267,754
violations.

Next steps
----------

* Keep the hold buffers of the north row's inputs out of the channels:
  clock the spine register and the north slices closer together, so that the
  slices' inputs need little hold delay, and give the spine's own registers a
  place in the channel between the rows.
* Route the north row's spine on M7 across the south row deliberately, with
  its capacity counted, and take the clock to the north row the same way.
* Find a shallower core tree, for example by entering the slices' clock pins
  earlier than the top's registers by their insertion delay rather than
  delaying the top's registers, and compare the hold buffers.
* The scan paths from the west edge to the east slices miss setup at
  1.25 ns in functional mode by up to 174 ps; they need pipeline flops on the
  top's part of the chain, or a budget derived with the slices' clock offset.

Not run: the engine's own hold and setup repair on extracted wires (the route
has shorts, which extraction refuses), the project's flat timing and the scan
shift simulation on this netlist.
