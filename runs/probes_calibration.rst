PROBES calibration
==================

``PROBES`` sets the in-flight probes of each slice and is accepted from 4 to
12. It was to be set so that the placed slice comes nearest 24,000 cells. The
slice was synthesized at the two ends of the range from the RTL of 58a9c05,
with only ``PROBES`` changed in a scratch copy of the package, and placed at
the planned value.

.. list-table::
   :header-rows: 1

   * - PROBES
     - synthesized cells
     - registers
     - synthesis estimate at 1.25 ns
     - placed cells
   * - 4
     - 38,489
     - 10,219
     - met, 2 ps to spare
     - not placed
   * - 8
     - 43,067
     - 10,868
     - met, 0 ps to spare
     - 47,824 (slice-place-4)
   * - 12
     - 48,243
     - 11,517
     - missed by 254 ps
     - not placed

Each probe entry costs about 1,150 synthesized cells. Even at 4 the slice
stays near 42,000 placed cells, far above the planned 24,000, because most of
the slice is the record buffer, the region reader and candidate buffers and
the bank registers, which do not scale with ``PROBES``.

``PROBES`` stays at 8. The move phase of a rebuild is limited by probe
entries (about 8.4 entry-cycles for each moved hash in the workload run), so 4
entries would take the longest rebuild from 1,049 cycles to about 1,750,
beyond the 1,100-cycle goal, and would halve the fill-phase insert rate. At 12
the probe match and word-lock compares miss the clock.

What was not done: 4 and 12 were not placed, and the rebuild time at 4 is an
estimate from the entry occupancy, not a bench run. The size gap itself stays
open as ``slice-utilisation`` in ``signoff/pending``.
