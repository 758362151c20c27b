Engine: a taller south strip, third routed pass
===============================================

engine-route-2 left 17,257 router violations in the south strip, 32.4 um
tall. Counted over its routed database, about 1,500 nets crossed each upright
cut through the strip between x = 150 and 400 um, against about 1,600
horizontal tracks on M2, M4 and M6 in that height. Cell density there was only
31 to 41%, so the strip was short of wires, not of rows (DR-21).

Trial F
-------

Trial F ran the netlist of engine-route-2 with the strip 54.0 um tall (die
752.49 x 498.15 um) and the M8 and M9 straps every 10.8 um, on the views of
slice-route-3, at 8 threads in a scratch folder:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-2
     - trial F
   * - global-route overflow after repair
     - 1,024 edges
     - 6 edges
   * - router violations
     - 17,257 after 7 rounds
     - 0 after 3 optimisation passes, in 4 minutes

Changes for engine-route-3
--------------------------

* The strip is 54.0 um tall. The channels and slice rows are unchanged.
* ``noc_rst_n`` is registered at the west edge on ``noc_clk``, as the plan's
  reset section has it. The core side's synchroniser had 1 ns from the port,
  whose budget is half of that, so it missed by 0.25 ns in functional mode and
  4.75 ns in shift mode. The pin's reset still clears the link port registers
  and the egress credit count, so the link behaves as Lorcha-TSE interface
  states from the first reset cycle.
* Each slice chain passes one register on ``core_clk`` on the way in and one
  on the way out (RTL). They are plain flops that shift in every mode, so the
  scan swap leaves them alone. A first try took an engine scan flop for each
  stage in the stitching, which the equivalence checks refused because the
  slices' ``scan_in`` then carried functional data with ``scan_en`` at 0.
* M8 and M9 straps every 10.8 um and bumps every 43.2 um on each rail, for the
  static drop (Lorcha-TSE plan, Engine bumps).
* The M2 to M7 via stacks of the grid have their cuts at 78 nm: the default
  V6 arrays stood 34 nm apart (V6.S.1-2-3 in the first trial sign-off).
* The 603 nets that cross the south row from the strip to the channel between
  the rows get a rule with M7 at twice the width and spacing. Such a wire runs
  about 215 um with no buffer, since none can stand on a slice, and at the
  minimum width it had 3 kohm and 0.41 ns of slew at SS.
* Repair aims at 250 ps of slew, and the routed repair aims at 35 ps of hold.
  The sign-off run of the first layout read up to 35 ps less hold on the scan
  inputs into their stage registers than the flow's own extraction.
* The scan enable's tree is repaired for slew with its case analysis lifted.
  The flow held ``scan_en`` at 0, so repair never saw those nets, and the
  sign-off run of commit b8af666 found 91 scan-enable and long-wire pins over
  0.32 ns at SS, with setup and hold met everywhere.

Results
-------

The settings of commit e31fcb9, at 8 threads, with the views of
slice-route-3:

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-2
     - engine-route-3
   * - die
     - 752.49 x 476.55 um
     - 752.49 x 498.15 um
   * - global-route overflow after repair
     - 1,024 edges
     - 2 edges
   * - setup / hold after repair at global route
     - -356.7 / +7.3 ps
     - +28.9 / +7.9 ps
   * - router violations
     - 17,257
     - 0
   * - setup / hold after the routed repair (flow's extraction)
     - not run
     - +42.0 / +7.4 ps, no pin over a limit
   * - cells (fill, decap and taps left out)
     - 53,727
     - 52,481, of them 8,316 hold buffers
   * - SLVT share
     - 21.5%
     - 10.4%
   * - scan chains
     - 22 core of at most 435, 11 link of at most 451
     - 22 core of 434 and 435, 11 link of 451 and 452, and each slice chain
       two flops longer

The routed repair's first round of hold buffers (713) broke a slew limit and
was undone, so it kept the +7.4 ps of the routed layout against its aim of
35 ps. At commit b8af666 the same repair went on to +35.0 ps with about
14,400 more hold buffers (66,900 cells). Most hold buffers sit on shift paths
between scan neighbours whose clocks differ by up to 300 ps on the core tree.
A better balanced core tree is what would remove them.

The sign-off run of this layout is summarised in the README and recorded in
``runs/signoff.csv``.
