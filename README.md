# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Routed engine with its eight slices drawn from their layout, release 1.3 build](runs/engine_route.png)

## Status

Release 1.3 is the signed-off release, at commit 3d3c152 (RTL frozen at
4ef0525). Every level and revision passes the sign-off command:

| level and revision | sign-off command | setup at SS | hold at FF | power |
|---|---|---|---|---|
| slice, 800 MHz | **SIGNOFF PASS, 28 checks** | +25.9 ps | +5.4 ps | 34.6 mW |
| engine, 800 MHz | **SIGNOFF PASS, 29 checks** | +101.7 ps | +1.0 ps | 287.3 mW |
| slice, 830 MHz | **SIGNOFF PASS, 29 checks, frozen included** | +16.9 ps | +10.1 ps | 35.1 mW |
| engine, 830 MHz | **SIGNOFF PASS, 30 checks, frozen included** | +97.3 ps | +8.4 ps | 291.7 mW |

The four runs are `make signoff-slice RECORD=1`, `make signoff-slice-830
RECORD=1`, `make signoff-engine RECORD=1` and `make signoff-engine-830
RECORD=1` on the build of commit 5a7be7f (run release-1.3), the slices'
first. The figures are recorded in `runs/signoff.csv` and the runs in
`runs/release_1_3.rst`.

On the same build, `make simulation-checks` passed: the scan shift through
all 22 slice chains and all 209 engine chains (10,336 and 97,579 flops,
longest 470 and 487) and the four-state reset check. Flat timing across the
hierarchy read setup +59.7 ps, hold +5.4 ps and a port register offset of
43.3 ps at SS and 50.8 ps at FF against 62.5 ps, and on the 830 MHz revision
+28.9 ps and +8.4 ps with the same offsets against 60.2 ps. Of `make
eco-checks`, the scan shift of both levels and both equivalence proofs (the
slice's round against the RTL, the engine's against its base netlist)
passed. `make check-targets` of both revisions ended with 0 failures, its
open rows on their pending keys (targets-cells, targets-hold-slice,
targets-hold-engine and targets-repair-engine, and their 830 MHz rows). The
locked bench passes unchanged with the figures below, and `make
bench-faults` passed all nine fault runs of that build. The tenth,
`both_resets`, was added to the bench after the release (feb8b43) and
passes on the same RTL.

Release 1.3 changes the rebuild's select: its first pass bins the five bits
from theta's leading one into 32 bins, so that uniform hashes below theta
fill 16 to 32 bins at any theta, and the split first pass of release 1.2 is
gone. Uniform sets under thetas just above 1.5 times a power of two that
needed a third select pass now take two, and rebuild in 1,011 to 1,059 core
cycles where they took 1,131 to 1,179 (`runs/rebuild_third_pass.rst`). A set
that still needs a third pass stays over 1,100 cycles (see below). The
slice's sign-off also runs a bench of the slice alone at its ports
(`tb/slice_ports_tb.sv`), which checks its outputs through a core reset.
Release 1.3 keeps the ports, pins, outlines, SRAMs and every other unit of
release 1.2, whose fault mends (`runs/engine_faults.rst`) it carries.

Targets that are not met, each with its row in `signoff/pending`:

* **Rebuild time of a select that needs a third binning pass.** A rebuild
  whose chosen bin after two select passes holds more than 16 hashes takes
  1,117 to 1,174 core cycles against 1,100, since the third pass reads the
  whole old region again (`make bench-faults-misses`, cases 2 and 3 of the
  fault run `rebuild_third_pass`, a listed miss). Uniform sets almost never
  need one under release 1.3's select: none of 300,000 under its worst
  theta in the select's model (`scripts/select_passes.py`), where release
  1.2's needed one about once in 13,600 rebuilds under thetas just above 1.5
  times a power of two. The two mends that let a third pass read only the
  words that hold the chosen bin met 1,098 and 1,001 cycles, but need 11,076
  and 13,329 slice registers, beyond the slice's 22 scan chains of 500 flops
  and its floorplan budget (`runs/rebuild_third_pass.rst`).
* **Intersect throughput.** Four slices answering intersects of 32 retained
  hashes reach at most 3,200 input items per 1,000 core cycles against
  3,600. The bench's run (`make bench-intersect-rate`) reads 3,200 at
  800 MHz and 3,133 at 830 MHz in slices 0 to 3 of the south row, and the
  same traffic reads 2,612 at either clock in slices 4 to 7 of the north
  row, whose egress credit loop is two cycles longer
  (`runs/intersect_rate_rows.rst`). Three attempts beyond the collector
  packing are recorded (`runs/intersect_rate_2.rst` to `_4.rst`). The egress
  FIFO's one record a core cycle binds at 3,200 for replies of 32 matches,
  and the link's packet format caps such replies at 3,333 (3,636 with the
  fewest flits the interface allows), so the target cannot be met through
  the egress as the interface stands.
* **Slice hold buffers, both revisions.** 1,225 against 700, and 1,649 in
  the 830 MHz revision, whose round added 424 (release 1.0: 1,400). The SRAMs' clock gates shorten
  the SRAMs' lead over their input registers, and sign-off's port register
  rule keeps the registers that write the SRAMs within 62.5 ps of the mean
  clock arrival, so they can be clocked only about one buffer later. The
  routed repair, which now reads the fast corner's hold from an extraction
  read back for each corner, added 488 in its round. Three attempts are recorded in
  `runs/buffer_recovery_1_1.rst`.
* **Engine hold buffers, both revisions.** 2,186 against 1,900, and 2,357
  in the 830 MHz revision (release 1.2: 1,467). The routed repair, which
  repairs every end within its 6 ps hold margin, inserted 1,207 of them
  after routing on release 1.3's layout, where routing had left hold at
  -17.6 ps on six ends. The cause was not traced further, and no attempt to
  lower the count has been made on this layout.
* **Engine repair and port buffers, both revisions.** 14,589 against 11,200
  in both revisions (release 1.0: 15,660 by the same count). The spine's wires to the slice pins and the collector bind. Three
  different attempts are recorded in `runs/buffer_recovery_1_1.rst`; the
  best cut the count by about 12% but broke setup by 184 ps before routing.
* **Cells of the whole block.** 400,235 placed cells against the
  requirements' about 208,000 (at most 228,800 with 10% allowed), and
  403,798 in the 830 MHz revision. Synthesis gives a slice 10,336 registers
  where the first estimate counted about
  5,400, with about 2.6 cells each, and the engine's spine, clock tree, hold
  and repair buffers add about 17,700 (`doc/plan.rst`, Cell breakdown).
  Meeting the figure would take about 45% of every slice's cells, and it
  has not been tried.

Weaknesses that are listed but have no row:

* The locked bench's `reset_sweep` run fails at `+seed=4`, a seed outside
  its locked list, with "continuation packet kind 2 group 2 without an open
  reply" at core cycle 8,000 (seeds 21, 28 and 29 of the first 40 fail the
  same way). A core reset cuts a status reply's end packet after its header.
  `noc_tx` closes the packet with the abort flit and, since the reply's end
  count never went, then sends an aborted end, as Lorcha-TSE plan, Resets
  says. The locked bench and the fault bench take the abort-closed end
  packet as the reply's end and expect no aborted end. Lorcha-TSE interface,
  Resets in traffic, allows either reading. Making the RTL follow the benches
  means closing the reply at its end header in `noc_tx`, restating the rule
  in both documents, a new fault run and a new layout, which were not done.
* Union hashes that share their low bits share one probe sequence, since
  the first slot and the stride come from bits 18:0. 960 of them that share
  16 bits take 60,207 core cycles to insert and 13,715 to rebuild, and 960
  that share all 19 bits 233,633 and 68,610 (`runs/rebuild_shared_bits.rst`).
  The 3,007 of the clustered rebuild is a run of consecutive hashes.
* The fault bench draws its uniform hashes as a 64-bit random value modulo
  the range, which is not uniform. Under a theta just above 1.5 x 2^62 the
  lower two thirds of the range come up three times to the upper third's
  two, and sets needing a third pass under release 1.2's select came about
  3 times as often as under NumPy's uniform draw (1 in 4,450 against 1 in
  13,600). `rebuild_four_pass` and the first case of `rebuild_third_pass`
  draw this way.
* `rebuild_third_pass` sees only the ports, so it takes the pass count of
  each set from the select's model, not from the RTL, and its planted sets
  are not uniform.
* A packet whose header comes less than two `core_clk` cycles before the
  last edge of a core reset may still be processed (Lorcha-TSE interface,
  Resets in traffic). `make bench-faults` holds the release case to that
  window in simulation, which has no metastability.
* Survivors of a group that is not rebuilding can wait in the survivor queue
  behind those of a group that waits for its rebuild, through that rebuild.
  They are delayed, not lost.
* Mutant 105 of the engine's sign-off run (`dispatch` taking the cut as
  reached at once) and mutant 24 (no drain of the ingress FIFO during a core
  reset) survive the locked bench. `make bench-faults` kills both, mutant 24
  in `core_reset_backlog`, which was added for it (`runs/engine_faults.rst`).
* A one-line fault of `cdc_fifo` (the reader's binary pointer set to all
  ones, not 0, under the clear handshake) passes every other test of CI.
  `make bench-faults` kills it in `both_resets`, which applies both resets
  and sees a stale reply leave the block when `core_rst_n` rises first. When
  `noc_rst_n` rises first, the stale records are dropped inside the block and
  no output can show the fault (`runs/engine_faults.rst`, Stale record after
  both resets).
* `scan_shift_assert` shows only that no assertion fires in 300 shift
  cycles from one busy state, since the simulator stops at the first one.
* The engine's port margin of 40 ps is a measured figure (29.6 ps between
  the two references on the ecbd830 layout), not derived from the slice's
  view; flat timing is the check that shows if it runs short.
* The base layouts' routed repair times only on the router's own
  extraction, which reads the clock trunks with less coupling than
  sign-off's. Only the 830 MHz round also times on OpenROAD's extraction
  (`tools/README.rst`). The base engine passes hold with +1.0 ps. Moving the
  base flow to both extractions needs a new base layout and new runs of all
  four, which were not done.
* The routed repair of each level keeps a few ps of hold in hand (slice 5,
  engine 6 ps). A smaller margin saves about 120 buffers a ps in the engine,
  and was not taken.
* The SRAM power is what the SRAM Liberty and the fixed SRAM figures of the
  limits state; the gain of the SRAM clock gates is a property of that model.
* The duplicates report still lists repeated blocks in the RTL (the eight
  slice instances written out by hand, and the simulation-only enable of the
  assertions in five modules) and the benches (the fault testbench repeats
  the locked testbench's port list and instance, and its runs declare their
  locals alike), `tb/slice_ports_tb.sv` repeats the key hash of the bench
  package and the port list of the slice, and `flow/extract.tcl` repeats
  the reading of the views in `flow/picture.tcl`. They were not refactored.

## Releases

| release | commit | rebuilt by | record |
|---|---|---|---|
| 1.0 | 12b441b (declared at ce2a2f1) | `git checkout 12b441b && make signoff` (that revision's `make signoff` records as it runs) | `runs/release_1_0.rst` |
| 1.1, never declared | 0018cc3 | `git checkout 0018cc3 && make signoff` | `runs/release_1_1.rst` |
| 1.2 | a87c62d (base levels built as at 2ddef02) | `git checkout a87c62d && make signoff` | `runs/release_1_2.rst` |
| 1.3 | 3d3c152 (built as at 5a7be7f) | `git checkout 3d3c152 && make signoff` | `runs/release_1_3.rst` |

Each release is rebuilt from its commit alone, with `build/` empty; every
layout step runs at 8 threads, at which the layouts repeat exactly. Release
1.1 was built and recorded but its base engine's run never finished, and
release 1.2 replaces it, as release 1.3 replaces release 1.2. Release 1.0
stays rebuildable from its commit. No ECO script or metal patch of an earlier layout
is left in the tree: the 830 MHz round (`eco/`) runs on each new layout.

## RTL freeze

The RTL of release 1.3 is frozen at commit 4ef0525, with one change since
release 1.2's freeze at a8c81bb:

* The select's first pass bins the five bits from theta's leading one into
  32 bins, walked two a cycle, in place of four bits and the split pass
  (4ef0525). Uniform sets that needed a third pass under release 1.2's
  select now take two.

Release 1.2's changes since release 1.1's freeze at 0094c8d:

* The link's flit registers clear on the `noc_rst_n` pin, the ingress FIFO
  marks the cut of a NoC reset for `dispatch`, `noc_tx` keeps a flag through
  a NoC reset that its head record has sent a flit, and `noc_rx` writes
  start records around a core reset, after which the core side drops every
  record up to the first one (5d0a75f). Assertions are off in shift mode and
  until the next reset after it.
* The slice holds a group's items from its rebuild request on, and the
  select's first pass starts one bit lower when the bit below theta's
  leading one is clear (a8c81bb).

Release 1.1's one change since release 1.0, frozen at 0094c8d:

* Each SRAM is clocked through a clock gate of its own inside its wrapper,
  enabled by its access. The SRAM model charges its clock pin on every edge
  whatever the enables say, and the SRAM clock pins took 21.5 of the
  slice's 53.7 mW at sign-off of release 1.0.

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

Release 1.0 figures come from its release run (release-1.0, commit 12b441b)
and release 1.3 figures from its own (release-1.3 on the build of 5a7be7f),
unless the row names another source. Release 1.2's are in
`runs/release_1_2.rst`. The release 1.1 targets hold for release 1.3.
`make check-targets` judges the rows marked *.

| target | required | release 1.0 (12b441b) | release 1.3 (3d3c152) |
|---|---|---|---|
| core clock 800 MHz, both levels | setup and hold met in both modes | met (see `runs/release_1_0.rst`) | met at both levels (see Status) |
| core clock 830 MHz by timing ECO | at most 3% of a level's cells a round | slice no cell changed, engine 240 resized (0.47%) | slice 452 cells (0.90%), engine 305 (0.64%), `runs/release_1_3.rst` |
| block power in the workload, 800 MHz * | at most 396 mW in 1.1 | 440.4 mW | 287.3 mW |
| block power, 830 MHz * | at most 405 mW in 1.1 | 450.4 mW | 291.7 mW |
| slice power, 800 MHz * | at most 48.3 mW in 1.1 | 53.7 mW | 34.6 mW (830 MHz: 35.1 mW) |
| hold buffers, slice, both revisions * | at most 700 in 1.1 | 1,400 | 1,225, open (830 MHz: 1,649, open) |
| hold buffers, engine, both revisions * | at most 1,900 in 1.1 | 3,816 | 2,186, open (830 MHz: 2,357, open) |
| repair and port buffers, engine, both revisions * | at most 11,200 in 1.1 | 15,660 (the plan's breakdown: 14,968) | 14,589, open (830 MHz: 14,589, open) |
| engine static drop, each rail, both revisions * | at most 1.8% in 1.1, 2.0% share | 1.945/1.861% (830 MHz: 1.988/1.903%) | 1.251/1.199% (830 MHz: 1.270/1.216%) |
| slice static drop, each rail * | 1.0% share | 0.375/0.363% | 0.315/0.369% (830 MHz: 0.327/0.383%) |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,747 | 3,751 |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,054 | 1,030 (`make bench-faults`, theta just above 2^62: at most 1,050; `make bench-faults-misses`: 1,174, open) |
| clustered rebuild, a run of consecutive union hashes (`make bench-rebuild-time`) | at most 3,500 | 3,007 (bench at 85d11f4) | 2,889 |
| intersect from four slices | 3,600 per 1,000 cycles | 3,200 (open, bench at 85d11f4, slices 0 to 3 at 800 MHz) | 3,200 (open, slices 0 to 3 at 800 MHz; 3,133 at 830 MHz; slices 4 to 7: 2,612, `runs/intersect_rate_rows.rst`) |
| cells of the whole block * | about 208,000 (at most 228,800) | 381,983 (8 x 41,907 + 46,727), missed | 400,235 (8 x 44,591 + 43,507), open (830 MHz: 403,798) |
| slice outline | at most 1.5:1, goal 37,876 um2 | 177.12 x 213.84 um, 1.21:1 | the same |
| engine outline | about 1.6:1, channels at most 12 um, goal 397,046 um2 | 797.04 x 498.15 um, 1.60:1, 11.664 um | the same |
| SLVT share * | at most 32% | slice 5.7%, engine 8.1% | slice 4.8%, engine 6.6% |
| flat timing, port register offset | 5% of the period | 45.6 ps at SS, 45.7 ps at FF; setup +58.6 ps, hold +8.1 ps | 43.3 ps at SS, 50.8 ps at FF; setup +59.7 ps, hold +5.4 ps (830 MHz: setup +28.9 ps, hold +8.4 ps, against 60.2 ps) |
| chains | at most 500 flops | slice 456, engine 458 | slice 470, engine 487 |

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
the fault runs,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice flow through placement with its own checks and the equivalence proof of
the stitched netlist, and `signoff run --early` at both levels.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | the twelve runs of the testbench on the RTL |
| `make bench-review` | the four runs of the review cases (two also run inside `make bench`) |
| `make bench-faults` | the ten fault runs beside the locked testbench, with assertions on (`runs/engine_faults.rst`) |
| `make bench-faults-misses` | `rebuild_third_pass`, a fault run that fails on the RTL in the tree, a listed miss |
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
| `tb/` | the self-checking top-level testbench, the fault testbench beside it, the SRAM and clock gate models, and the benches of the own checks (`tb/checks/`) |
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
