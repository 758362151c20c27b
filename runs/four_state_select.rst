Four-state run of the bench: rebuild select prefix
==================================================

The testbench passed all twelve runs in two-state simulation but failed five
of them in the team's four-state simulator (workload, reset_alone, union,
probes_busy, three_rebuild), all with the same symptom::

  reply kind 2 group 0 (request 0): count 120 below 512 after a rebuild

Cause
-----

Both simulations agree up to the first rebuild of slice 0. The first select
pass picks the same bin, but the prefix that the next pass compares against
differs (value ``4000000000000000`` in two-state, ``0000000000000000`` in
four-state). The rebuild unit places the chosen bin's digit under the window
with ``select_index[2'(j - int'(window_top[1:0]) - 1)]``. A size cast keeps the
signedness of its operand, so bit places 2 and 3 came out as -2 and -1 and read
outside ``select_index[3:0]``. The two-state simulator took the index as
unsigned and hid the fault. Synthesis followed the standard, so the
synthesized slice could not have rebuilt correctly either, and an equivalence
check would not show it, because out-of-range reads are don't-cares.

Fix
---

The bit place is cast to unsigned (commit 92c3eb4, ``rtl/slice/rebuild_unit.sv``).

.. list-table::
   :header-rows: 1

   * - run
     - four-state before
     - four-state after
     - two-state after
   * - workload
     - fail (15 errors)
     - pass (3,742 items per 1,000 cycles, rebuild 1,049 cycles)
     - pass (3,742, 1,049)
   * - reset_alone, union, probes_busy, three_rebuild
     - fail
     - pass
     - pass
   * - the other seven runs
     - pass
     - pass
     - pass

The new multiplexer lengthens ``window_top`` to ``prefix_value`` from 698 ps to
882 ps (71% of the period) by a wire-less timing estimate at SS. The slice's
worst path lies elsewhere (the candidate rank compare). The sign-off command
runs the bench in two-state simulation only, so the project's own bench build
uses the four-state simulator from now on.
