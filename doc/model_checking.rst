Model checking of the table protocol
====================================

The ordering and replay rules of the slice's hash table are checked with two
Murphi models before and while ``probe_engine`` and ``rebuild_unit`` are
written. Both models use the rules of "Lorcha-TSE interface, Sketch rules" at a
very small size. ``model/table_messages.m`` covers the messages between the
filter, the probe engine, the rebuild unit and the table, and
``model/probe_pipeline.m`` covers the probe pipeline cycle by cycle. You run
both with ``make model``. The target is not part of CI.

Running the models
------------------

``make model`` generates each checker with rumur (the Debian package, version
2025.02.02), compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads. The
thread count is fixed when the checker is generated, because the generated
checker takes no options. Logs are written to ``build/model/``. The target
fails when a checker reports an error, a stuck state or a run longer than 300 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - ``table_messages``
     - 5,100,842
     - 14,990,419
     - 131 s
   * - ``probe_pipeline``
     - 1,064,756
     - 2,312,329
     - 25 s

Size of the models
------------------

Both models use the same small slice.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - groups
     - 2
     - 3
   * - regions, one of them free
     - 3
     - 4
   * - slots in a region, slots in a word
     - 4, 2
     - 1,024, 2
   * - hash values
     - 0 to 3
     - 2^63
   * - rebuild threshold, hashes kept
     - 3, 2
     - 960, 512
   * - probe entries
     - 2
     - 8
   * - survivor queue entries
     - 3
     - 64
   * - items in a run
     - 4, of which group 1 takes one insert
     - unbounded
   * - unions in a run
     - one, to theta 2 in group 0
     - unbounded

A hash ``h`` starts at slot ``2*(h mod 2)`` and steps by 1 (``h`` below 2) or
3, so hashes 0 and 2 start in the same slot and every probe meets the others
within two steps. Slot ``s`` is position ``s mod 2`` of word ``s/2``. Theta 4
stands for the maximum.

What the models check
---------------------

Both models check the same properties:

* A word is held by one probe at most, from its read until its write has
  entered the SRAM input register.
* No hash is held twice in a region, no slot is claimed twice, and no probe
  writes a word that changed after it was read.
* Every distinct admitted hash below theta is held in the group's region, in
  the free region during its rebuild, in the write register, in the admission
  register, in a probe entry or in the survivor queue.
* The table holds no hash that was never admitted to its group.
* Once a group is idle, its count equals the number of distinct hashes in its
  region.
* A lookup never misses a hash whose insert was admitted before the lookup.
* The survivor queue never overflows and holds one group only.
* No probe passes every slot of its region, and no move finds its own hash.
* Every reachable state either is idle or has a step that it can take.

The messages model takes one message at a time in any order: an admission, a
read request, a returned word, a write, a cancel, or one step of the rebuild
unit. The pipeline model takes one clock edge at a time. On each edge the
arbiter grants one requester (any ready probe whose word is free, or a claimed
write), and the filter takes one item or one replayed survivor. A probe step is
then arbitration into the SRAM input register, the SRAM access, the output
register and the decision, and a write lands in the table one edge after it
enters the input register. A single SRAM port stands for all banks, which is
exact for two probes on one word because they always share an SRAM.

What the models leave out
-------------------------

* Deadlock is checked as a stuck state only. A rumur liveness property
  (every state can reach idle) was written but its proof did not finish in five
  minutes, so a livelock is not excluded. The rule below on the replay is what
  rules one out in the design.
* The budget of four items is too small for both groups to reach the threshold
  in one run, so a rebuild that waits for the other group's free region is not
  covered. Lookups go to group 0 only.
* Select, move reads and the clear are single steps, and the clear does not use
  the SRAM port. Dumps, status reads, clear commands and resets are not
  modelled.
* The count decrement reaches the filter at once in the messages model, as the
  filter takes it in the same cycle in the design.

Rules decided while writing the models
--------------------------------------

The design rules left the following open. Each was decided as below, and the
models check the rule as decided.

* A rebuild cancels its group's probes only after the admission register has
  passed any item of the group on, or the pipeline writes that item to the queue
  with the cancelled probes. Otherwise an item admitted just before the request
  starts probing during the select passes.
* The slice input waits from the rebuild request until the cancel is done, so
  that no item of the group reaches the queue ahead of a cancelled probe.
* A cancelled probe whose read is still in the SRAM pipeline keeps its entry
  until the word returns and then drops the word, to avoid handing the word to a
  new probe in that entry.
* Cancelled probes are written in front of the queue head, not at its tail. They
  were admitted before every item still in the queue.
* The replay has the filter to itself, and the slice input waits until the
  replay is done. The replay then adds at most 64 to a count of at most 512, so
  in the design a replay can never reach 960. The models are too small for this
  bound (2 kept and 3 queued reach a threshold of 3), so a replay that reaches
  the threshold stops, and the group rebuilds again from the remaining
  survivors.
* A rebuild starts only when the survivor queue is empty or holds its own group,
  so the queue never mixes groups.
* Moves take probe entries after the admission register in each cycle, and a
  move does no in-flight match.

Errors found
------------

.. list-table::
   :header-rows: 1

   * - model
     - error
     - fault
     - fix
   * - messages
     - lookup missed an earlier insert: a lookup cancelled into the queue had
       its expectation computed again at replay
     - model
     - a cancelled item keeps the expectation from its first admission
   * - pipeline
     - move found its hash in the free region: one old slot was given two move
       entries
     - model
     - a move takes one free entry per cycle
   * - pipeline
     - lookup missed an earlier insert: a replayed insert that was cancelled
       again went behind a lookup of the same hash still in the queue
     - rule
     - cancelled probes go in front of the queue head
   * - both
     - stuck at the end of the item budget (no step in an idle slice)
     - model
     - an idle slice has a step that keeps it idle

The rule fault needs a group to reach the threshold during its own replay. With
the replay owning the filter this cannot happen at the design's size, but the
fix costs one pointer decrement in the queue and keeps the order without that
bound.

Two rules were broken on purpose to see the models fail, and neither change is
kept:

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - result
   * - pipeline
     - a new insert ends as a duplicate of an in-flight lookup
     - "no hash lost" after 140 states
   * - messages
     - the same
     - "no hash lost" after 806 states
   * - messages
     - the select also ranks hashes at or above theta
     - no error in 5,022,640 states, because the new theta is still the smaller
       of the current theta and the selected hash

The last result shows that either half of the fix for DR-5 of the design review
keeps theta from rising in these models. Both halves stay in the design.

Testbench cases
---------------

Each counterexample of a rule fault must be repeated by a directed testbench
case.

.. list-table::
   :header-rows: 1

   * - counterexample
     - testbench case
   * - replayed insert cancelled again behind a lookup
     - Bring a group to 960 with an update hashing to ``h`` still in flight,
       then send an intersect item ``h`` to the same group during the rebuild,
       so that the queue holds the insert ahead of the lookup. If ``h`` stays
       below the new theta, the intersect reply must hold ``h``. The replay
       cannot reach 960 at the design's size, so the second rebuild of the
       counterexample is not repeated.
   * - insert ended as duplicate of a lookup (broken rule)
     - An intersect item ``h`` followed at once by an update that hashes to
       ``h`` in the same group. The next dump must hold ``h``, and the status
       count must include it.

Note for the interface
----------------------

The models check the count against the hashes held in the region, not against
the hashes below theta. After a union lowers theta, the region still holds the
hashes at or above the new theta until the next rebuild, and the count includes
them. A rebuild in that state can also keep fewer than 512 hashes. Both facts
differ from the status count and the lower bound of 512 given in "Lorcha-TSE
interface, Sketch rules", and they must be settled there before the testbench
checks the status count after a union.
