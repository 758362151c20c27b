830 MHz revision of release 1.1
===============================

``make eco`` ran one round on a copy of each routed level of the release 1.1
base (commit 0018cc3, 8 threads): the slice with its SRAM clock gates
and the engine with the 1.1 hold and slew settings
(``runs/buffer_recovery_1_1.rst``). The period patch, the ECO settings and
the scripts of ``runs/eco_830_2.rst`` are unchanged. The figures before and
after are the layout tool's, on its own extraction, at 1.2048 ns (``eco
start`` and ``eco final`` in the round's log; the engine's include the flow's
40 ps port margin). The verdicts are the sign-off command's, from the release
1.1 run (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells added, resized, moved
     - 253, 36, 1
     - 31, 109, 6
   * - share of the level's cells
     - 0.60% of 48,045
     - 0.30% of 49,120
   * - setup WNS at SS, before and after
     - -21.4 and +15.7 ps
     - -3.3 and +42.3 ps
   * - hold WNS at FF, before and after
     - +6.0 and +10.1 ps
     - +12.6 and +12.6 ps
   * - equivalence
     - equal to the RTL (``make eco-equivalence-slice``, exit 0)
     - equal to the routed base engine (``make eco-equivalence-engine``, exit 0)
   * - sign-off, setup at SS and hold at FF
     - +26.3 and +2.1 ps
     - +81.2 and +12.0 ps
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``record`` included
     - SIGNOFF PASS, 31 checks, ``frozen``, DRC and ``record`` included

The slice's base misses the new period by 21.4 ps in the flow's view, where
release 1.0's met it, since the SRAMs' write registers are clocked one buffer
later and the SRAM clock gates take part of the SRAMs' lead. The round added
253 cells, all of them hold buffers (1,317 in the revision against 1,064 in
the base), and resized 36 cells; which setup moves called for them was not
traced. The engine's round resized 109 cells and
added 31 buffers. The slice's port registers stand 54.5 ps past their mean
clock arrival at SS in the flow's view, against 60.2 ps at 1.2048 ns.

The cell counts of the first two rows are the round's own, with fill, decap
and tap cells.
