Release 1.0: make signoff on a clean clone
==========================================

``make signoff`` ran on a clean clone of commit 12b441b, with ``build/``
empty, at 8 threads (``THREADS=8``). It rebuilt both levels to GDS, the
830 MHz ECO round of each level and the views, then ran the sign-off command
on both revisions of both levels (the slices first, two runs side by side,
each with ``--record``), and the own checks. It started at 17:27:54 UTC on
2026-12-24 and took 7,605 s (2 h 7 min), and ended with "signoff: every
level and every own check passed". The engine's flow times its core_clk
ports as flat timing reads them in this build
(``runs/engine_port_margin.rst``); the slice's layout is byte for byte that
of the earlier release run at ecbd830 below.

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
     - +80.1 ps
     - +18.0 ps
     - 440.4 mW
   * - engine, 1.2048 ns
     - SIGNOFF PASS, 30 checks, ``frozen`` and DRC included
     - +86.5 ps
     - +18.0 ps
     - 450.4 mW

Own checks, all passed:

* ``simulation-checks``: the scan shift through all 22 slice chains
  (longest 456 flops) and all 209 engine chains (longest 458), and the
  four-state reset check of both levels.
* ``layout-checks``: every target of ``check-targets`` (utilisation 50.2%,
  channels 11.664 um, pin sides and order, SLVT share slice 5.7% and engine
  8.1%, the block at 381,983 cells against the corrected plan of 388,000,
  static drop slice 0.375% and 0.363%, engine 1.945% and 1.861%) and flat
  timing at 1.25 ns.
* ``eco-checks``: the same targets on the revision (static drop slice
  0.387% and 0.377%, engine 1.988% and 1.903%), flat timing at 1.2048 ns,
  the scan shift of both levels, and both ECO proofs (slice against its RTL,
  engine against its routed base netlist, each "equivalent (exit 0)").

Flat timing, from ``check_targets.py flat``::

  1.25 ns   func SS worst setup slack     58.6 ps   at least 0 ps     pass
  1.25 ns   func FF worst hold slack       8.1 ps   at least 0 ps     pass
  1.25 ns   func SS port register offset  45.6 ps   at most 62.5 ps   pass
  1.25 ns   func FF port register offset  45.7 ps   at most 62.5 ps   pass
  1.2048 ns func SS worst setup slack     18.0 ps   at least 0 ps     pass
  1.2048 ns func FF worst hold slack       8.1 ps   at least 0 ps     pass
  1.2048 ns func SS port register offset  45.6 ps   at most 60.2 ps   pass
  1.2048 ns func FF port register offset  45.7 ps   at most 60.2 ps   pass

The shift mode reads the same hold and offsets, and setup +159.2 ps.

Worst paths at sign-off::

  slice, func, SS setup +50.9 ps: scan_in[15] -> record_data[161]
  slice, func, FF hold +3.6 ps: scan_in[6] -> u_ingress.g_record[1].data_value[28]
  slice, 830, SS setup +19.3 ps: u_rebuild.candidate_index[1] -> u_rebuild.candidate_less[4]
  engine, func, SS setup +80.1 ps: scan_in[95] -> slice_scan_in[95]
  engine, func, FF hold +18.0 ps: u_dispatch.spine_data[144] -> u_spine_stage.record_out_n[144]
  engine, 830, SS setup +86.5 ps: u_egress_fifo.read_pointer[0] -> u_noc_tx.credits[2]

Cells: slice 41,907 with 1,400 hold buffers, engine 46,727 with 3,816 hold
buffers, block 381,983. The 830 MHz round resized 240 engine cells (0.47%)
and changed none in the slice (``runs/eco_830_4.rst``).

Earlier release run at ecbd830
------------------------------

``make signoff`` on a clean clone of commit ecbd830 took 6,797 s. It ended
in SIGNOFF PASS for both levels at both periods, with the same slice
figures as above and the engine at +66.4 ps and +6.7 ps (1.25 ns) and
+60.8 ps and +6.7 ps (1.2048 ns, 41 cells resized, ``runs/eco_830_3.rst``).
Its own checks passed but for flat timing, whose hold at FF read -1.0 ps in
both modes on ``scan_out_stage[5]`` to the ``scan_out[5]`` pin, so
``layout-checks`` and ``eco-checks`` failed on that item. The engine then
held 47,180 cells with 3,290 hold buffers. The cause and the change are in
``runs/engine_port_margin.rst``; the run above is the one that closes it.

First release run
-----------------

An earlier ``make signoff`` on a clean clone of commit 6384747 took 7,961 s.
It signed off the slice at both periods and the engine at 1.25 ns (setup
+60.9 ps, hold +16.6 ps); the 830 MHz engine ended OPEN on the ``frozen``
tool row, since its ECO round changed nothing. Its own checks failed only
on two pending rows that the run had closed. That engine held 55,353 cells
with 10,315 hold buffers, most of them on shift paths between leaves of the
clock tree, which the chain order of ``runs/engine_scan_order.rst`` removed.
