Engine port budgets against the whole block's mean arrival
==========================================================

The first release run (commit ecbd830, ``runs/release_1_0.rst``) ended in
SIGNOFF PASS at both levels, but flat timing read hold at FF -1.0 ps in both
modes on ``scan_out_stage[5]`` to the ``scan_out[5]`` pin, and the row
``flat-timing`` of ``signoff/pending`` was opened with that single attempt.
This record finds the cause, gives the change (commit 12b441b) and the
figures of each trial. Every layout here was built at 8 threads from the
same slice, whose layout and views were byte for byte those of the release
run.

Cause
-----

Every port budget counts from the mean clock arrival of the layout that reads
it (``at_mean_arrival`` in the constraints, as the specification's timing
section asks): the constraints name the register nearest the mean as the
reference of each port's delay. The engine alone averages its own 14,877
registers; flat timing averages the whole block's 90,154, whose slices hold
most of them. Read on the release layout with the sign-off command's FF
parasitics, one corner loaded:

.. list-table::
   :header-rows: 1

   * - session
     - reference register, late arrival at FF
     - less reconvergence
     - hold of scan_out[5]
   * - engine alone
     - 476.8 ps (an egress FIFO register)
     - 457.1 ps
     - +28.6 ps
   * - flat, engine and slices
     - 506.4 ps (a slice register)
     - 486.7 ps
     - -1.0 ps

So flat timing puts every core_clk port's reference 29.6 ps later at FF than
the engine's own timing, and the engine's layout flow had repaired the
outputs' hold only against its own mean. Of the 216 core_clk outputs
(198 scan outputs, 18 status outputs), 16 had less than 40 ps of hold in the
engine alone, the least +28.6 ps. The same shift takes setup from the
core_clk inputs: the reference launches later, so an input's budget ends
later.

The change
----------

The engine's constraints keep the budgets of the specification for sign-off,
flat timing and the timing views. The layout flow sets ``core_port_margin``
(``flow/engine/settings.tcl``), and both engine constraints then time the
core_clk outputs' hold and the core_clk inputs' setup (``scan_in`` of the
core chains, ``core_rst_n``) that much past the reference: a minimum output
delay of -40 ps and a maximum input delay of half the period plus 40 ps.
40 ps is the 29.6 ps measured above and 10 ps for the tree moving between
layouts. The views' script clears the margin, so that the timing views carry
the specification's budgets only. The noc_clk ports keep their budgets, since
no slice register is on noc_clk and both readings share one mean there
(215.0 ps at FF).

Trials
------

All figures of the sign-off command are from ``signoff run signoff/engine.toml
--only timing`` on the trial's layout; flat figures from
``scripts/flat_timing.tcl`` with the sign-off command's parasitics of both
levels, as ``make flat-timing`` runs it.

1. **Outputs' hold only** (not committed). Output hold in the engine alone
   rose to +50.5 ps at the least (``scan_out[137]``), and flat hold at FF to
   +7.0 ps. But the engine's setup fell from +66.4 ps to +28.9 ps and flat
   setup to +6.5 ps, on ``scan_in[91]`` to ``slice_scan_in[91]``: that
   path holds 12 hold buffers (11 before), whose count the repair after the
   tree and after global routing had set. In the routed layout its hold at FF
   is +78.3 ps in the engine alone (sign-off parasitics) and +99.4 ps in the
   flow's view: the stage register sits in the channel between the slice
   rows, behind the channel's long trunk wires, and at the tree step the flow
   estimated its clock 528.8 ps at FF against 462.6 ps once routed, while the
   reference moved only from 439.4 to 396.5 ps. So the repair before routing
   over-delays these inputs, and their setup carries it. Flat timing's later
   reference took a further 22.4 ps at SS from them (+28.9 ps alone, +6.5 ps
   flat), which would not have lasted to 1.2048 ns.
2. **Outputs' hold and inputs' setup, first writing** (not committed). The
   constraints' local variable had the name of the flow's setting, so reading
   the constraints reset the setting to 0: the layout came out equal to the
   release one (every stage's slack the same, final flow slack +48.8 and
   +6.4 ps). The local variable was renamed (``core_flow_margin``).
3. **Outputs' hold and inputs' setup** (commit 12b441b). With the inputs'
   setup held 40 ps later, the hold repairs keep the input paths' setup
   40 ps clear of the engine's own budget and so delay them less
   (``scan_in[91]``: 10 buffers after its input buffer, against 11 in the
   release run and 12 in trial 1), though that path's hold at FF still reads
   +55.8 ps on the routed layout. The routed hold repair, which had undone
   its rounds on the release layout, kept all three (932 endpoints at the
   start, 938 buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - release run (ecbd830)
     - trial 1
     - trial 3 (12b441b)
   * - engine setup at SS, sign-off command
     - +66.4 ps
     - +28.9 ps
     - +80.1 ps
   * - engine hold at FF, sign-off command
     - +6.7 ps
     - +7.0 ps
     - +18.0 ps
   * - flat setup at SS, func
     - +47.1 ps
     - +6.5 ps
     - +58.6 ps
   * - flat hold at FF, both modes
     - -1.0 ps
     - +7.0 ps
     - +8.1 ps
   * - flat port register offset, SS and FF
     - 32.5 and 41.7 ps
     - 40.6 and 51.4 ps
     - 45.6 and 45.7 ps
   * - engine hold buffers
     - 3,290
     - 3,254
     - 3,816
   * - engine cells, routed
     - 47,180
     - not counted
     - 46,727

The limit on the port register offset is 5% of the period: 62.5 ps at
1.25 ns and 60.2 ps at 1.2048 ns. In trial 3 the worst flat hold is inside a
slice (``u_rebuild.select_index[1]`` to ``[0]``, scan input, +8.1 ps), no
longer at a port, and the worst flat setup is ``scan_in[95]`` to
``slice_scan_in[95]`` (+58.6 ps).

Where the hold buffers of trial 3 stand, against the release run
(``make cell-breakdown``): collector 230 to 692, egress FIFO 41 to 191,
scan stages 939 to 1,071, ingress FIFO 417 to 477, link receiver 1,261 to
1,080, spine stage 304 to 183. The increase is the routed repair's rounds,
which the release layout had undone.

830 MHz round on trial 3, as ``make eco`` runs it: the slice unchanged, the
engine 240 cells resized (0.47%), flow setup +3.9 to +46.1 ps; flat timing
at 1.2048 ns with the flow's own parasitics read setup +8.5 ps and hold
+8.0 ps. The release run of 12b441b (``runs/release_1_0.rst``) read the
same layouts: SIGNOFF PASS at both levels and both periods, and flat timing
at 1.2048 ns with the sign-off command's parasitics setup +18.0 ps, hold
+8.1 ps, port register offset 45.6 and 45.7 ps against 60.2 ps.

What stays weak
---------------

* The margin is a measured figure, not derived from the slice's view: a
  slice whose registers sit further from its pin, or a tree that moves the
  engine's mean, can need more. Flat timing in ``make layout-checks`` is the
  check that shows it.
* The input stage registers in the channel are clocked through the
  channel's trunk, whose clock the flow estimates about 66 ps late at FF
  before routing. Their inputs still carry 1,071 hold buffers among the
  scan stages; the estimate itself was not corrected.
