Release 1.3: sign-off of the five-bit first pass
================================================

Release 1.3 changes one unit of release 1.2: the rebuild's select bins its
first pass on the five bits from theta's leading one into 32 bins
(4ef0525, ``runs/rebuild_third_pass.rst``). The slice's sign-off also runs
``tb/slice_ports_tb.sv`` as an extra bench (5a7be7f). ``make
signoff-layouts`` built both levels and both revisions on commit 5a7be7f,
with ``build/`` holding the stages of an earlier build, in 638 s at 8
threads. A scratch clone of the same RTL, whose stages were all new, built
the same DEFs and netlists of both levels and both revisions byte for byte
(its flow also held the late-leaf limit of d5f41b5, which moved no register
on this layout).

The four runs then ran on that build, each with ``RECORD=1``: the two
slices side by side from 04:26 UTC on 2026-12-26, the base engine from
05:20, beside the slices' last checks, and the 830 MHz engine from 05:25,
once the slices had passed, so that each engine run found its slice's run
of the present GDS.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power
     - static drop VDD, VSS
   * - slice, 1.25 ns
     - SIGNOFF PASS, 28 checks
     - +25.9 ps
     - +5.4 ps
     - 34.58 mW
     - 0.315%, 0.369%
   * - slice, 1.2048 ns
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - +16.9 ps
     - +10.1 ps
     - 35.08 mW
     - 0.327%, 0.383%
   * - engine, 1.25 ns
     - SIGNOFF PASS, 29 checks
     - +101.7 ps
     - +1.0 ps
     - 287.29 mW
     - 1.251%, 1.199%
   * - engine, 1.2048 ns
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``levels`` included
     - +97.3 ps
     - +8.4 ps
     - 291.70 mW
     - 1.270%, 1.216%

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slice_830: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS engine_830: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's mutants check counted 27 of 30 over all modules and 19 of 20 in
control logic with the extra bench, and 26 of 30 (86.7%) and 19 of 20 by the
slice's own bench alone, which is what binds at a release. The extra bench
catches mutant 17 (``egr_end`` kept through reset), which the engine's bench
cannot see. Survivors 1, 13 and 23 are those of release 1.2's draw
(``runs/bench_checks.rst``), and 97 is ``mode_rebuild`` written at a clear,
the same mutant as release 1.2's 98.

The 830 MHz round
-----------------

.. code-block:: text

   slice:  eco port hold margins: 282 inputs, the largest 1.7 ps at ing_data[154]
           eco changes: 424 added, 0 removed, 28 resized, 0 moved, 0.90% of 50360 cells
           eco final open extraction setup_wns_ps 17.0 hold_wns_ps 9.8
   engine: eco port hold margins: 434 inputs, the largest 35.9 ps at scan_in[173]
           eco changes: 171 added, 0 removed, 130 resized, 4 moved, 0.64% of 47757 cells
           eco final open extraction setup_wns_ps 57.3 hold_wns_ps 8.4

Own checks
----------

``make simulation-checks`` passed: the scan shift through all 22 slice
chains (10,336 flops, longest 470) and all 209 engine chains (97,579 flops,
longest 487), and the four-state reset check of both levels' RTL and
netlists. Flat timing (``make flat-timing``) read setup +59.7 ps at SS and
hold +5.4 ps at FF, with a port register offset of 43.3 ps at SS and
50.8 ps at FF against 62.5 ps; on the 830 MHz revision +28.9 ps and
+8.4 ps, with the same offsets against 60.2 ps. The steps of ``make
eco-checks`` other than its targets ran one by one and passed: the scan
shift of both levels' 830 MHz netlists and both equivalence proofs, which
ended "equivalent (exit 0)". ``make check-targets`` of both revisions ended with 0 failures, its open rows on their pending keys (targets-cells, targets-hold-slice, targets-hold-engine and targets-repair-engine, and their 830 MHz rows).

The flow's own figures at the end of each stage, for the record:

.. code-block:: text

   slice:  cts setup_wns_ps 6.7 hold_wns_ps 6.5; routed 11.1 / -3.5; repaired 10.4 / 6.7; final 25.0 / 5.4
   engine: cts setup_wns_ps -39.9 hold_wns_ps 7.7; routed -47.2 / -19.3; repaired 28.8 / -0.5; final 37.0 / 8.4

Attempts on the way
-------------------

The first layout of this round carried the four-group select of f775f28.
Its slice failed sign-off on ``mutants`` (25 of 30) and on ``clocks``, with
four SRAM writers 67.9 ps past the mean clock arrival against 62.5 ps, and
``make ci-slice`` failed its chains (606 flops against 500) and its
utilisation (56.1% against 52%). That select was taken out (e288f8d), and the
tree step's limit for late SRAM writers (d5f41b5), which mended the clock
rule on that layout, was reverted with it (731e77c). With the RTL of
release 1.2 back, ``make signoff-layouts`` gave the engine DEF, netlist and
slice views that release 1.2's sign-off had judged, byte for byte, and the
same ECO rounds.
