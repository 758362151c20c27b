# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Routed slice](runs/slice_route.png)

## Status

The design is **not signed off**. Both levels have reached GDS, and the RTL is
frozen (below). The slice is routed clean, and its full sign-off run passes 26
checks and fails two, the static drop and the record of its figures
(`runs/slice_route_2.rst`). The engine's first routed pass is dirty: its global
route overflows and its detailed route keeps shorts (`runs/engine_route_1.rst`).
The figures come from commit 3f66395 (the frozen RTL and its layouts):
the slice layout run slice-route-2 and the engine run engine-route-1
(`runs/runs.csv`), and the sign-off runs named in those records.

| target | required | measured | source |
|---|---|---|---|
| slice setup and hold at 1.25 ns (SS setup, FF hold, 5% OCV) | met in both modes | setup +39.3 ps at SS, hold +7.0 ps at FF, both modes met at SS, TT and FF | slice sign-off run of slice-route-2 |
| engine setup and hold at 1.25 ns | met in both modes | setup -769.6 ps, hold -201.5 ps at global route (open) | engine-route-1 |
| core clock 830 MHz | timing ECO after sign-off | not started | |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,739 | bench, `+test=workload` |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,045 | bench, `+test=workload` |
| intersect from four slices (`make bench-intersect-rate`) | four items a cycle (3,600 per 1,000) | 1,684 (open) | bench, `+test=intersect_rate` |
| slice utilisation | 52% | 50.1% (macros and taps counted) | slice-route-2 |
| placed cells, slice | ceiling 48,000 (planned 24,000) | 42,416 | slice-route-2 |
| placed cells, engine | ceiling 32,000 (planned 16,000) | 35,495 at placement, 64,553 after repair on the congested route (open) | engine-route-1 |
| cells of the whole block | about 208,000 | 407,297, eight routed slices and the routed engine, tie cells counted (open) | `make check-targets` |
| SLVT share of cells | at most 32% at each level | slice 5.6%, engine 18.3% | slice-route-2, engine-route-1 |
| scan chains | at most 500 flops, one clock each | slice 22 of at most 429, engine 22 of at most 435 (core) and 11 of at most 451 (link) | scan shift check on the routed netlists |
| slice outline | at most 1.5:1 | 177.12 x 213.84 um, 1.21:1, 37,875 um2 | `flow/slice/settings.tcl` |
| engine outline | about 1.6:1, channels at most 12 um | 752.49 x 476.55 um, 1.58:1, 11.664 um channels | `flow/engine/settings.tcl` |
| engine global-route overflow | none before detailed routing | about 18,000 gcell edges (open) | engine-route-1 |
| slice static drop | at most 1.0% of each rail (the slice's share of 3%) | VDD 1.15%, VSS 1.12% at the queue SRAM (open) | slice sign-off run |
| slice DRC, LVS, routing, gate-level runs, equivalence | clean | clean | slice sign-off run |
| slice power in the workload | (estimate in the plan: 31 mW) | 53.8 mW | slice sign-off run |
| slice mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | slice sign-off run |
| engine mutants | 26 of 30 and 14 of 20 | 25 of 30 (open) and 15 of 20 | CI at commit 3f66395 |
| engine DRC, LVS, static drop, power | sign-off limits | LVS 555 shorts and 300 opens; DRC stopped; drop and power not measured (open) | engine sign-off run of engine-route-1 |

## RTL freeze

The RTL is frozen at commit 3f66395, the last commit that changed `rtl/`.
The slice outline is 177.12 x 213.84 um, a die area of 37,875.3 um2. Each
change since the trial netlist had a reason from a run or a test: the slice's
cell count (`doc/plan.rst`, Slice at synthesis), the sign-off command's RTL
reader, which could not map arrays written under several gated clocks and
renumbered a `[3:1]` range, the four-state reset check, which found
`egr_first` and `egr_end` unknown after reset, and the second plan review's
cases (`doc/design_review.rst`, DR-15 to DR-20). A later RTL change needs such
a reason.

## Open items

Each has its figure in `signoff/pending` or in the table above.

* The engine's first routed pass. The hold buffers of the spine and of the
  slices' inputs, and the core clock tree, which is about 0.9 ns deep because
  it is balanced against the slices' own 300 ps, crowd the vertical channels
  and the M7 tracks over the south row. The global route overflows, repair on
  the detoured wires adds about 24,000 cells, and the detailed route keeps
  shorts. `runs/engine_route_1.rst` gives the paths and the next steps.
* Scan paths from the engine's west edge to the slices of the east column
  miss by up to 174 ps at 1.25 ns in functional mode.
* Intersect throughput. The collector now packs seven items a packet, but
  each slice issues about 0.42 lookups a cycle and the egress FIFO takes one
  record a core cycle, so four slices reach 1,684 input items per 1,000
  cycles (DR-17).
* A rebuild of hashes clustered just under a union theta of all ones takes
  11,574 cycles (`make bench-rebuild-time`), against the bench's limit of
  3,500 and the rebuild time of about 1,000 cycles in the workload.
* Cell counts. The slice places at 42,416 cells against the planned 24,000,
  and the engine over its ceiling of 32,000.
* The engine's gate-level runs of its synthesised netlist fail at the first
  clock edge: the slice RTL's assertions on the hash trees are checked before
  any reset, from the random start state of a gate-level run.
* An egress data flit whose lanes are all empty is the same bits as the abort
  flit; the bench tells them apart only by the core-reset window.
* The slice's static drop at its queue SRAM, 1.15% against its 1.0% share.
* The 830 MHz ECO and the hand-off views of a signed-off layout.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, then the project's own checks (outside CI) |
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
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the model checking and the integration notes |
| `runs/` | the runs table, the run records and the layout pictures |
| `tools/` | everything that names the team's tools |
