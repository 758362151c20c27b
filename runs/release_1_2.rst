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

Its 830 MHz engine failed hold in that run. The cause was the round's
extraction, and the 830 MHz revision of the release is the one made again
on 1f2e9aa, whose slice and engine runs passed (see Third attempt).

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
already put five hold buffers on the path. Sign-off read the path at least
25 ps below the round's figure.

Third attempt: the extraction
-----------------------------

The round's layout tool, given the sign-off run's SPEF of the same layout,
read the path at -5.4 ps, so the timing agreed and the extractions did not.
On its own extraction it read +22.3 ps, with the capture clock 40 ps earlier.
The router's extraction gave the clock trunks' long wires 7 to 12% less
capacitance than OpenROAD's, the coupling lower and the ground capacitance
higher (0.81 and 1.56 times OpenROAD's at the median over the engine's
nets). OpenROAD's ``extract_parasitics`` on the round's DEF, with the kit's
rules and via resistances, wrote the sign-off run's SPEF net for net
(``tools/README.rst``, Extraction of the 830 MHz engine).

The round now extracts its start and its result with OpenROAD too
(``flow/extract.tcl``), and for every clocked input whose hold reads better
on the router's extraction it lowers the input's hold budget in the repair's
view by the difference (4d2b288). The engine's hold margin went back to
5 ps. ``make eco`` at 4d2b288 gave:

.. code-block:: text

   slice:  eco port hold margins: 285 inputs, the largest 2.5 ps at ing_data[0]
           eco changes: 30 added, 0 removed, 18 resized, 0 moved, 0.10% of 49213 cells
           eco final open extraction setup_wns_ps 17.5 hold_wns_ps 9.1
   engine: eco start open extraction setup_wns_ps 5.1 hold_wns_ps 0.4
           eco port hold margins: 393 inputs, the largest 41.5 ps at scan_in[138]
           eco changes: 6 added, 0 removed, 55 resized, 12 moved, 0.16% of 46586 cells
           eco final open extraction setup_wns_ps 47.8 hold_wns_ps 7.2

The round stops with an error where an input's hold budget in the level's
constraints is not 0, which the margins replace, and where the extraction
exits nonzero or writes no SPEF. Each was seen to stop a scratch copy of
those lines in ``tclsh``: a constraints file with ``-min 5`` on an input,
and ``EXTRACT_RUN`` set to ``false`` and to ``true``.

On the router's extraction alone the engine's start read setup -21.8 ps,
where OpenROAD's read +5.1 ps, so the second round's setup repair had also
worked on paths that sign-off did not see failing. A slack and electrical
run of the engine (``--only slack,electrical``) then read +52.4 ps and
+7.2 ps. ``make signoff-slice-830 RECORD=1`` and ``make
signoff-engine-830 RECORD=1`` ran on this build from 21:38 and 22:48 UTC,
the slice's first, so that the engine's run found the slice's run of the
present GDS. A clean clone of 1f2e9aa, built with ``make signoff-layouts``
in 385 s, gave every DEF, netlist and slice view of both levels and both
revisions byte for byte, and GDS files that differ only in date bytes
(``strmcmp`` found the layouts equal, and it reports the base and 830 MHz
slices as different).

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
   * - slice, 1.2048 ns (2ea5677, replaced)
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
   * - engine, 1.2048 ns (2ea5677, replaced)
     - SIGNOFF FAIL, 28 passed, ``slack`` and ``levels`` failed
     - +52.3 ps
     - -5.5 ps
     - 11.00 mW, the engine alone
     - 0.488%, 0.483%, the engine alone
   * - slice, 1.2048 ns (1f2e9aa)
     - SIGNOFF PASS, 29 checks, ``frozen`` included
     - +17.7 ps
     - +9.1 ps
     - 35.17 mW
     - 0.306%, 0.321%
   * - engine, 1.2048 ns (1f2e9aa)
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``levels`` included
     - +52.4 ps
     - +7.2 ps
     - 292.34 mW
     - 1.273%, 1.219%

The ``record`` check is N/A in a recording run. The whole ``make signoff``
took 8,010 s and ended with "signoff: failed: signoff-engines eco-checks",
since the stopped 830 MHz engine run wrote no report.

The runs of 1f2e9aa (run release-1.2-830) are the 830 MHz revision of the
release. Both ended in SIGNOFF PASS; their figures replace the earlier
830 MHz ones in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS slice_830: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_830: 30 passed; not applicable: antenna, rebuilt, faults, record

The 830 MHz engine's second run of 2ea5677 also failed ``levels``: "tse_slice: no run
of its own has judged this GDS". The second ``make eco`` wrote the slice's
GDS again from the same DEF with new date stamps, after the slice's 830 MHz
run had judged the first one, so the engine's run measured its power and
drop without the slices. The runs of 1f2e9aa judged the slice first and
wrote no GDS between the two runs.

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


On the build of 1f2e9aa, ``make eco-checks`` passed with exit 0: the
targets (block power 292.3 mW against 405, engine hold buffers 1,469
against 1,900, drop 1.579% and 1.541% over both levels), flat timing (setup
+26.9 ps, hold +7.2 ps, offsets 40.5 and 31.1 ps against 60.2 ps), the scan
shift of both levels and both equivalence proofs, each of which ended
equivalent with exit 0. Its open rows are targets-cells, targets-repair-engine-830 and
targets-hold-slice-830.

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
   * - slice, 4d2b288
     - 30
     - 18
     - 0
     - 0.10% of 49,213
   * - engine, 4d2b288
     - 6
     - 55
     - 12
     - 0.16% of 46,586

The first two rows are the rounds of 2ea5677, which the rounds of 4d2b288
replace.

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
     - 1,268 and 1,298 (2ea5677: 1,306)
     - 1,467 and 1,469 (2ea5677: 2,321)
   * - repair and port buffers, base and 830 MHz
     - 4,617 and 4,617
     - 13,741 and 13,745
   * - SLVT share, base
     - 7.7%
     - 6.6%
   * - chains
     - 22 of 461 or 462 flops
     - 141 to 486 flops

The block holds 389,888 cells (8 x 43,444 + 42,336), and 390,134 in the
830 MHz revision (8 x 43,474 + 42,342).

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
  engine 830 MHz (2ea5677), FF hold -5.5 ps, scan_in[96] to slice_scan_in[96]$_DFF_P_
  slice 830 MHz (1f2e9aa), SS setup +17.7 ps, scan_in[20] to u_rebuild.g_candidate[9].candidate_value[3]$_DFF_P_
  slice 830 MHz (1f2e9aa), FF hold +9.1 ps, record_data[218]$_DFF_P_ to record_data[154]$_DFF_P_
  engine 830 MHz (1f2e9aa), SS setup +120.8 ps (first path of its func SS report), the same path as the base
  engine 830 MHz (1f2e9aa), FF hold +7.2 ps, u_egress_fifo.g_entry[0].entry[127]$_DFF_P_ to u_egress_fifo.g_entry[5].entry[127]$_DFF_P_

The engine's figure of setup (+66.3 and +52.4 ps) is the worst over every
mode, corner and clock, where the first path of the func SS report is
not the worst.

Not run or not checked
----------------------

A CI trial (``.ci/run`` on a clean clone with an empty HOME) passed on
e9390c9, on 2ea5677 and on 1f2e9aa. ``make handoff`` and ``make
handoff-830`` ran on the release build and wrote 23 and 34 files,
with SPEF files that equal the sign-off runs' apart from their date line.
The sign-off command's mutant check lists survivors in both levels, which
``runs/bench_checks.rst`` traces. Mutant 105 (the cut taken as reached at
once in ``dispatch``) is killed by ``noc_reset_backlog`` of ``make
bench-faults``, and mutant 24 (no drain of the ingress FIFO during a core
reset) by ``core_reset_backlog``, which was added for it.
