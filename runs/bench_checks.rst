Bench checks: abort flit, rebuild rank and reply order
======================================================

The testbench and the reference model were brought up to the abort flit of
Lorcha-TSE interface, Resets in traffic, and gained a check of every rebuild
against the admitted hashes. The mutant scores of both levels were taken
before and after, and every survivor was traced.

Abort flit
----------

The bench now takes a data flit with ``tx_tail`` = 1 and four lanes of 2^63 as
the abort flit wherever it comes. It fails on an abort flit in a packet that
was not open at a core reset, on an aborted end whose count lane is not all
ones, and on an all-ones tail flit in a packet that a core reset cut once the
link side must have seen the reset (16 NoC cycles). ``reply_core_reset``, the
second half of ``reset_random``, also counts the abort flits of its three
variants: none between packets, and exactly one inside a packet. The model
gives the abort flit and the aborted end (``frame_cut_reply``) and checks them
in ``parse_replies`` when you pass the flit at which the core reset starts.

The present RTL still closes a cut packet with all ones, so ``reset_random``
fails, as it must until the RTL change lands:

.. code-block:: text

   BENCH FAIL at 28201.61 ns (core cycle 22561, noc cycle 28202): all-ones tail flit where the abort flit was expected, in a packet of kind 0 group 2 cut by a core reset
   BENCH FAIL at 29688.54 ns (core cycle 23750, noc cycle 29688): reply_core_reset inside a packet, credits during the reset: 0 abort flits, expected 1
   BENCH FAIL at 32714.61 ns (core cycle 26171, noc cycle 32715): all-ones tail flit where the abort flit was expected, in a packet of kind 0 group 5 cut by a core reset

A scratch copy of ``noc_tx`` that sends the new flit for a cut packet and keeps
the all-ones count of an aborted end passes all twelve runs. Note that Lorcha-TSE
plan, Resets, still describes the aborted end as an end header followed by
another abort flit. The bench follows the interface, in which the count lane
of an aborted end is all ones, so the RTL change must keep that flit as it is.

Rebuild rank
------------

The bench logs every offer to a group in order, with the union thetas among
them. At each dump or status reply it walks the log from the previous such
reply, whose theta and table it then knows, to the point where the count can
first reach 960. That is 952 distinct hashes below theta, or fewer if repeats
may still be in flight. If theta came from a rebuild, it checks three things.
The new theta must be one of the first 960 distinct hashes. At least 512 of
those must lie below it, and at most 520 of those up to the earliest point,
since up to ``PROBES`` of them may have been in flight. If no count of 960 was
possible, theta must be the one in force, and if 960 distinct hashes were
admitted, theta must have fallen. The workload run now reads the status of
each group whenever 400 of its keys may have been admitted, outside the
measured window, so that no two rebuilds pass without a read-back.

.. list-table::
   :header-rows: 1

   * - run
     - rebuilds seen
     - checked
     - not checked
   * - workload
     - 20
     - 20
     - none (4 in chains before)
   * - three_rebuild, with the rebuild of ``rebuild_time``
     - 29
     - 29
     - none
   * - probes_busy
     - 8
     - 8
     - none
   * - reset_alone
     - 10
     - 5
     - 4 cut by the core reset, 1 whose keys a NoC reset made uncertain
   * - union
     - 20 (17 by a union)
     - 1
     - 1 with a union during the rebuild (group 10), the rest under a lower union theta
   * - dump, self_intersect
     - 1 each
     - 1 each
     - none

Union rebuilds are checked to keep the union theta exactly.

Each check was seen to fail on a bad input, in scratch builds:

.. list-table::
   :header-rows: 1

   * - scratch change
     - message
   * - select rank 512 in ``rebuild_unit``
     - 511 hashes of the table lie below the rebuilt theta
   * - select rank 522
     - 523 hashes of the table lie below the rebuilt theta, 512 expected with at most 8 in flight
   * - rebuild at a count of 961
     - 960 distinct hashes were admitted below theta, but no rebuild lowered it
   * - bench looks for theta + 1 in the table
     - rebuilt theta is not a hash of the table when the count reached 960
   * - bench takes the count of 960 as never reached
     - theta 450e945a81e61093, expected 7fffffffffffffff, since at most 971 hashes were admitted below it
   * - ``noc_tx`` sends the abort flit as an empty data flit
     - abort flit outside a core reset
   * - ``noc_tx`` closes aborted ends with the abort flit
     - aborted end of reply kind 0 group 2 closed by an abort flit
   * - bench expects a status reply before an earlier dump of its slice
     - reply kind 0 group 16 out of order

Reply order
-----------

The bench already checked every order that the interface states: replies of
one slice in request order, the first and end packets of each reply, the
fixed items of a status reply, and an aborted end before any later packet of
its slice. Lorcha-TSE interface now also says where the order is free. Replies
of different slices keep no order, no arbitration among the slices is
promised, the work of different slices overlaps, and the aborted ends of
different slices come in any order.

Bench runs
----------

``rebuild_time`` became the last part of ``three_rebuild``, because the design
description allows twelve runs and the run list held thirteen, which failed
the sign-off command's design check. ``make bench-rebuild-time`` still runs it
alone. The cluster rebuild of ``three_rebuild`` now puts the new theta at the
largest of the cluster in slices 4 to 7, so that every candidate but one moves.

The bench was not made shorter. The runs took 54 s in the sign-off command,
against 49 s before, on a machine loaded by other work, so the difference was
not measured. Most of the time goes to the resets of ``reset_sweep`` and
``reset_alone``, each of which waits for the 512-cycle table clear, and each
offset of the sweeps is a case of its own.

Mutants
-------

The scores were taken with ``--only bench,mutants -j 4``, before on the
committed tree and after on the bench of this record. Because ``reset_random``
fails on the present RTL and a failing run stops the mutant check, the after
runs used the scratch ``noc_tx`` described above in place of the committed one.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - slice, all
     - 27 of 30
     - 27 of 30
   * - slice, control
     - 17 of 20
     - 18 of 20
   * - engine, all
     - 26 of 30
     - 26 of 30
   * - engine, control
     - 15 of 20
     - 15 of 20

Slice survivor 101 (candidate 12 never taken from the high capture) is caught
by the new cluster ranks. A scratch copy of it failed ``three_rebuild`` from a
start of zeros, where the stale candidate moves in as a hash of zero, but
passed from the random start state that the sign-off command uses. The
engine's draw was the same before and after, and none of its survivors is
caught. Every other survivor was traced in the RTL, and scratch copies of
engine 4, 24 and 96 passed the runs named below. No input at the engine's
ports can catch them:

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - why no input catches it
   * - slice 13
     - clock of record 2's gate inverted
     - the record is written half a cycle early, but a slot is written only after its credit has gone round the engine, so no read meets it
   * - slice 17
     - ``egr_end`` kept through reset
     - the collector stores ``egr_end`` only with ``egr_valid``, which is reset
   * - slice 20
     - ``walk_region`` written while ``move_busy`` holds the finish
     - ``walk_region`` is read only in the walk states, and the finish writes it again before leaving
   * - slice 96
     - ``mode_rebuild`` written at a clear
     - the waiting take writes it again before it is read
   * - slice 110, engine 8 and 107
     - bank arbiter turn or round-robin pointer changed
     - only the order of probe reads and walks changes, which the interface leaves free
   * - engine 4
     - carry bit 8 of a level-0 adder of the first multiplier inverted
     - the final rows keep only the bits above their lowest possible set bit, so the wrong carry never reaches the hash (a scratch copy in both multipliers of every slice passes ``config`` and ``repeat``)
   * - engine 24
     - ingress FIFO not drained during a core reset
     - ``dispatch`` pops a record every cycle of the reset by itself (a scratch copy without the drain of either FIFO passes the three reset runs). Since the mends of 5d0a75f the drain also discards records after the release, and ``core_reset_backlog`` of ``make bench-faults`` catches the mutant (``runs/engine_faults.rst``)
   * - engine 26, 91 and 92
     - the writer's exclusion or start point changed
     - the entry being written can be chosen again, which writes the same word twice, or the writer order changes
   * - engine 90
     - ``move_busy`` held by entry 7
     - the rebuild waits for entry 7 to finish any probe, a few cycles longer
   * - engine 96
     - ``item_key`` loaded in every cycle
     - the hash takes ``item_key`` only in the cycle after an issue (a scratch copy passes ``workload``, ``config``, ``union`` and ``self_intersect``)

On the landed RTL
-----------------

The lookup queue and the reply overlap change the slice's draw. The CI trial
on commit 6384747 scored the slice 27 of 30 and 18 of 20, and the engine 26
of 30 and 15 of 20, with the engine's survivors as above. The slice's
survivors were these:

.. list-table::
   :header-rows: 1

   * - slice, number
     - mutant
     - why no input catches it
   * - 1
     - ``!scan_busy`` taken out of ``lookups_go``
     - the ingress takes no record while a dump reads its slots, so no lookup is waiting to issue during a scan
   * - 13
     - clock of record 2's gate inverted
     - as slice 13 above
   * - 17
     - ``egr_end`` kept through reset
     - as slice 17 above
   * - 23
     - ``walk_region`` written while ``move_busy`` holds the finish
     - as slice 20 above
   * - 98
     - ``mode_rebuild`` written at a clear
     - as slice 96 above

Not checked
-----------

The rebuild rank is not checked where a union theta below the rebuilt one
hides it, where a core reset ends the rebuild, or where a NoC reset leaves
some of the keys uncertain. No run aims at an end packet that a core reset
cuts, so the bench's handling of an abort flit there was not seen to act.
