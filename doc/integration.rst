Lorcha-TSE integration notes
============================

Lorcha-TSE reaches you as one hardened block, ``tse_engine``, of 752.49 x
498.15 um. It contains eight placements of the hardened slice ``tse_slice``
(``u_slice0`` to ``u_slice7``, two rows of four) and 72 SRAMs. The block comes
in two revisions with the same pins, outline, function and power grid. The
base revision runs ``core_clk`` at 800 MHz and the 830 MHz revision is made
from it by timing ECO. You can exchange one revision's views for the other's
without touching your floorplan.

The ports, the link protocol and the behaviour at reset are specified in
Lorcha-TSE interface. The floorplan, the power grid and the derivation of
every size used here are in Lorcha-TSE plan.

Hand-off
--------

You build the hand-off of each revision from a checkout of the repository.

.. code-block:: sh

   make handoff        # base revision, into build/handoff/base
   make handoff-830    # 830 MHz revision, into build/handoff/830

Each target first builds whatever layout, view or parasitics file is missing
or out of date, then copies the files below into its folder and writes
``MANIFEST.txt`` beside them with the size and SHA-256 checksum of every file.
The manifest script fails, and writes no manifest, if an expected file is
missing or empty. Its header names the commit and the thread count of the
layout runs. The layouts repeat exactly only at the default of 8 threads,
which is the count of the signed-off layouts, so hand off only from such a
build.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``gds/tse_engine.gds``
     - the engine with the slice layout merged into each placement
   * - ``gds/tse_slice.gds``
     - the slice alone
   * - ``lef/tse_engine.lef``, ``lef/tse_slice.lef``
     - abstracts with outline, signal pins, M9 supply pins (engine) and
       obstructions
   * - ``lib/tse_engine_{ss,tt,ff}.lib``, ``lib/tse_slice_{ss,tt,ff}.lib``
     - timing models, one a corner, each written in a session of its own
   * - ``netlist/tse_engine.v``, ``netlist/tse_slice.v``
     - routed netlists with the scan chains stitched, fill and taps included
   * - ``spef/tse_engine_{ss,tt,ff}.spef``, ``spef/tse_slice_{ss,tt,ff}.spef``
     - parasitics of the routed layout, one file a corner
   * - ``sdc/{engine,slice}_{func,shift}.sdc``
     - the block constraints of each mode
   * - ``pins/engine_south_pins.txt``
     - the south-edge pin order, west to east
   * - ``eco_scripts/`` (830 MHz revision only)
     - the period patch, the ECO settings, make rules and round script, the
       layout tool's repair hook, and the record of each round

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 libraries. The
SRAMs are the kit's ``fakeram_256x128`` and ``fakeregfile_64x64`` models,
which have an abstract, a typical timing model and no layout. They are empty
cells in the GDS, and you must merge the production memories' layouts under
the same names and pins. The block constraints derate the SRAMs by 10%, and
every figure that rests on their timing is an estimate until the production
models replace them.

ASAP7's extraction rules hold one RC corner. The three SPEF files of a level
therefore hold the same wires and the same values. They are written by
OpenROAD's extraction, the one that sign-off times on.

Reading the views in
~~~~~~~~~~~~~~~~~~~~

For your floorplan and your top-level timing, read the engine as a macro.

.. code-block:: tcl

   read_lef $platform/lef/asap7_tech_1x_201209.lef
   # then the standard-cell LEFs, then the block
   read_lef lef/tse_engine.lef
   read_liberty lib/tse_engine_ss.lib

The engine's timing models already contain the slices, so you need neither
the slice views nor the SRAM models at that level. To time through the
hierarchy, read the two netlists with the cell and SRAM libraries of one
corner, link ``tse_engine``, then read the engine's parasitics and the slice's
once for each placement.

.. code-block:: tcl

   read_verilog netlist/tse_slice.v
   read_verilog netlist/tse_engine.v
   link_design tse_engine
   read_spef spef/tse_engine_ss.spef
   foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
     read_spef -path $slice spef/tse_slice_ss.spef
   }

The SDC files are the block's own constraints. They source the sign-off
command's SDC helper for ``at_mean_arrival``, which references every port
budget to the mean clock arrival at the block's registers. Outside the
project's flow you must give that helper, or define ``at_mean_arrival`` to
return ``-clock`` and its argument, which times the ports from the ideal
clock edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
   * - ``core_clk``
     - west
     - 1.25 ns, or 1.2048 ns in the 830 MHz revision
     - 10 ns
     - 36 ps, 8 ps
   * - ``noc_clk``
     - south
     - 1.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - 30 ps, 8 ps

Your clock sources must stay within these uncertainties, jitter included.
Every crossing between the two clocks is inside the block, so you need no
relation between them. The timing models carry the insertion delay of each
clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, and your
tree must balance to the block's clock pins with them. The values of the
current build are under `Build figures`_.

Resets
------

Both resets are synchronous and active low, and each is registered at the
west edge on its own clock.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - minimum length
     - arrival
   * - ``core_rst_n``
     - ``core_clk``
     - 32 ``core_clk`` cycles
     - within 50% of the core period, from a ``core_clk`` register
   * - ``noc_rst_n``
     - ``noc_clk``
     - 32 ``noc_clk`` cycles
     - within 50% of the NoC period, shared with the router

You can apply either reset alone or both, in any order and at any time.
``stat_ready`` rises within 600 ``core_clk`` cycles of the end of
``core_rst_n``. Note that ``noc_rst_n`` clears both link credit counts, so the
router must be reset with it. What you see at the ports during and after each
reset is given in Lorcha-TSE interface, Resets in traffic.

Ports and budgets
-----------------

Every input expects a driver no weaker than ``BUFx4_ASAP7_75t_R``. The delays
below are the outside share of each path, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - load
   * - ``rx_valid``, ``rx_head``, ``rx_tail``, ``rx_data``, ``tx_credit``
     - ``noc_clk``
     - input delay 0 to 350 ps
     - 50% of the period
     -
   * - ``rx_credit``, ``tx_valid``, ``tx_head``, ``tx_tail``, ``tx_data``
     - ``noc_clk``
     - output delay 0 to 400 ps
     - 50%
     - 4 fF
   * - ``stat_*``
     - ``core_clk``
     - output delay 0 to 55% of the period
     - 50%
     - 8 fF
   * - ``core_rst_n``
     - ``core_clk``
     - input delay 0 to 50%
     - 50%
     -
   * - ``noc_rst_n``
     - ``noc_clk``
     - input delay 0 to 50%
     - 50%
     -
   * - ``scan_in``, ``scan_out`` bits 0 to 197
     - ``core_clk``
     - 50%
     - 50%
     - 8 fF
   * - ``scan_in``, ``scan_out`` bits 198 to 208
     - ``noc_clk``
     - 50%
     - 50%
     - 8 fF
   * - ``scan_en``
     - both, timed on each
     - 50%
     - 50%
     -

The link budgets assume that the router registers the link on its side and
shares the block's ``noc_clk`` with skew inside those figures.

Every budget counts from the mean clock arrival of the layout that reads it.
Timed with its slices flat, the block's ``core_clk`` mean sits about 30 ps
later than the engine's own, since the slices hold most of the registers.
The layout holds the ``core_clk`` outputs (``stat_*`` and the scan outputs)
at least 40 ps past the engine's mean and meets the ``core_clk`` inputs'
setup (``core_rst_n`` and the scan inputs) 40 ps before the budget's end, so
that both readings are met (``runs/engine_port_margin.rst``); the SDC that
you receive carries the budgets of the table.

The south pins follow the router's bit order in the pin-order file, one pin a
line from west to east: ``tx_credit``, ``rx_valid``, ``rx_head``,
``rx_tail``, then ``rx_data[i]`` and ``tx_data[i]`` side by side for ``i`` from
0 to 127, then ``noc_clk``, then the pairs for 128 to 255, and last
``tx_valid``, ``tx_head``, ``tx_tail`` and ``rx_credit``. Your router must abut
the south edge with its pins opposite. The file is written from the router's
port list, and the order freezes with the netlist.

Pins
----

Every signal pin is on the south or the west edge. The north and east edges
carry none.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span (um)
   * - south
     - both links, both credits and ``noc_clk``
     - 521
     - M5
     - x = 226.46 to 525.98, at 0.576 um pitch
   * - west, beside the south strip
     - ``core_clk``, both resets, ``scan_en``, ``stat_*`` but two
       ``stat_rebuild`` bits, 256 scan pins
     - 276
     - M4 and M6
     - y = 0.77 to 54.40
   * - west, at the channel between the rows
     - 162 scan pins and two ``stat_rebuild`` bits
     - 164
     - M4 and M6
     - y = 268.29 to 279.30

The south pins are placed in the file's order and stay where they are at a
rebuild. The west pins are spread by the pin placer inside their two windows,
so a rebuild can move a west pin within its window. Always take their
positions from the delivered LEF.

Power
-----

The block has one supply, VDD and VSS. Its signals use M1 to M7, and M8 and
M9 carry power only. The LEF obstructs every layer up to M9,
so you must route no signal of yours over the block.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch
   * - M1, M2
     - rails in the strip and the channels
     - 0.018 um on the row boundaries
   * - M7
     - straps down to the slices' M6 supply pins and the rails
     - 0.544 um, VDD and VSS 0.256 um apart, pairs every 10.8 um
   * - M8
     - mesh
     - 1.6 um, 1.6 um apart, pairs every 10.8 um
   * - M9
     - mesh and the block's supply pins (70 straps a rail)
     - 1.6 um, 1.6 um apart, pairs every 10.8 um

The mesh expects bumps over the block on each rail every 43.2 um in both
directions, each with a 16 um pad on an M9 strap of its net. The VDD bumps
stand in 18 columns and the VSS bumps in 17, each VSS bump about half a
pitch east of a VDD bump, in the same 12 rows. Lorcha-TSE plan, Engine bumps
gives their positions.

The static drop limit is 3% of the supply on each rail, from the bumps to
every cell inside the block. The engine takes 2.0% of it (12.6 mV at
0.63 V) down to the slices' supply pins and each slice 1.0% (6.3 mV) inside,
because the drops of the two levels add at a slice cell. Whatever your
package and bumps add comes on top.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - 830 MHz
   * - static drop, engine, VDD and VSS (limit 2.0%)
     - 1.251% and 1.199%
     - 1.270% and 1.216%
   * - static drop, slice, VDD and VSS (limit 1.0%)
     - 0.315% and 0.369%
     - 0.327% and 0.383%
   * - power in the throughput workload, with the slices
     - 287.3 mW
     - 291.7 mW

These are the figures of the sign-off runs of release 1.3 (run release-1.3
on the build of commit 5a7be7f). Release 1.0 drew 440.4 and 450.4 mW, with
drops of up to 1.988%; the SRAMs' own clock gates make the difference.

Scan
----

The block has full scan with clock gating. ``scan_in`` and ``scan_out`` are
209 bits wide, and no chain mixes the two clocks, which is why the chains need
no lockup latches.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
   * - ``22*s`` to ``22*s+21``
     - the 22 chains of slice ``s``
     - ``core_clk``
   * - 176 to 197
     - 22 engine chains
     - ``core_clk``
   * - 198 to 208
     - 11 engine chains
     - ``noc_clk``

To shift, set ``scan_en`` to 1 and pulse both clocks at 100 MHz. The clock
gates take ``scan_en`` on their test enable, so every gated register shifts.
Capture uses the functional timing, and no separate capture mode is
constrained. Each slice chain passes one engine register on ``core_clk`` on
the way in and one on the way out, which are plain flops that shift in every
mode. A slice chain is therefore two flops longer at the engine's pins than
inside the slice. Every chain holds at most 500 flops, and the lengths of the
current build are under `Build figures`_.

The 830 MHz revision
--------------------

The revision changes only the core period of the ``func`` constraints at both
levels, from 1.25 ns to 1.2048 ns. The ``shift`` constraints, ``noc_clk`` and
every port budget are unchanged. One ECO round is run on a copy of each
routed level, the slice first. It may resize cells, swap their threshold
voltage, add buffers and move cells, on at most 3% of the level's cells. The
sign-off run of each level checks that the ports, logic, pins, pin order and
outline are those of the base.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells changed in the round
     - 424 added, 28 resized (0.90%)
     - 171 added, 130 resized, 4 moved (0.64%)
   * - setup at SS, both modes
     - +16.9 ps (base +25.9 ps)
     - +97.3 ps (base +101.7 ps)
   * - hold at FF, both modes
     - +10.1 ps (base +5.4 ps)
     - +8.4 ps (base +1.0 ps)

These figures come from the sign-off runs of release 1.3's 830 MHz revision
(run release-1.3, commit 5a7be7f, 8 threads). The round times the layout on
OpenROAD's extraction as well as its own, and lowers each input's hold
budget in its repair by what its own extraction reads better there, up to
35.9 ps at the engine's scan inputs. The slice's revision was proved
equal to the RTL and the engine's to its base netlist. The engine's timing
models of the revision are written on the slice's views of the revision.

Build figures
-------------

The figures below come from the release build (run release-1.3, commit
5a7be7f, 8 threads). Insertion delays are those of a rising clock edge at
20 ps of input transition (the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables), read from the Liberty views of the 830 MHz
revision, whose clock trees are the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion delay, engine, min and max
     - 662 and 803 ps
     - 488 and 608 ps
     - 386 and 493 ps
   * - ``noc_clk`` insertion delay, engine, min and max
     - 343 and 400 ps
     - 245 and 289 ps
     - 189 and 225 ps
   * - ``core_clk`` insertion delay, slice, min and max
     - 163 and 251 ps
     - 123 and 195 ps
     - 100 and 162 ps

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - engine outline
     - 797.04 x 498.15 um (1.60 to 1)
   * - cells of the slice
     - 44,591, of which 1,225 are hold buffers
   * - cells of the engine, without its slices
     - 43,507, of which 2,186 are hold buffers
   * - cells of the whole block
     - 400,235
   * - slice chains
     - 22 chains of 469 or 470 flops
   * - ECO round, slice and engine
     - slice 452 cells changed (0.90%), engine 305 (0.64%)

Cells are counted in the final DEF without fill, decap and tap cells and
without the macros (``make check-targets``).

Known limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - figure
   * - intersect throughput
     - against 3,600 input items per 1,000 cycles, four slices answering
       intersects of 32 retained hashes reach 3,200 at 800 MHz and 3,133 at
       830 MHz in slices 0 to 3, and 2,612 at either clock in slices 4 to 7.
       In the south row the egress FIFO's one record a core cycle binds, and
       the link's packet format caps replies of 32 matches at 3,333. The
       north row's egress credit loop is two cycles longer.
   * - union hashes that share their low bits
     - the first slot and the stride come from hash bits 18:0, so such hashes
       share one probe sequence. 960 that share their low 16 bits take about
       60,000 core cycles to insert and 13,700 to rebuild, and 960 that share
       all of bits 18:0 about 234,000 and 68,600, while the engine waits behind
       the slice. The interface's hash of update keys does not produce such
       sets.
   * - cells of the whole block
     - 400,235 against about 208,000 in the requirements, 1.92 times the
       figure. The slices hold 356,728 of them, and the engine holds 14,589
       repair and port buffers, most of them on the spine's wires to the slice
       pins and in the collector.
   * - hold and repair buffers
     - slice 1,225 hold buffers against 700 (830 MHz: 1,649), engine 2,186
       against 1,900 (830 MHz: 2,357), engine repair and port buffers
       14,589 against 11,200 in both revisions
   * - hold margins
     - the slice's hold at FF is +5.4 ps and the engine's +1.0 ps at
       sign-off; timed flat, the block's worst hold is +5.4 ps.
   * - rebuild of a set whose select needs a third pass
     - 1,117 to 1,174 core cycles against the 1,100 of a rebuild. Uniform
       hashes almost never need one, and a set of them under a theta just
       above 1.5 times a power of two that did in release 1.2 now takes two
       passes.
   * - SRAMs
     - abstract and typical timing model only, derated by 10%, and no layout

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
     - the 16-record ingress FIFO, which covers a link loop of about 13
       ``noc_clk`` cycles only with that latency
   * - the router against the south edge, with the link registered on its
       side
     - the link port budgets
   * - at most 31 egress credits that the block has not yet spent
     - the block's egress credit count
   * - ``core_clk`` and ``noc_clk`` within the stated uncertainty, and your
       tree balanced to the block's clock pins
     - setup and hold at the ports
   * - ``core_rst_n`` from a ``core_clk`` register, ``noc_rst_n`` shared with
       the router
     - the reset behaviour in Lorcha-TSE interface
   * - bumps over the block feeding its M8 and M9 mesh
     - the static drop limit
   * - the production SRAM layouts and models under the ``fakeram_256x128``
       and ``fakeregfile_64x64`` names
     - the final GDS and timing
   * - a scan controller for 100 MHz shift on both clocks
     - scan test
