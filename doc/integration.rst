Lorcha-TSE integration notes
============================

You receive Lorcha-TSE as one hardened block, ``tse_engine``, with its eight
slices and 72 SRAMs inside. The accelerator places four copies, one for each
column-scan cluster, and every copy uses the same views. The block comes in
two revisions with the same pins, outline, function and power grid. The base
revision is timed at 800 MHz on ``core_clk``, and the ECO revision at 830 MHz.
You can exchange one revision's views for the other's without touching the
floorplan.

The ports, the link protocol and the behaviour at reset are specified in
Lorcha-TSE interface. The design behind them, with the floorplan and the
derivation of every size used here, is in Lorcha-TSE plan.

Views
-----

The Makefile builds every view from a clean checkout, for each level and each
revision.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - contents
   * - GDS
     - engine
     - the engine with its slices merged in, for each revision
   * - LEF abstract
     - engine, slice
     - outline, pins, obstructions on M1 to M7, supply pins (the same for
       both revisions)
   * - Liberty
     - engine, slice
     - timing models at the slow and fast corners, for each revision
   * - netlist
     - engine, slice
     - Verilog after routing, with the scan chains stitched
   * - SPEF
     - engine, slice
     - parasitics for each corner
   * - SDC
     - engine, slice
     - constraints for the ``func`` and ``shift`` modes
   * - pin order
     - engine
     - order and positions of the south-edge link pins
   * - ECO scripts
     - engine, slice
     - every round of the 830 MHz revision, with its figures before and after

The SRAMs are the ASAP7 kit's ``fakeram_256x128`` and ``fakeregfile_64x64``
models. They have an abstract, a typical-only timing model and a behavioural
model, and no layout. The GDS therefore holds each SRAM as an empty cell of
that name, and you must merge the layout of the production memories under the
same names and pins. Timing through the SRAMs uses the typical model with a
10% derate. Every figure that rests on it is an estimate until the production
memories' models replace it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
   * - ``core_clk``
     - west
     - 1.25 ns, or 1.2048 ns for the ECO revision
     - 10 ns
     - 36 ps, 8 ps
   * - ``noc_clk``
     - south
     - 1.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - 30 ps, 8 ps

Your clock sources must stay within these uncertainties, jitter included. The
Liberty models carry the clock insertion delay of each clock pin, and your
clock tree must balance to those pins with it. The link ports are timed with
350 ps of input delay and 400 ps of output delay on ``noc_clk``, which assumes
that the router registers the link on both sides and shares the block's
``noc_clk`` with skew inside those figures.

Both resets are synchronous and active low. Drive ``core_rst_n`` from a
register on ``core_clk``, so that it arrives within 50% of the period.
``noc_rst_n`` is the router's link reset and must arrive already synchronised
to ``noc_clk``. Either reset can be applied alone or with the other, in any
order. Their minimum lengths, and what you can see at the ports during and
after each, are in Lorcha-TSE interface, Clocks and resets and Resets in
traffic. Note that ``noc_rst_n`` clears both link credit counts, and the
router must be reset with it.

Pins
----

Every signal pin is on the south or the west edge, and the north and east
edges carry none.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - south
     - the ingress and egress links, both credits and ``noc_clk`` (521)
     - M5
     - 0.576 um pitch over 300 um, centred on the edge
   * - west
     - ``core_clk``, both resets, ``stat_*`` and scan (326)
     - M4
     - in four groups, listed below

The south pins follow the router's bit order, with each ``rx_data`` bit beside
the same ``tx_data`` bit. The pin-order file is written from the router's port
list, and the router must abut the south edge with its pins opposite. Pins
freeze at netlist freeze, so the port list and the pitch must be agreed before
then.

The west-edge groups are these, from south to north.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - pitch
   * - beside the south strip
     - ``noc_rst_n``, ``core_rst_n``, ``stat_*``, the engine's scan chains
     - 0.384 um
   * - beside the south row
     - scan chains of slices 0 to 3
     - 1.2 um
   * - at the channel between the rows
     - ``core_clk``, ``scan_en``
     -
   * - beside the north row
     - scan chains of slices 4 to 7
     - 1.2 um

Every input expects a driver no weaker than ``BUFx4_ASAP7_75t_R``. Load the
link outputs with at most 4 fF and the other outputs with at most 8 fF, in
every mode. The status outputs leave the block within 45% of the core period,
so your receiver has the remaining 55%.

Power
-----

The block has one supply, VDD and VSS. Its signals use M1 to M7, and its
power grid is an M8 and M9 mesh that expects to be fed from bumps over the
block, on each rail every 43.2 um in both directions, as Lorcha-TSE plan,
Engine bumps places them. Route no signal of yours over the block, on any
layer.

The static drop limit is 3% of the supply on each rail, from the bumps to
every cell inside the block. The engine takes 2.0% of it down to the slices'
supply pins and each slice 1.0% inside. Whatever your package and bumps add
comes on top. The block draws about 440 mW in the throughput workload, of which the SRAMs
count 2.5 mW each for the 64 table SRAMs and 0.8 mW each for the 8 queue SRAMs.

Scan
----

The block has full scan with clock gating. Chains hold at most 500 flops and
never mix ``core_clk`` and ``noc_clk``, which is why they need no lockup
latches. The
chain numbering on ``scan_in`` and ``scan_out`` is given in Lorcha-TSE
interface, Ports. The chain counts are confirmed at the first synthesis and
may rise, as Lorcha-TSE plan, Scan explains. Take the width from the
delivered netlist.

To shift, set ``scan_en`` to 1 and pulse both clocks at 100 MHz. The scan
ports are timed at 50% of the 10 ns shift period. Capture uses the functional
timing, and no separate capture mode is constrained. The clock gates take
``scan_en`` on their test enable, and every gated register shifts.

What you provide
----------------

.. list-table::
   :header-rows: 1

   * - item
     - needed for
   * - the router's port list in bit order, and its pin pitch
     - the pin-order file, before netlist freeze
   * - the router's credit latency, from ``rx_credit`` to the next flit, of
       at most two cycles
     - the 16-record ingress FIFO covers a link loop of about 13 ``noc_clk``
       cycles only with that latency
   * - the router placed against the south edge, with the link registered on
       its side
     - the link port budgets
   * - ``core_clk`` and ``noc_clk`` with the stated uncertainty, and your tree
       balanced to the block's clock pins
     - setup and hold at the ports
   * - ``core_rst_n`` from a ``core_clk`` register, ``noc_rst_n`` shared with
       the router
     - the reset behaviour in Lorcha-TSE interface
   * - bumps over the block feeding its M8 and M9 mesh
     - the static drop limit
   * - the production SRAM layouts and models under the ``fakeram_256x128`` and
       ``fakeregfile_64x64`` names
     - the final GDS and timing
   * - a scan controller for 100 MHz shift on both clocks
     - scan test
