Rebuild time: a new first slot, tried and backed out
=====================================================

``make bench-rebuild-time`` rebuilds a group of 960 hashes, 700 of them
consecutive just under a union theta of all ones. The longest rebuild took
11,000 cycles against the bench's limit of 3,500 (slice 3, seed 1, 1.25 ns).
A monitor bound into a scratch build of the bench split it as follows:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - radix select, 15 passes of 128 reads a bank
     - 2,245
   * - move of 512 hashes through the probe engine
     - 7,297
   * - rank and move of the candidates
     - 12
   * - wait for the last move to end
     - 1,445

The 512 inserts of the move took 13,532 probe reads, 26 an insert against
about 1.4 in the workload. Union hashes bypass the mixer, so the 700 near
hashes all have bits 18 to 10 set, which makes their stride 1023, and their
first slots (``hash[9:0]``) are consecutive. The move fills them in as one run
of slots, and every collision inside the run steps through it one slot at a
time, four cycles a step, with all eight probes busy.

Trial
-----

The probe engine folded the five low bits, reversed, into the word bits of the
first slot (``{hash[9:5] ^ r, hash[4:0]}``). Bank and slot in the word stay as
they are, and the change costs ten XOR gates.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - trial
   * - longest rebuild in ``rebuild_time``
     - 11,000 cycles
     - 3,007 cycles
   * - workload ``items_per_kcycle``
     - 3,739
     - 3,752
   * - workload ``rebuild_cycles``
     - 1,045
     - 1,054
   * - bench runs, case files against the model
     - pass
     - pass

The layout did not follow. The slice routed at setup +24.5 ps and hold
+13.4 ps (flow's extraction), and its sign-off run missed hold at FF by
1.2 ps on ``scan_in[0]`` into ``g_bank[0].u_bank.read_data[23]``. With the
routed hold margin at 12 ps the slice passed the flow, but the engine, on the
slice's new views, came out of the tree builder with a core latency of 700 to
992 ps (619 to 905 ps on the base views), setup -229.6 ps after the tree and
-65.4 ps after repair at global route, and 33 router violations. An engine
layout on the trial's first slice views (hold margin 5 ps) routed clean, with
a core latency of 498 to 775 ps and 23,005 hold buffers against 8,316.

The RTL change was backed out, so the signed-off layouts of commit 6abd168
stand, and the rebuild time stays a listed miss. The change is ready for the
next engine floorplan or clock tree that does not move so far with small
changes of the slice's views.

Engine tree trials
------------------

Two changes to the engine's tree script were tried for the spread of the
engine's clock arrivals, which sets both its hold buffers and the port
register offset in flat timing. Calling the repair of the register tree
(``after_clock_tree``) after the tree builder, on the trial's first views,
changed 1,007 clock cells in one round, which was undone (skew 138.0 ps
against 118.6 ps before). Aiming the slices' clock pins at the middle of their
earliest and latest register, in place of the latest, on the base views,
added one or two delay cells a slice and left 181 router violations near one
slice's clock pin. Neither is in the flow.

Not run: equivalence and the full sign-off of the trial engine, which never
routed clean at its final settings.

Landed
------

The first-slot change was landed again on commit 5f565b7's tree, ahead of a
new engine clock tree, since the layout has to follow the design. The bench
on the RTL of that commit gave these figures (``make bench``, 1.25 ns, seed 1):

.. list-table::
   :header-rows: 1

   * - figure
     - before (5f565b7)
     - after
   * - longest rebuild in ``rebuild_time``
     - 11,000 cycles
     - 3,007 cycles
   * - workload ``items_per_kcycle``
     - 3,739
     - 3,752
   * - workload ``rebuild_cycles``
     - 1,045
     - 1,054

``rebuild_time`` is back in the bench's list of runs, and all 13 runs pass.
