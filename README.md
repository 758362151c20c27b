# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Routed engine with its eight slices, release build](runs/engine_route.png)

## Status

Release 1.0 is declared at the commit that adds this status. Every figure in
this section comes from one `make signoff` on a clean clone of commit 12b441b
(run release-1.0, `runs/release_1_0.rst`, 7,605 s), which rebuilt every
layout at 8 threads and ended with "every level and every own check
passed". The later commits change documents, run records and the recorded
figures only; the layouts are those of 12b441b.

| level and revision | sign-off command | setup at SS | hold at FF |
|---|---|---|---|
| slice, 800 MHz | **SIGNOFF PASS**, 28 checks | +50.9 ps | +3.6 ps |
| engine, 800 MHz | **SIGNOFF PASS**, 29 checks | +80.1 ps | +18.0 ps |
| slice, 830 MHz | **SIGNOFF PASS**, 29 checks, frozen included | +19.3 ps | +3.6 ps |
| engine, 830 MHz | **SIGNOFF PASS**, 30 checks, frozen included | +86.5 ps | +18.0 ps |

Own checks of both revisions pass: `make layout-checks`,
`make simulation-checks` and `make eco-checks` (the scan shift through every
chain, the four-state reset check, every target of `make check-targets`,
flat timing across the hierarchy and both ECO equivalence proofs). Flat
timing reads setup +58.6 ps (+18.0 ps at 830 MHz), hold +8.1 ps, and a port
register offset of 45.6 ps at SS and 45.7 ps at FF against 62.5 ps (60.2 ps
at 830 MHz).

The earlier declaration of release 1.0, at 206426b on the layouts of ecbd830,
missed flat timing's hold by 1.0 ps on one scan output pin and is
superseded. Flat timing takes the port budgets from the mean clock arrival
of the whole block, which the slices' registers put about 30 ps later than
the engine's own; the engine's flow now repairs its core_clk outputs' hold
and its inputs' setup against that later point (`runs/engine_port_margin.rst`),
and the `flat-timing` row is gone.

Not signed off, with its row in `signoff/pending`:

* **Intersect throughput.** Four slices answering intersects reach 3,200
  input items per 1,000 core cycles against 3,600 (`make bench-intersect-rate`).
  Three attempts beyond the collector packing are recorded
  (`runs/intersect_rate_2.rst` to `_4.rst`). The egress FIFO's one record a
  core cycle binds at 3,200 for replies of 32 matches, and the link's packet
  format caps such replies at 3,333 (3,636 with the fewest flits the
  interface allows), so the target cannot be met through the egress as the
  interface stands.

Weaknesses that are listed but have no row:

* The engine's port margin of 40 ps is a measured figure (29.6 ps between
  the two references on the ecbd830 layout), not derived from the slice's
  view; flat timing is the check that shows if it runs short.
* The engine holds 3,816 hold buffers, mostly in the link receiver (1,080),
  among the scan stages (1,071, between the scan input pins and the stage
  registers in the channel between the slice rows) and in the collector
  (692). The flow estimates the channel branch's clock about 66 ps late at
  FF before routing, so the repair over-delays those scan inputs (one reads
  +55.8 ps of hold at FF when routed); that estimate was not corrected.
* The slice's hold at FF is +3.6 ps at sign-off, its chains keep their
  clock-gate stitching (1,400 hold buffers).
* The duplicates report still lists repeated blocks in the RTL (the eight
  slice instances written out by hand) and the benches; they were not
  refactored, since the RTL is frozen.
* `make handoff` and `make handoff-830` ran on the release build of
  12b441b after the run: 23 and 31 files, each folder with its
  `MANIFEST.txt`.

## RTL freeze

The RTL is frozen again at commit 85d11f4. The slice outline stays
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

| target | required | measured | source |
|---|---|---|---|
| core clock 800 MHz, both levels | setup and hold met in both modes | see Status | release-1.0 (12b441b) |
| core clock 830 MHz by timing ECO | at most 3% of a level's cells a round | slice no cell changed, engine 240 resized (0.47%); SIGNOFF PASS at both levels | `runs/eco_830_4.rst`, release-1.0 (12b441b) |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,747 | release-1.0 (12b441b) bench |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,054 | release-1.0 (12b441b) bench |
| clustered rebuild (`make bench-rebuild-time`) | at most 3,500 | 3,007 | bench at 85d11f4 |
| intersect from four slices | 3,600 per 1,000 cycles | 3,200 (open) | bench at 85d11f4 |
| cells of the whole block | about 208,000, corrected plan 388,000 (`doc/plan.rst`, Cell breakdown) | 381,983 (8 x 41,907 + 46,727) | release-1.0 (12b441b) |
| slice outline | at most 1.5:1 | 177.12 x 213.84 um, 1.21:1 | `flow/slice/settings.tcl` |
| engine outline | about 1.6:1, channels at most 12 um | 797.04 x 498.15 um, 1.60:1, 11.664 um | release-1.0 (12b441b) |
| SLVT share | at most 32% | slice 5.7%, engine 8.1% | release-1.0 (12b441b) |
| static drop | slice 1.0%, engine 2.0% of each rail | slice 0.375/0.363%, engine 1.945/1.861% (830 MHz: 0.387/0.377%, 1.988/1.903%) | release-1.0 (12b441b) |
| flat timing, port register offset | 5% of the period | 45.6 ps at SS, 45.7 ps at FF; setup +58.6 ps, hold +8.1 ps | release-1.0 (12b441b) |
| power in the workload | | slice 53.7 mW, engine 440.4 mW with its slices | release-1.0 (12b441b) |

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
| `make signoff` | every layout from a clean checkout, the sign-off command on both revisions of both levels (two runs side by side, the slices first), then the own checks of both revisions |
| `make layout-checks` | the targets that the sign-off command does not measure, and flat timing across the hierarchy |
| `make simulation-checks` | the scan shift through every chain at both levels and the four-state reset check |
| `make eco-checks` | the own checks of the 830 MHz revision, with the equivalence proof of the repaired slice |
| `make cell-breakdown` | the cells of both levels by unit and kind |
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
