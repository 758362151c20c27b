830 MHz revision: the round on the closed base
==============================================

The base revision was closed again with the lookup queue, the reply overlap,
the new abort flit, the 1.60:1 engine outline and the engine's own core clock
trunk. ``make eco`` then ran one round on a copy of each routed level, the
slice first, with the scripts and settings of the first round
(``runs/eco_830_1.rst``). The setup aim at the engine was raised to 45 ps
above the new period, because sign-off had read the routed engine 37 ps
below the layout tool at 1.25 ns. Both rounds ran in the release build
(``make signoff`` on a clean clone of commit 6384747, 8 threads).

Round 2
-------

The figures before and after are the layout tool's, on its own extraction,
at 1.2048 ns (``eco start`` and ``eco final`` in the round's log).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells added, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - share of the level's cells
     - 0% of 47,676
     - 0% of 59,603
   * - setup WNS at SS, before and after
     - +8.8 and +8.5 ps
     - +46.2 and +46.1 ps
   * - setup TNS at SS
     - 0 and 0
     - 0 and 0
   * - hold WNS at FF, before and after
     - +8.0 and +8.0 ps
     - +21.1 and +21.1 ps
   * - SLVT share
     - 5.7% (2,403 of 41,907)
     - 12.8% (7,069 of 55,353)
   * - netlist against the base
     - equal (``cmp`` of ``final.v``)
     - equal (``cmp`` of ``final.v``)
   * - equivalence
     - equivalent to the RTL (``make eco-equivalence-slice``, exit 0), and the command's ``equiv`` passes
     - the command's ``equiv`` passes; the own proof is not run, see below
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - SIGNOFF OPEN on ``frozen`` alone (tool row), 29 checks pass, DRC included

The slice's repair found 16 endpoints short of its 15 ps aim, tried one
round and took it back, because timed in full it ended worse than it began::

  [INFO RSZ-9930] The repair is taken back (WNS 8.562, TNS -52.1, area +0.0%): timed in full, it ended worse than it began.
  [INFO RCX-0912] Round 1 undone: too little gain.

Its layout is therefore the base's in every cell. The DEF that the round
writes differs from the base's in its text, so the command's ``frozen`` check
judged it and passed all six items (ports, logic, pins, pin order, outline
and clock tree). The engine met its 45 ps aim at the start, changed nothing,
and wrote a DEF equal to the base's byte for byte. The command then refuses
``frozen`` ("frozen.start is the final layout itself"). A copy of the base
DEF at another path drew the same refusal, and the same copy with one comment
line added passed all items, so the refusal follows equal contents and not a
configuration that names one file twice. The item stays a ``tool:`` row, and
``make eco-frozen-engine`` holds the two layouts equal in its place.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 1.25 ns
     - slice, 1.2048 ns
     - engine, 1.25 ns
     - engine, 1.2048 ns
   * - setup, SS, both modes
     - +50.9 ps
     - +19.3 ps
     - +60.9 ps
     - +50.3 ps
   * - hold, FF, both modes
     - +3.6 ps
     - +3.6 ps
     - +16.6 ps
     - +16.6 ps
   * - power in the workload
     - 53.7 mW
     - 54.9 mW
     - 441.7 mW
     - 451.8 mW

Not checked
-----------

The own equivalence proof of the engine's netlist (``make
eco-equivalence-engine``) was not part of the run. On the first round's
netlist it ended undecided after 2,407 s of its 3,600 s budget, which counts
as a failure, and this round's netlist is the base's. No second round was
needed, since both levels meet the 1.2048 ns period at sign-off.
