# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Routed slice](runs/slice_route.png)

![Routed engine, engine-route-2](runs/engine_route.png)

## Status

The 800 MHz base revision is **signed off at both levels**. Both layouts
were rebuilt from a clean checkout of commit 6abd168 at 8 threads, and the
slice's and the engine's full sign-off runs, with the configurations as
split at commit 7bdc526, ended in SIGNOFF PASS, with 27 and 29 checks passed
(the rest not applicable). They gave the same figures as the runs of
slice-route-3 and engine-route-3 (`runs/slice_route_3.rst`,
`runs/engine_route_3.rst`).

The 830 MHz revision is made by one timing ECO round on each level
(`runs/eco_830_1.rst`). Its sign-off runs were made on the trees of commits
25cae44 (slice) and 91328c5 (engine), whose design, layout and constraint
files are those of 6abd168 and the ECO's. The
slice's revision is signed off (SIGNOFF PASS, 29 checks). The engine's
passes 29 checks, DRC included, and ends in SIGNOFF OPEN: its round changed
nothing, and the command refuses to compare a layout with itself in
`frozen`, so that item is a `tool:` row with an own stand-in.

The project's own checks still have the misses listed under Open items, so
`make signoff` does not pass yet, and the block as a whole is not signed
off. Every figure below comes from the runs named in its row.

| target | required | measured | source |
|---|---|---|---|
| slice setup and hold at 1.25 ns (SS setup, FF hold, 5% OCV) | met in both modes | setup +38.8 ps at SS, hold +9.0 ps at FF, both modes met at SS, TT and FF | slice sign-off run of slice-route-3 |
| engine setup and hold at 1.25 ns | met in both modes | setup +56.6 ps at SS, hold +5.8 ps at FF, both modes met at SS, TT and FF | engine sign-off run of engine-route-3 |
| core clock 830 MHz (1.2048 ns) | timing ECO after sign-off, at most 3% of a level's cells a round | slice: setup +17.8 ps at SS, hold +9.0 ps at FF, 53 cells changed (0.11%), SIGNOFF PASS; engine: setup +35.5 ps, hold +5.8 ps, no cell changed, SIGNOFF OPEN on frozen (tool) | sign-off runs of `signoff/slice_830.toml` and `signoff/engine_830.toml` |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,739 | bench, `+test=workload` |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,045 | bench, `+test=workload` |
| intersect from four slices (`make bench-intersect-rate`) | four items a cycle (3,600 per 1,000) | 1,684 (open) | bench, `+test=intersect_rate` |
| slice utilisation | 52% | 49.6% (macros and taps counted) | `make check-targets` on slice-route-3 |
| placed cells, slice | ceiling 48,000 (planned 24,000) | 42,221 | slice-route-3 |
| placed cells, engine | ceiling 32,000 (planned 16,000) | 52,481 after routing and repair, 8,316 of them hold buffers (open) | engine-route-3 |
| cells of the whole block | about 208,000 | 390,249, eight routed slices of 42,221 and the routed engine of 52,481 (open) | `make check-targets` |
| SLVT share of cells | at most 32% at each level | slice 3.1%, engine 10.4% | `make check-targets` |
| scan chains | at most 500 flops, one clock each | slice 22 of at most 429 (431 at the engine's pins, with its two scan stages), engine 22 of at most 435 (core) and 11 of at most 452 (link) | scan shift check on the routed netlists |
| slice outline | at most 1.5:1 | 177.12 x 213.84 um, 1.21:1, 37,875 um2 | `flow/slice/settings.tcl` |
| engine outline | about 1.6:1, channels at most 12 um | 752.49 x 498.15 um, 1.51:1, 11.664 um channels (south strip 54.0 um, DR-21) | `flow/engine/settings.tcl` |
| engine global-route overflow | none before detailed routing | 2 gcell edges, which the router resolved (0 violations) | engine-route-3 |
| slice static drop | at most 1.0% of each rail (the slice's share of 3%) | VDD 0.375%, VSS 0.361% | slice sign-off run |
| engine static drop | at most 2.0% of each rail | VDD 1.83%, VSS 1.95% | engine sign-off run |
| slice DRC, LVS, routing, gate-level runs, equivalence | clean | clean | slice sign-off run |
| engine routing, LVS, DRC | clean | clean (DRC on 760 of 3,800 windows, as the command samples) | engine sign-off run |
| engine gate-level runs, equivalence, RTL reading | pass | pass | engine sign-off run |
| power in the workload | (estimate in the plan: 31 mW a slice) | slice 53.7 mW, engine 439.0 mW with its slices | sign-off runs |
| slice mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | slice sign-off run |
| engine mutants | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 | engine sign-off run of engine-route-3 |

## RTL freeze

The RTL was frozen at commit 3f66395. The slice outline is 177.12 x 213.84 um,
a die area of 37,875.3 um2. Three changes have come since, each with its
reason:

* The hash mixer's assertions start at the first reset (commit 1921b66),
  because the engine's gate-level runs from a random start state failed at
  the first clock edge on them. Synthesis does not read them.
* `noc_rst_n` is registered at the west edge on `noc_clk` (commit 7e5387b),
  as the plan's reset section describes. The raw port reached the core side's
  synchroniser within a 1 ns crossing bound that its 0.5 ns input budget left
  no room for. The link's port registers and the egress credit count still
  clear on the pin.
* Each slice scan chain passes one engine register on the way in and one on
  the way out (commit c5a50db), because the far slices lie about 700 um from
  the west scan pins, beyond the functional-mode port budget of half a period.

A later RTL change needs such a reason.

## Open items

Each has its figure in `signoff/pending` or in the table above.

* Flat timing across the hierarchy meets setup (+52.4 ps at SS) and hold
  (+1.9 ps at FF), but the engine's registers at the slice boundary sit
  67.3 ps from their mean clock arrival at SS against 62.5 ps, and against
  60.2 ps in the 830 MHz revision. The engine's core tree spreads its
  registers by about 280 ps.
* The engine's 830 MHz sign-off is open on `frozen` alone (a `tool:` row):
  its round met both margins at the start and changed nothing, and the
  command stops that check on a layout equal to its start.
  `make eco-frozen-engine` holds the two layouts equal in its place.
* Intersect throughput. The collector packs seven items a packet, but each
  slice issues about 0.42 lookups a cycle and the egress FIFO takes one
  record a core cycle, so four slices reach 1,684 input items per 1,000
  cycles (DR-17).
* A rebuild of 700 consecutive union hashes just under a theta of all ones
  takes up to 11,000 cycles (`make bench-rebuild-time`), against the bench's
  limit of 3,500 and about 1,000 cycles in the workload. The run of hashes
  fills a run of consecutive table slots, and each collision steps through
  it. A new first slot for each hash brought it to 3,007 cycles in the bench,
  but it was backed out because the engine's layout on the new slice views
  did not close (`runs/rebuild_slot_trial.rst`).
* Cell counts. The slice places at 42,221 cells against the planned 24,000,
  and the engine at 52,481 against its ceiling of 32,000. About 8,300 of the
  engine's cells are hold buffers on shift paths between scan neighbours,
  whose clocks differ by up to 300 ps on the core tree.
* An egress data flit whose lanes are all empty is the same bits as the abort
  flit; the bench tells them apart only by the core-reset window.
* The bench takes about 80 s in the sign-off command against an aim of
  40 s, and it checks neither arbitration order nor the exact count of 512
  hashes below a rebuilt theta.

## Using this repository

The test command is `make ci`. It runs what continuous integration runs:
the reference model's tests, the bench's case files against their generator,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice flow through placement with its own checks and the equivalence proof of
the stitched netlist, and `signoff run --early` at both levels.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | every run of the testbench on the RTL |
| `make bench-intersect-rate` | the four-slice intersect rate, a listed miss |
| `make bench-rebuild-time` | a rebuild of hashes clustered under a theta of all ones, a listed miss |
| `make model` | the two protocol models (outside CI; needs the Debian package rumur) |
| `make slice-gds`, `make engine-gds` | a level through routing to GDS, stage by stage |
| `make slice-abstract` | the slice's LEF and its Liberty at SS, TT and FF, one corner a session |
| `make engine-abstract` | the engine's LEF and its Liberty at SS, TT and FF, one corner a session, for the chip's integration |
| `make eco` | the 830 MHz revision: the timing ECO round on a copy of each routed level, the slice first, and the engine's views, in `build/eco-830/` |
| `make signoff-slice-830`, `make signoff-engine-830` | the sign-off command on the 830 MHz revision of each level |
| `make eco-checks` | the project's own checks on the 830 MHz revision |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, the project's own checks, then the same for the 830 MHz revision (outside CI) |
| `make layout-checks` | the targets that the sign-off command does not measure, and flat timing across the hierarchy |
| `make simulation-checks` | the scan shift through every chain at both levels and the four-state reset check |

The project needs the installed `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools.
Their versions and the step that each runs are in `tools/README.rst`. Open
tools draw the pictures and merge the GDS. `build/` is where every stage
writes, and it is never committed. A stage runs again when the content of its
inputs changes, so a change to a level's settings rebuilds that level, and an
engine target first rebuilds the slice views that it reads.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`common/` wrappers and package, `slice/`, `engine/`) |
| `tb/` | the self-checking top-level testbench, the SRAM and clock gate models, and the benches of the own checks (`tb/checks/`) |
| `model/` | the Python reference model and the Murphi models of the table protocol |
| `tests/cases/` | the bench's case files, generated by the reference model |
| `constraints/` | SDC by level and mode, and the south-edge pin order |
| `flow/` | the layout stages, one script a stage, and their settings by level |
| `scripts/` | the project's own checks and the generator of the bump list |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `eco/` | the 830 MHz revision: the period patch, the ECO settings and its make rules |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the model checking and the integration notes |
| `runs/` | the runs table, the run records and the layout pictures |
| `tools/` | everything that names the team's tools |
