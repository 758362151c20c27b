830 MHz revision: first ECO round
=================================

The 830 MHz revision starts from the signed-off base layouts, slice-route-3
and engine-route-3, rebuilt on commit 6abd168. ``make eco`` copies the
constraints, design files and layout scripts into ``build/eco-830/``, applies
``eco/830/period.patch`` (the core period at 1.2048 ns in ``func``, and the
design files' period and target), and runs ``flow/eco.tcl`` on a copy of each
routed level, the slice first. The round takes the fill out, extracts the
wires, repairs setup to 15 ps above the new period and hold to 5 ps, routes
the changed nets again, counts what changed against the start, fills the rows
and writes the level. The engine's round reads the repaired slice's views, and
its GDS merges the repaired slice.

Start
-----

At 1.2048 ns, on the layout tool's extraction:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
   * - slice
     - +12.2 ps, first hash multiplier into ``u_hash.stage2_mixed``
     - +6.1 ps
   * - engine
     - +19.4 ps
     - +7.4 ps

Round 1
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells added
     - 26 hold buffers
     - 0
   * - cells resized or swapped in Vt
     - 26
     - 0
   * - cells moved
     - 1
     - 0
   * - share of the level's cells (at most 3%)
     - 0.11% of 47,990
     - 0
   * - nets routed again (sign-off's count)
     - 118
     - none (the layout equals the base)
   * - router violations after the round
     - 0
     - 0
   * - setup / hold after the round (layout tool)
     - +22.2 / +9.2 ps
     - +19.4 / +7.4 ps

The slice's setup repair resized four cells, one of them to a faster Vt, and
the hold repair then added 26 buffers; sign-off counts 26 cells resized in
all. The worst path after the round is the rebuild unit's candidate compare
(+21.8 ps). The engine met both margins at the
start, so its round changed nothing, and its layout differs from the base only
in the slice views that it reads and the slice layout in its GDS. The share
counts every cell but fill, taps included; ``flow/eco.tcl`` stops with an
error above 3%, which was seen once with the limit set to 0.01%.

Sign-off
--------

``signoff run signoff/slice_830.toml`` (full, ``--record``) ended in SIGNOFF
PASS with 29 checks, ``frozen`` among them (ports, logic, pins, pin order and
outline unchanged):

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.25 ns
     - 830 MHz, 1.2048 ns
   * - setup, SS, both modes
     - +38.8 ps
     - +17.8 ps
   * - hold, FF, both modes
     - +9.0 ps
     - +9.0 ps
   * - power in the workload
     - 53.7 mW
     - 54.9 mW
   * - cell area
     - 7,117.2 um2
     - 7,119.2 um2

The same configuration's first run, without ``--record``, had given the same
figures and failed only the record of them.

``signoff run signoff/engine_830.toml`` (full, ``--record``) passed 29
checks, DRC included, and ended in SIGNOFF OPEN on ``frozen`` alone:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.25 ns
     - 830 MHz, 1.2048 ns
   * - setup, SS, both modes
     - +56.6 ps
     - +35.5 ps
   * - hold, FF, both modes
     - +5.8 ps
     - +5.8 ps
   * - power in the workload, with the slices
     - 439.0 mW
     - 449.1 mW
   * - static drop, VDD and VSS
     - 1.83% and 1.95%
     - 1.87% and 2.00%

The engine's configuration names the base engine's layout as the start of
``frozen`` like the slice's. Since the round changed nothing, the command
stops that check with "frozen.start is the final layout itself" instead of
judging it. It stays open as a ``tool:`` row, and ``make eco-frozen-engine``,
which holds the two layouts equal byte for byte, stands in. That check was seen
to fail on a copy of the revision's DEF with its design renamed.

Own checks
----------

``make eco-checks`` on the netlists and parasitics of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, slice and engine
     - pass, 22 and 209 chains
   * - targets (utilisation, channels, pins, SLVT, drop)
     - pass; cells 390,457 for the whole block, open as in the base
   * - flat timing, setup at SS and hold at FF
     - +31.9 ps and +2.5 ps
   * - flat timing, port register offset at SS
     - 67.3 ps against 60.2 ps (5% of 1.2048 ns), open:
       ``u_spine_stage.g_item[2].item_data[64]``, as in the base
   * - the engine's layout against its start
     - equal
