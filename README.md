# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Routed engine with its eight slices drawn from their layout, release 1.1 run](runs/engine_route.png)

## Status

Release 1.0 (commit 12b441b, declared at ce2a2f1) is the signed-off
release. Release 1.1 is built and recorded at commit 0018cc3 but not yet
declared. Its release run, one `make signoff` on a clean clone of 0018cc3
(run release-1.1, `runs/release_1_1.rst`, 8,390 s), rebuilt every layout at
8 threads and compared every level's figures with the recorded ones in
`runs/signoff.csv`. It signed off three of the four runs, each with its
`record` check passed, but the base engine's sign-off run was killed by the
out-of-memory killer six minutes in, while a trial of the continuous
integration ran beside it, so that run wrote no report. Until a whole run of
the base engine passes on that build, release 1.1 stays open. The base
engine's figures below come from the development build, whose layouts are the
same byte for byte, in a run of the sign-off command over the 17 checks that
give the recorded figures (all passed).

| level and revision | sign-off command | setup at SS | hold at FF | power |
|---|---|---|---|---|
| slice, 800 MHz | **SIGNOFF PASS, 29 checks, record included** | +16.9 ps | +1.9 ps | 34.1 mW |
| engine, 800 MHz | killed in the release run; 17 checks passed on the development build | +60.2 ps | +12.0 ps | 283.1 mW |
| slice, 830 MHz | **SIGNOFF PASS, 30 checks, frozen and record included** | +26.3 ps | +2.1 ps | 34.6 mW |
| engine, 830 MHz | **SIGNOFF PASS, 31 checks, frozen, DRC and record included** | +81.2 ps | +12.0 ps | 287.3 mW |

In the release run `make simulation-checks` and `make eco-checks` passed
(the scan shift through every chain, the four-state reset check, the targets
of the 830 MHz revision, flat timing and both ECO equivalence proofs), and
`make layout-checks` failed only on the three items that read the base
engine's missing report. Flat timing reads setup +33.7 ps (+25.4 ps at
830 MHz), hold +5.4 ps (+10.7 ps), and a port register offset of 36.0 ps at
SS and 38.6 ps at FF against 62.5 ps (60.2 ps at 830 MHz).

Release 1.1 keeps the function, the ports and their pins, the outlines and
the 72 SRAMs of release 1.0. Each SRAM is now clocked only on a cycle that
accesses it, which takes the slice from 53.7 to 34.1 mW and the
block from 440.4 to 283.1 mW in the sign-off workload
(`runs/power_breakdown.rst` has the breakdown of release 1.0 that led there).
Hold buffers were cut at their causes, in the engine from 3,816 to 1,871
and in the slice from 1,400 to 1,064, while the engine's repair buffers
stayed where they were (`runs/buffer_recovery_1_1.rst`).

Not signed off, with its row in `signoff/pending`:

* **Intersect throughput.** Four slices answering intersects of 32 retained
  hashes reach at most 3,200 input items per 1,000 core cycles against
  3,600. The bench's run (`make bench-intersect-rate`) reads 3,200 at
  800 MHz and 3,133 at 830 MHz in slices 0 to 3 of the south row, and the
  same traffic reads 2,612 at either clock in slices 4 to 7 of the north
  row, whose egress credit loop is two cycles longer
  (`runs/intersect_rate_rows.rst`). Three attempts beyond the collector packing are recorded
  (`runs/intersect_rate_2.rst` to `_4.rst`). The egress FIFO's one record a
  core cycle binds at 3,200 for replies of 32 matches, and the link's packet
  format caps such replies at 3,333 (3,636 with the fewest flits the
  interface allows), so the target cannot be met through the egress as the
  interface stands.
* **Release 1.1 base engine sign-off.** The whole run on the release build
  of 0018cc3 was killed (out of memory beside a CI trial), and 13 of its
  checks (coverage, mutants, gatesim, equiv, rtl, structure, crossings,
  frozen, macros, grid, DRC, LVS, levels) have not run on the 1.1 base
  engine; they passed on the 830 MHz engine, which differs by the ECO round's
  146 cells. Rerun `make signoff-engine` on that build, or `make signoff` on
  a clean clone of 0018cc3, with no other job beside it.
* **Slice hold buffers.** 1,064 against 700 (release 1.0: 1,400). The
  SRAMs' clock gates shorten the SRAMs' lead over their input registers, and
  sign-off's port register rule keeps the registers that write the SRAMs
  within 62.5 ps of the mean clock arrival, so they can be clocked only about
  one buffer later. The 830 MHz round adds 253 more.
* **Engine repair and port buffers.** 15,639 against 11,200 (release 1.0:
  15,660 by the same count; the plan's breakdown gave 14,968). The spine's
  wires to the slice pins and the collector bind. Three different attempts
  are recorded in `runs/buffer_recovery_1_1.rst`; the best cut the count by
  about 12% but broke setup by 184 ps before routing.

* **830 MHz buffer counts.** The 830 MHz revision holds 1,317 hold buffers
  in the slice (700 allowed), 1,902 in the engine (1,900 allowed) and 15,639
  repair and port buffers in the engine (11,200 allowed): the base
  revision's counts and the hold buffers that the 830 MHz round adds at the
  shorter period (`runs/eco_830_5.rst`).
* **Cells of the whole block.** 383,078 placed cells against the
  requirements' about 208,000 (at most 228,800 with 10% allowed). Synthesis
  gives a slice 10,021 registers where the first estimate counted about
  5,400, with about 2.6 cells each, and the engine's spine, clock tree, hold
  and repair buffers add about 20,000 (`doc/plan.rst`, Cell breakdown).
  Meeting the figure would take about 45% of every slice's cells, and it
  has not been tried.

Weaknesses that are listed but have no row:

* The engine's port margin of 40 ps is a measured figure (29.6 ps between
  the two references on the ecbd830 layout), not derived from the slice's
  view; flat timing is the check that shows if it runs short.
* The routed repair of each level keeps a few ps of hold in hand (slice 5,
  engine 6 ps) because the flow's fresh extraction after the repair has read
  up to 6 ps below the repair's own figure. A smaller margin saves about 120
  buffers a ps in the engine, and was not taken.
* The SRAM power is what the SRAM Liberty and the fixed SRAM figures of the
  limits state; the gain of the SRAM clock gates is a property of that model.
* The slice's hold at FF is +1.9 ps at sign-off (830 MHz +2.1 ps), on a scan
  input whose port buffer the hold repair turned into a delay cell.
* The duplicates report still lists repeated blocks in the RTL (the eight
  slice instances written out by hand) and the benches; they were not
  refactored.
* `make handoff` and `make handoff-830` ran on the release 1.1 build after
  the run: 23 and 32 files, each folder with its `MANIFEST.txt`.

## Releases

| release | commit | rebuilt by | record |
|---|---|---|---|
| 1.0 | 12b441b (declared at ce2a2f1) | `git checkout 12b441b && make signoff` (that revision's `make signoff` records as it runs) | `runs/release_1_0.rst` |
| 1.1, not yet declared | 0018cc3 | `git checkout 0018cc3 && make signoff` | `runs/release_1_1.rst` |

Each release is rebuilt from its commit alone, with `build/` empty; every
layout step runs at 8 threads, at which the layouts repeat exactly.

## RTL freeze

The RTL of release 1.1 is frozen at commit 0094c8d, with one change since
release 1.0:

* Each SRAM is clocked through a clock gate of its own inside its wrapper,
  enabled by its access (0094c8d). The SRAM model charges its clock pin on
  every edge whatever the enables say, and the enables are high on 0.6 to
  15% of the workload's cycles: the SRAM clock pins took 21.5 of the slice's
  53.7 mW at sign-off. The locked bench passes unchanged, with the same
  figures.

Release 1.0's RTL was frozen at commit 85d11f4. The slice outline stays
177.12 x 213.84 um (37,875.3 um2), which the locked slice limits hold as a
goal. The changes since the first freeze at 3f66395, each with its reason:

* The hash mixer's assertions start at the first reset (1921b66), since the
  engine's gate-level runs from a random start state failed on them.
* `noc_rst_n` is registered at the west edge on `noc_clk` (7e5387b), because
  the raw port had no room in its input budget to reach the core side's
  synchroniser.
* Each slice scan chain passes one engine register on the way in and out
  (c5a50db), because the far slices lie beyond a half-period port budget from
  the west scan pins.
* The probe engine folds the reversed low bits into the word bits of the
  first slot (288dbc2). A run of consecutive union hashes had filled a run of
  slots, and the clustered rebuild took 11,000 cycles; it now takes 3,007
  against 3,500 (`runs/rebuild_slot_trial.rst`).
* The abort flit carries 2^63 in every lane (5a53df1), because an empty data
  flit carried the same bits as the old all-ones abort.
* Lookups wait in a queue of eight in front of the probe entries, and a
  slice's next intersect reply overlaps the end of the last (85d11f4), for
  the intersect rate (1,684 to 3,200). Two reviews of the changed plan gave
  18 findings (DR-22 to DR-39), each a bench case that passes.

## Targets

Release 1.0 figures come from its release run (release-1.0, commit 12b441b),
release 1.1 figures from its own (release-1.1, commit 0018cc3), and those of
the base engine from the development build of the same layouts, unless the
row names another source. `make check-targets` judges the rows marked *.

| target | required | release 1.0 (12b441b) | release 1.1 (0018cc3) |
|---|---|---|---|
| core clock 800 MHz, both levels | setup and hold met in both modes | met (see `runs/release_1_0.rst`) | met at both levels (see Status) |
| core clock 830 MHz by timing ECO | at most 3% of a level's cells a round | slice no cell changed, engine 240 resized (0.47%) | slice 290 cells (0.60%), engine 146 (0.30%), `runs/eco_830_5.rst` |
| block power in the workload, 800 MHz * | at most 396 mW in 1.1 | 440.4 mW | 283.1 mW |
| block power, 830 MHz * | at most 405 mW in 1.1 | 450.4 mW | 287.3 mW |
| slice power, 800 MHz * | at most 48.3 mW in 1.1 | 53.7 mW | 34.1 mW (830 MHz: 34.6 mW) |
| hold buffers, slice, both revisions * | at most 700 in 1.1 | 1,400 | 1,064, open (830 MHz: 1,317, open) |
| hold buffers, engine, both revisions * | at most 1,900 in 1.1 | 3,816 | 1,871 (830 MHz: 1,902, open) |
| repair and port buffers, engine, both revisions * | at most 11,200 in 1.1 | 15,660 (the plan's breakdown: 14,968) | 15,639, open (830 MHz: 15,639, open) |
| engine static drop, each rail, both revisions * | at most 1.8% in 1.1, 2.0% share | 1.945/1.861% (830 MHz: 1.988/1.903%) | 1.234/1.182% (830 MHz: 1.251/1.199%) |
| slice static drop, each rail * | 1.0% share | 0.375/0.363% | 0.368/0.352% (830 MHz: 0.382/0.366%) |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,747 | 3,747 |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,054 | 1,054 |
| clustered rebuild, a run of consecutive union hashes (`make bench-rebuild-time`) | at most 3,500 | 3,007 (bench at 85d11f4) | 3,007 (bench at 0018cc3) |
| intersect from four slices | 3,600 per 1,000 cycles | 3,200 (open, bench at 85d11f4, slices 0 to 3 at 800 MHz) | 3,200 (open, bench at 0018cc3, slices 0 to 3 at 800 MHz) |
| cells of the whole block * | about 208,000 (at most 228,800) | 381,983 (8 x 41,907 + 46,727), missed | 383,078 (8 x 42,276 + 44,870), open |
| slice outline | at most 1.5:1, goal 37,876 um2 | 177.12 x 213.84 um, 1.21:1 | the same |
| engine outline | about 1.6:1, channels at most 12 um, goal 397,046 um2 | 797.04 x 498.15 um, 1.60:1, 11.664 um | the same |
| SLVT share * | at most 32% | slice 5.7%, engine 8.1% | slice 4.8%, engine 7.1% |
| flat timing, port register offset | 5% of the period | 45.6 ps at SS, 45.7 ps at FF; setup +58.6 ps, hold +8.1 ps | 36.0 ps at SS, 38.6 ps at FF; setup +33.7 ps, hold +5.4 ps (830 MHz: setup +25.4 ps, hold +10.7 ps, against 60.2 ps) |
| chains | at most 500 flops | slice 456, engine 458 | slice 456, engine 467 |

## Hand-off

`make handoff` writes the base revision into `build/handoff/base` and
`make handoff-830` the 830 MHz revision into `build/handoff/830`, each with
`MANIFEST.txt` (size and SHA-256 of every file). Nothing of it is committed.
How the chip team reads them in is in `doc/integration.rst`.

| folder | contents |
|---|---|
| `gds/` | the engine with its slices merged, and the slice |
| `lef/` | the LEF abstracts of the engine and the slice |
| `lib/` | Liberty of both levels at SS, TT and FF, one corner a session |
| `spef/` | parasitics of both levels at each corner |
| `netlist/` | the final netlists of both levels |
| `sdc/` | the `func` and `shift` constraints of both levels |
| `pins/` | the south-edge pin order |
| `eco_scripts/` | the 830 MHz revision only: the period patch, ECO settings, rules and scripts, and the round records |

## Rebuilding

The test command is `make ci`. It runs what continuous integration runs:
the reference model's tests, the bench's case files against their generator,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice flow through placement with its own checks and the equivalence proof of
the stitched netlist, and `signoff run --early` at both levels.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | the twelve runs of the testbench on the RTL |
| `make bench-review` | the four runs of the review cases (two also run inside `make bench`) |
| `make bench-intersect-rate` | the four-slice intersect rate, a listed miss |
| `make bench-rebuild-time` | a rebuild of hashes clustered under a theta of all ones |
| `make model` | the two protocol models (outside CI; needs the Debian package rumur) |
| `make slice-gds`, `make engine-gds` | a level through routing to GDS, stage by stage |
| `make slice-abstract`, `make engine-abstract` | a level's LEF and its Liberty at SS, TT and FF, one corner a session |
| `make eco` | the 830 MHz revision: the ECO round on a copy of each routed level, the slice first, and the engine's views, in `build/eco-830/` |
| `make signoff` | every layout from a clean checkout, the sign-off command on both revisions of both levels (two runs side by side, the slices first), whose `record` check compares each level's figures with `runs/signoff.csv`, then the own checks of both revisions |
| `make signoff RECORD=1` | the same, recording each level's figures in `runs/signoff.csv` instead, after a change that moves them |
| `make layout-checks` | the targets that the sign-off command does not measure, and flat timing across the hierarchy |
| `make simulation-checks` | the scan shift through every chain at both levels and the four-state reset check |
| `make eco-checks` | the own checks of the 830 MHz revision, with the equivalence proof of the repaired slice |
| `make cell-breakdown` | the cells of both levels by unit and kind |
| `python3 scripts/power_breakdown.py build/signoff/slice build/signoff/engine` | the sign-off power of each level by kind and unit, clock gating and SRAM duties |
| `make engine-gds-picture` | the picture above, from the merged GDS of the routed engine |
| `make handoff`, `make handoff-830` | the hand-off folders above |

The project needs the installed `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools.
Their versions and the step that each runs are in `tools/README.rst`. Open
tools draw the pictures and merge the GDS. `build/` is where every stage
writes, and it is never committed. A stage runs again when the content of its
inputs changes, and every layout step runs at 8 threads, the count at which
the recorded layouts repeat exactly.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`common/` wrappers and package, `slice/`, `engine/`) |
| `tb/` | the self-checking top-level testbench, the SRAM and clock gate models, and the benches of the own checks (`tb/checks/`) |
| `model/` | the Python reference model and the Murphi models of the table protocol |
| `tests/cases/` | the bench's case files, generated by the reference model |
| `constraints/` | SDC by level and mode, and the south-edge pin order |
| `flow/` | the layout stages, one script a stage, and their settings by level |
| `scripts/` | the project's own checks, the cell breakdown, the hand-off rules and the generator of the bump list |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `eco/` | the 830 MHz revision: the period patch, the ECO settings and its make rules |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the model checking and the integration notes |
| `runs/` | the runs table, the run records and the layout pictures |
| `tools/` | everything that names the team's tools |
