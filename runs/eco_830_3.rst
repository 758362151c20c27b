830 MHz revision: the round on the base with the tree-ordered chains
====================================================================

``make eco`` ran one round on a copy of each routed level of the release
build (``runs/release_1_0.rst``, commit ecbd830, 8 threads), with the
scripts and settings of ``runs/eco_830_2.rst`` unchanged. The figures before
and after are the layout tool's, on its own extraction, at 1.2048 ns (``eco
start`` and ``eco final`` in the round's log); the verdicts are the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells added, resized, moved
     - 0, 0, 0
     - 0, 41 (32 to a smaller size, 9 to another threshold voltage), 0
   * - share of the level's cells
     - 0% of 47,676
     - 0.08% of 51,430
   * - setup WNS at SS, before and after
     - +8.8 and +8.5 ps
     - +22.7 and +47.3 ps
   * - setup TNS at SS
     - 0 and 0
     - 0 and 0
   * - hold WNS at FF, before and after
     - +8.0 and +8.0 ps
     - +6.4 and +6.4 ps
   * - SLVT share, after
     - 5.7% (2,403 of 41,907)
     - 8.3% (3,939 of 47,180)
   * - equivalence
     - equal to the RTL (``make eco-equivalence-slice``, exit 0); the command's ``equiv`` passes
     - equal to the routed base engine (``make eco-equivalence-engine``, exit 0, 79 s, on the trial build of 8a2486a, whose layouts equal this build's); the command's ``equiv`` passes
   * - sign-off, setup at SS and hold at FF
     - +19.3 and +3.6 ps
     - +60.8 and +6.7 ps
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - SIGNOFF PASS, 30 checks, ``frozen`` and DRC included

The slice's round was taken back for too little gain, as in round 2, and
its layout is the base's. The engine's base now starts 22.7 ps above the new
period, under the round's 45 ps aim, so the round resized 41 cells. Its DEF
then differs from the base's, and the command's ``frozen`` check judged it
and passed its 9 items (ports, logic, pins, pin order, outline, clock tree
and the M8, V8 and M9 layers). The ``engine_830:frozen`` tool row and its
stand-in, ``make eco-frozen-engine``, are therefore gone. The row was also
tried again on the layouts of round 2 with the command at version 1.6d, and
drew the same refusal ("frozen.start is the final layout itself").

The engine's own proof now compares the round's netlist with the routed base
netlist, which differs from it only by the resized cells; the proof against
the RTL had ended undecided at 2,407 s on round 1. A copy of the round's
netlist with one ``AND2x2`` turned into an ``OR2x2`` was found not
equivalent (exit 1), so the proof is seen to fail on a bad input.
