# Lorcha-TSE

Lorcha-TSE is the theta-sketch set-operation engine of a data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a core cycle, behind two 256-bit credit links
from the NoC router. It is built in ASAP7 as one engine top, `tse_engine`,
around eight placements of one hardened slice, `tse_slice`, with 72 SRAMs in
all. The base revision runs the core at 800 MHz, and a timing ECO takes the
second revision to 830 MHz.

![Placed slice](runs/slice_place.png)

## Status

The figures below come from commit 92c3eb4: the layout runs slice-place-5
and engine-place-5 (`runs/runs.csv`, placement at the SS corner with 5% OCV,
ideal clocks, no routing) and the sign-off command's bench run on that RTL. The
design is **not signed off**: it has reached placement at both levels, and
clock trees, routing, GDS and the full sign-off run are the next milestone.

| target | required | measured | source |
|---|---|---|---|
| core clock, placed setup slack at 1.25 ns | at least -62 ps (5% of the period) | slice +50.2 ps, engine +79.6 ps | slice-place-5, engine-place-5 |
| core clock 830 MHz | timing ECO after sign-off | not started | |
| sustained throughput (`bench_items_per_kcycle`) | at least 3,600 | 3,742 | bench, `+test=workload` |
| longest rebuild (`bench_rebuild_cycles`) | at most 1,100 | 1,049 | bench, `+test=workload` |
| slice utilisation | 52% | 68.9% (open) | slice-place-5, stitch stage |
| placed cells | about 208,000 (slice about 24,000) | 415,290 (slice 47,605, engine 34,450) (open) | slice-place-5, engine-place-5 |
| SLVT share of cells | at most 32% at each level | slice 5.0%, engine 7.6% | slice-place-5, engine-place-5 |
| scan chains | at most 500 flops, one clock each | slice 22 of 494, engine 22 of 443 (core) and 11 of 446 (link) | slice-place-5, engine-place-5 |
| slice outline | at most 1.5:1 | 155.5 x 184.7 um, 1.19:1 | `flow/slice/settings.tcl` |
| engine outline | about 1.6:1, channels at most 12 um | 664.2 x 418.5 um, 1.59:1, 12 um channels | `flow/engine/settings.tcl` |
| engine global-route overflow | none before routing | 1,575 in the spine channel (open) | engine-place-5 |
| hold, IR drop, DRC, LVS | sign-off limits | not run yet | |

Closed for this milestone: the specification (`doc/plan.rst`,
`doc/interface.rst`), the review table, the two protocol models (clean), the
reference model, the complete RTL at full size, the testbench with all twelve
runs passing on the RTL at both levels, synthesis, and placement of both
levels within the timing target.

Open, each with its figure in `signoff/pending` or above:

* Slice utilisation and cell count. The RTL places at twice the planned
  cells, so the slice fills 69% of its planned outline. `PROBES` cannot close
  the gap (`runs/probes_calibration.rst`), so the outline or the RTL's buffers
  will be settled at RTL freeze.
* The engine's spine channel overflows at global route estimation.
* Mutants pass at both levels, the engine at exactly its bars (26 of 30 over
  all modules, 14 of 20 in control logic) and the slice at 27 of 30 and 15 of
  20. Several survivors are in arbitration pointers and unused arms that no
  port shows. The bench's runs take about 43 s in the sign-off command,
  above its 40 s aim.
* A link reset in the first cycle of a credit can take one egress record out
  of the FIFO and drop it (`noc_tx`), which can lose the end packet of a
  reply. It was seen once in an intermediate bench and is not yet a directed
  test.
* Clock trees, hold repair, routing, GDS, the full sign-off run and the
  830 MHz ECO are the next milestone.
* The collector sends one data flit a packet, so two or more slices answering
  at once get about 2 items per core cycle on the egress link, short of the
  four matches a cycle of DR-7. The self-intersect run measures 1,678 input
  items per 1,000 cycles.

## Using this repository

The test command is `make ci`. It runs what continuous integration runs:
the reference model's tests, the bench's case files against their generator,
`signoff run --only lock,design,bench,mutants` at both levels, the slice flow
through global placement with its own checks and the equivalence proof of that
netlist, `signoff run --early` at both levels, and the floorplan check.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | every run of the testbench on the RTL |
| `make model` | the two protocol models (outside CI; needs the Debian package rumur) |
| `make slice-place`, `make engine-place` | a level through placement, stage by stage |
| `make signoff` | every level from a clean checkout, then the sign-off command (outside CI) |

The project needs the installed `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence tools.
Their versions and the step that each runs are in `tools/README.rst`. Open
tools draw the pictures. `build/` is where every stage writes, and it is never
committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`common/` wrappers and package, `slice/`, `engine/`) |
| `tb/` | the self-checking top-level testbench and the SRAM and clock gate models |
| `model/` | the Python reference model and the Murphi models of the table protocol |
| `tests/cases/` | the bench's case files, generated by the reference model |
| `constraints/` | SDC by level and mode, and the south-edge pin order |
| `flow/` | the layout stages, one script a stage, and their settings by level |
| `scripts/` | analysis and check scripts |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the specification (`plan.rst`), the interface, the review table, the model checking and the integration notes |
| `runs/` | the runs table, the run records and the layout pictures |
| `tools/` | everything that names the team's tools |
