Release 1.2: make signoff RECORD=1
==================================

Release 1.2 carries the SRAM clock gates of release 1.1, the mends of seven
engine faults (``runs/engine_faults.rst``) and a routed repair that reads the
fast corner's hold from an extraction read back for each corner. Its figures
move, so ``make signoff RECORD=1`` ran on the development build of commit
2ddef02, with ``build/`` empty at the start of the session, at 8 threads. It
started at 18:05 UTC on 2026-12-25 and recorded each run's figures in
``runs/signoff.csv``. A clean clone of 2ddef02, built beside it with
``make signoff-layouts`` in 686 s, gave the same DEFs and netlists of both
levels and both revisions byte for byte. Its GDS files have the same size
and differ in 1,686 bytes of the slice's (and as many date fields of the
engine's), which were not compared further.

The slices' runs ended in SIGNOFF PASS. The engine's 830 MHz run failed its
``slack`` check 620 s in, with two scan inputs at FF:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 620 s
         fail hold/func/FF: -0.004555 ns (at least 0), scan_in[96] to slice_scan_in[96]$_DFF_P_/D; 2 of 32667 endpoints miss, by 0.007509 ns in all

The round had sped that path up for setup at its 45 ps aim, and read the
engine's worst hold at +7.6 ps. The run was stopped, the engine's round was
given 20 ps of hold in hand (2ea5677), and ``make eco`` ran again. The
slice's round gave the same DEF and netlist byte for byte, so its sign-off
run stands. The engine's round added 858 cells (854 of them hold buffers),
resized 97 and moved 2 (2.05%), and read hold +19.6 ps at worst. ``make
signoff-engine-830 RECORD=1`` then ran on it beside the base engine's run,
from 19:11 UTC, and failed the same check on the same ends:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 513 s
         fail hold/func/FF: -0.005467 ns (at least 0), scan_in[96] to slice_scan_in[96]$_DFF_P_/D; 3 of 32667 endpoints miss, by 0.009404 ns in all

The capture register is clocked from the channel trunk at about 522 ps at
FF, the port budget's reference register at 424 ps, and the round had
already put five hold buffers on the path. Sign-off reads the path at least
25 ps below the round's figure, and why was not traced. The miss stays open
as ``engine_830:slack`` after these two attempts. A hold margin on the
``core_clk`` scan inputs alone, in the round's constraints, is the next one
to try.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power
     - static drop VDD, VSS
   * - slice, 1.25 ns
     - SIGNOFF PASS, 28 checks
     - +34.0 ps
     - +9.1 ps
     - 34.68 mW
     - 0.295%, 0.310%
   * - slice, 1.2048 ns
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - +30.6 ps
     - +9.0 ps
     - 35.17 mW
     - 0.306%, 0.321%
   * - engine, 1.25 ns
     - SIGNOFF PASS, 29 checks
     - +66.3 ps
     - +0.8 ps
     - 288.09 mW
     - 1.255%, 1.202%
   * - engine, 1.2048 ns (2ea5677)
     - SIGNOFF FAIL, 28 passed, ``slack`` and ``levels`` failed
     - +52.3 ps
     - -5.5 ps
     - 11.00 mW, the engine alone
     - 0.488%, 0.483%, the engine alone

The ``record`` check is N/A in a recording run. The whole ``make signoff``
took 8,010 s and ended with "signoff: failed: signoff-engines eco-checks",
since the stopped 830 MHz engine run wrote no report.

The 830 MHz engine's second run also failed ``levels``: "tse_slice: no run
of its own has judged this GDS". The second ``make eco`` wrote the slice's
GDS again from the same DEF with new date stamps, after the slice's 830 MHz
run had judged the first one, so the engine's run measured its power and
drop without the slices. That run stays open as ``engine_830:levels``: the
slice's 830 MHz run and then the engine's must be repeated on the present
files, which did not fit in the session.

``runs/signoff.csv`` holds the figures of every run as recorded, those of
the 830 MHz engine from its failed second run, with power and drop without
the slices.

Own checks
----------

``make layout-checks`` passed with 0 failures, its open rows on their
pending keys (targets-cells, targets-hold-slice, targets-repair-engine).
Flat timing across the hierarchy read setup +54.5 ps at SS and hold +7.2 ps
at FF, with a port register offset of 40.5 ps at SS and 31.1 ps at FF
against 62.5 ps. ``make simulation-checks`` passed: the scan shift through
all 22 slice chains (10,152 flops, longest 462) and all 209 engine chains
(96,107 flops, longest 486), and the four-state reset check of both levels'
RTL and netlists.

``make eco-checks`` failed in the run for want of the stopped run's report,
and passed when run again after the second 830 MHz engine run (exit 0): the
scan shift of both levels, flat timing (setup +26.7 ps, hold +9.1 ps, offset
40.5 and 31.1 ps against 60.2 ps), and both equivalence proofs (the slice's
round against the RTL, the engine's against its base netlist, both
"equivalent (exit 0)"). Its targets step passed the 830 MHz block power on
the 11.0 mW that the engine's run recorded without its slices. The check
was then mended to fail that row while the engine run's ``levels`` check
fails (29b10e8), and run again by hand on the same files it fails it:

.. code-block:: text

   block power (830)   none   FAIL (the engine run's levels check is fail, so its recorded 11.0 mW may leave out the slices)


Changes of the 830 MHz round
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - added
     - resized
     - moved
     - share of the cells
   * - slice
     - 38
     - 61
     - 54
     - 0.31% of 49,213
   * - engine
     - 858
     - 97
     - 2
     - 2.05% of 46,586

Cells and buffers
-----------------

Counted in the final DEFs without fill, decap and tap cells and without the
macros, as ``make check-targets`` counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - engine
   * - cells, base
     - 43,444
     - 42,336
   * - hold buffers, base and 830 MHz
     - 1,268 and 1,306
     - 1,467 and 2,321
   * - repair and port buffers, base and 830 MHz
     - 4,617 and 4,617
     - 13,741 and 13,745
   * - SLVT share, base
     - 7.7%
     - 6.6%
   * - chains
     - 22 of 461 or 462 flops
     - 141 to 486 flops

The block holds 389,888 cells (8 x 43,444 + 42,336).

Worst paths at sign-off
-----------------------

The worst setup path at SS and hold path at FF of each run in the ``func``
mode, as the sign-off command's timing reports give them::

  slice, SS setup +34.0 ps, scan_in[5] to record_data[197]$_DFF_P_
  slice, FF hold +9.1 ps, record_data[218]$_DFF_P_ to record_data[154]$_DFF_P_
  slice 830 MHz, SS setup +30.6 ps, u_rebuild.candidate_index[2]$_DFFE_PP_ to u_rebuild.candidate_less[15]$_DFF_P_
  slice 830 MHz, FF hold +9.0 ps, scan_in[13] to record_data[220]$_DFF_P_
  engine, SS setup +120.8 ps (first path of its func SS report), u_ingress_fifo.g_entry[1].entry[260]$_DFF_P_ to u_ingress_fifo.read_gray[2]$_DFF_P_
  engine, FF hold +0.8 ps, scan_in[160] to slice_scan_in[160]$_DFF_P_
  engine 830 MHz, SS setup +120.6 ps (first path of its func SS report), the same path
  engine 830 MHz, FF hold -5.5 ps, scan_in[96] to slice_scan_in[96]$_DFF_P_

The engine's figure of setup (+66.3 and +52.3 ps) is the worst over every
mode, corner and clock, where the first path of the func SS report is
not the worst.

Not run or not checked
----------------------

A CI trial (``.ci/run`` on a clean clone with an empty HOME) passed on
e9390c9 and again on 2ea5677. The later commits change a check outside
``make ci``, the documents and the records. ``make handoff`` and ``make
handoff-830`` were not run on this build. The sign-off command's mutant
check left two survivors in the new RTL: mutant 105 (the cut taken as
reached at once in ``dispatch``), which ``make bench-faults`` kills in
``noc_reset_backlog``, and mutant 24 (no drain of the ingress FIFO during a
core reset), which survives it too and has no better test yet.
