830 MHz revision: the round on the base with the port margin
============================================================

``make eco`` ran one round on a copy of each routed level of the release
build of commit 12b441b (``runs/release_1_0.rst``, 8 threads), whose engine
times its core_clk ports as flat timing reads them
(``runs/engine_port_margin.rst``). The scripts and settings of
``runs/eco_830_2.rst`` are unchanged. The figures before and after are the
layout tool's, on its own extraction, at 1.2048 ns (``eco start`` and
``eco final`` in the round's log; the engine's include the flow's 40 ps port
margin); the verdicts are the sign-off command's, from the same release run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells added, resized, moved
     - 0, 0, 0
     - 0, 240, 0
   * - share of the level's cells
     - 0% of 47,676
     - 0.47% of 50,977
   * - setup WNS at SS, before and after
     - +8.8 and +8.5 ps
     - +3.9 and +46.1 ps
   * - setup TNS at SS, before and after
     - 0 and 0
     - 0 and 0
   * - hold WNS at FF, before and after
     - +8.0 and +8.0 ps
     - +20.1 and +20.0 ps
   * - SLVT share, after (``make eco-checks``)
     - 5.7% (2,403 of 41,907)
     - 8.1% (3,772 of 46,727)
   * - equivalence
     - equal to the RTL (``make eco-equivalence-slice``, exit 0); the command's ``equiv`` passes
     - equal to the routed base engine (``make eco-equivalence-engine``, exit 0); the command's ``equiv`` passes
   * - sign-off, setup at SS and hold at FF
     - +19.3 and +3.6 ps
     - +86.5 and +18.0 ps
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - SIGNOFF PASS, 30 checks, ``frozen`` and DRC included

The slice's round was taken back, as in rounds 2 and 3 ("timed in full, it
ended worse than it began": WNS 8.562 ps, TNS -52.1 ps in the tool's own
aim), so its layout is the base's. The engine's base starts 3.9 ps above the
new period in the flow's view, which counts the 40 ps port margin, and the
round resized 240 cells to bring it to +46.1 ps. Its sign-off setup at
1.2048 ns (+86.5 ps, ``u_egress_fifo.read_pointer[0]`` to
``u_noc_tx.credits[2]``) reads above the base's at 1.25 ns (+80.1 ps,
``scan_in[95]`` to ``slice_scan_in[95]``): the base's scan input paths no
longer bind after the round. Which of the 240 resized cells moved them was
not traced. Flat timing of the revision
(``make eco-checks``) reads setup +18.0 ps, hold +8.1 ps and a port register
offset of 45.6 ps at SS and 45.7 ps at FF against 60.2 ps.

The cell counts of the first two rows are the round's own, with fill, decap
and tap cells; the SLVT row counts without them, as ``make check-targets``
does.
