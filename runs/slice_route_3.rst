Slice: SRAM grid and the static drop
====================================

The routed slice of slice-route-2 dropped 1.15% on VDD and 1.12% on VSS at
the queue SRAM, against the slice's 1.0% share of the static drop. That SRAM
is 8.36 um wide, and its M4 supply bars met only one or two of the core's M5
straps at their 5.4 um pitch.

Each SRAM now gets M5 straps of its own at 1.62 um, joined to its M4 bars
and to the M6 straps above (``macro_straps`` and ``macro_connects`` in
``flow/slice/settings.tcl``). Over the queue SRAM that gives 10 straps in
place of 3, and over each 256 x 128 SRAM 22 in place of 6 to 8. The RTL
changed only in the hash mixer's assertions, which synthesis does not read,
so the netlist is the same as in slice-route-2.

The slice was rebuilt from its floorplan, at 8 threads, and the sign-off
command ran in full (``signoff run signoff/slice.toml``, commit 1dfdf18):

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-2
     - slice-route-3
   * - static drop, VDD
     - 1.15%
     - 0.375% (2.63 mV at the queue SRAM)
   * - static drop, VSS
     - 1.12%
     - 0.361%
   * - setup, func at SS
     - +39.3 ps
     - +38.8 ps
   * - hold, func at FF
     - +7.0 ps
     - +9.0 ps
   * - power in the workload, TT
     - 53.8 mW
     - 53.7 mW
   * - router violations, DRC, LVS
     - 0
     - 0

27 checks pass. The record check failed because ``runs/signoff.csv`` held
only four of the slice's figures::

  FAIL  record       5 of 6 items passed, 0 s
          fail listed: 10 figures are not in runs/signoff.csv (--record writes them)
  SIGNOFF FAIL slice (not signed off): 27 passed; failed: record

A recorded run of the checks that give those figures wrote them to
``runs/signoff.csv``. The bench and mutant checks of the first run read a
testbench that was being extended at the time, so the whole run was made
again on the committed testbench (commit e2fe55f, with the stitching rule of
the next flow commit, which changes no slice chain)::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
