Release 1.0: make signoff on a clean clone
==========================================

``make signoff`` ran on a clean clone of commit 6384747, with ``build/`` empty,
at 8 threads. It rebuilt both levels to GDS, the 830 MHz ECO round of each
level and the views, then ran the sign-off command on both revisions of both
levels (the slices first, two runs side by side, each with ``--record``), and
the own checks. It took 7,961 s (2 h 13 min).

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
     - +60.9 ps
     - +16.6 ps
     - 441.7 mW
   * - engine, 1.2048 ns
     - SIGNOFF OPEN, 29 checks pass, open on ``frozen`` (tool row)
     - +50.3 ps
     - +16.6 ps
     - 451.8 mW

Own checks. ``simulation-checks`` passed (scan shift through all 22 slice
chains and every engine chain, and the four-state reset check of both
levels). Flat timing passed in both modes at SS and FF: setup +48.5 ps at
1.25 ns and +18.0 ps at 1.2048 ns, hold +5.7 ps, port register offset 37.5 ps
at SS and 45.5 ps at FF against 62.5 ps (60.2 ps at 1.2048 ns). Every target
of ``check-targets`` passed, the block at 390,609 cells against the corrected
plan of 388,000. The slice's ECO netlist was proved equal to the RTL, and
``eco-frozen-engine`` held the engine's two layouts equal. ``layout-checks``
and ``eco-checks`` still ended in failure, on one line each::

  FAIL  pending row targets-cells covers nothing that fails: remove it

The run closed the block-cell and flat-timing items, whose rows were still
listed. Commit 4008084 removed both rows, and ``make layout-checks
eco-checks`` was run again in the same build; its result is in the README's
status.

Worst paths at sign-off::

  slice, func, SS setup +50.9 ps: scan_in[15] -> record_data[161]
  slice, func, FF hold +3.6 ps: scan_in[6] -> u_ingress.g_record[1].data_value[28]
  slice, 830, SS setup +19.3 ps: u_rebuild.candidate_index[1] -> u_rebuild.candidate_less[4]
  engine, func, SS setup +60.9 ps: noc_rst_n -> u_egress_fifo.read_gray[1] (noc_clk)
  engine, func, FF hold +16.6 ps: scan_in[139] -> slice_scan_in[139]
  engine, 830, SS setup +50.3 ps: scan_in[136] -> slice_scan_in[136]

Cells: slice 41,907, engine 55,353 with 10,315 hold buffers (mostly in the
collector, the ingress FIFO and the link receiver), block 390,609. The
engine's hold buffers are not gone: the branch-stitched chains removed the
slice-to-engine hold buffers, but shift and data paths between branches and
to the ``noc_clk`` tree still carry them.
