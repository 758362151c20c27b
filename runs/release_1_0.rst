Release 1.0: make signoff on a clean clone
==========================================

``make signoff`` ran on a clean clone of commit ecbd830, with ``build/``
empty, at 8 threads (``THREADS=8``). It rebuilt both levels to GDS, the
830 MHz ECO round of each level and the views, then ran the sign-off command
on both revisions of both levels (the slices first, two runs side by side,
each with ``--record``), and the own checks. It started at 13:06:58 UTC on
2026-12-24 and took 6,797 s (1 h 53 min). The engine's chains follow its
clock tree in this build (``runs/engine_scan_order.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power
   * - slice, 1.25 ns
     - SIGNOFF PASS, 28 checks
     - +50.9 ps
     - +3.6 ps
     - 53.7 mW
   * - slice, 1.2048 ns
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - +19.3 ps
     - +3.6 ps
     - 54.9 mW
   * - engine, 1.25 ns
     - SIGNOFF PASS, 29 checks, DRC included
     - +66.4 ps
     - +6.7 ps
     - 441.1 mW
   * - engine, 1.2048 ns
     - SIGNOFF PASS, 30 checks, ``frozen`` and DRC included
     - +60.8 ps
     - +6.7 ps
     - 451.1 mW

Own checks. ``simulation-checks`` passed: the scan shift through all 22
slice chains (longest 456 flops) and all 209 engine chains (longest 462),
and the four-state reset check of both levels. Every target of
``check-targets`` passed, at both revisions: utilisation, channels
(11.664 um), pin sides and order, SLVT share (slice 5.7%, engine 8.3%), the
block at 382,436 cells against the corrected plan of 388,000, and the static
drop (slice 0.375% and 0.363%, engine 1.945% and 1.861%). The slice ECO's
equivalence proof passed.

``layout-checks`` and ``eco-checks`` failed, each on flat timing alone::

  func FF worst hold slack             -1.0 ps     at least 0 ps     FAIL
  shift FF worst hold slack            -1.0 ps     at least 0 ps     FAIL

Flat timing's other figures were met: setup +47.1 ps at SS, port register
offset 32.5 ps at SS and 41.7 ps at FF against 62.5 ps (60.2 ps at
1.2048 ns), boundary spread 47.9 and 59.1 ps. The failing path runs from
``scan_out_stage[5]`` to the ``scan_out[5]`` pin. Flat timing takes the
pin's output budget against the clock of a register inside a slice (the
reference pin, 506.4 ps at FF, less 19.7 ps of common path), while the
stage register launches at 411.8 ps and reaches the pin 82 ps later. The
engine's own run reads the hold of every output at +46.6 ps or more, so the
gap lies in where the two runs put the budget's reference, not in the
engine's own hold repair. In the first release run the worst such path,
``scan_out_stage[91]`` to ``scan_out[91]``, read +5.7 ps with its stage
register clocked at 441.9 ps against a reference at 510.7 ps; here the stage
register of ``scan_out[5]`` is clocked at 411.8 ps against 506.4 ps, about
30 ps earlier. The stage registers' leaves therefore moved against the
slices' registers between the two layouts; which step moved them was not
traced in this session. Holding the scan output pins' hold in the engine
against the slices' register arrivals, as flat timing reads them, would
cover it at its cause. The item is listed in ``signoff/pending``
(``flat-timing``).

The engine's ECO netlist was proved equal to the base engine's routed
netlist (``make eco-equivalence-engine``, equivalent in 79 s). That proof ran
in the trial build of commit 8a2486a, whose base and ECO layouts are equal
byte for byte to this run's, and was added to ``eco-checks`` after this run,
at commit 9611fb5.

Worst paths at sign-off::

  slice, func, SS setup +50.9 ps: scan_in[15] -> record_data[161]
  slice, func, FF hold +3.6 ps: scan_in[6] -> u_ingress.g_record[1].data_value[28]
  slice, 830, SS setup +19.3 ps: u_rebuild.candidate_index[1] -> u_rebuild.candidate_less[4]
  engine, func, SS setup +66.4 ps: scan_in[97] -> slice_scan_in[97]
  engine, func, FF hold +6.7 ps: u_noc_rx.dropping -> u_noc_rx.header_group[0] (SI)
  engine, 830, SS setup +60.8 ps: scan_in[138] -> slice_scan_in[138]
  engine, shift, SS setup +177.6 ps: u_egress_fifo.g_entry[2].entry[20] -> u_noc_tx.credits[2]

Cells: slice 41,907 with 1,400 hold buffers, engine 47,180 with 3,290 hold
buffers, block 382,436. The 830 MHz round resized 41 engine cells (0.08%)
and changed none in the slice (``runs/eco_830_3.rst``).

First release run
-----------------

An earlier ``make signoff`` on a clean clone of commit 6384747 took 7,961 s.
It signed off the slice at both periods and the engine at 1.25 ns (setup
+60.9 ps, hold +16.6 ps); the 830 MHz engine ended OPEN on the ``frozen``
tool row, since its ECO round changed nothing. Its own checks failed only
on two pending rows that the run had closed. That engine held 55,353 cells
with 10,315 hold buffers, most of them on shift paths between leaves of the
clock tree, which the chain order of ``runs/engine_scan_order.rst`` removed.
