Hold and repair buffers for release 1.1
=======================================

Release 1.0 carried 1,400 hold buffers in each slice, 3,816 in the engine and
15,660 repair and port buffers in the engine (counted by the cell breakdown's
kinds in the final DEF; the plan's breakdown gave 14,968). The targets of
release 1.1 are 700, 1,900 and 11,200. The causes are in the power and buffer
breakdown of release 1.0 (``runs/power_breakdown.rst``). This record gives
the trials that led to the 1.1 settings, in the order in which they ran, and
what each one showed.

The engine's repair counts of the trials below add up the ``rebuffer``,
``load_slew``, port, enable buffer and remapped cells of the final DEF. The
count of ``make check-targets``, by the cell breakdown's kinds, also takes in
the cloned and split cells: 15,660 for release 1.0 and 15,639 for the 1.1
engine, whose trial count is 14,815.

Every trial ran the layout flow from synthesis or from the stage that changed,
in a work tree of its own. The slice trials ran at 8 threads, the engine
trials at 3 or 4 threads beside other runs, so the engine's figures differ a
little from an 8-thread build. Counts are of the final layout unless a stage
is named.

Slice
-----

The SRAMs' clock gates (commit 0094c8d) came first, for power. The gate sits
between the clock tree and the SRAM's clock buffer, and that cost the SRAMs
part of the lead over their input registers that covers their 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Reading
   * - release 1.0, no SRAM gates
     - 1,400
     - SRAM clocked 60 ps ahead of its input registers at SS
   * - gate fed from the tree's root through the old buffer
     - 4,219 (global route)
     - the root's long wire made the SRAMs late, 315 ps against 227 ps at FF
   * - strongest gate of the kit driving the pin, fed from the second level
     - 6,815 (global route)
     - the gates' wires loaded that level, and every register below it was
       clocked later (leaves from 230 to 333 ps)
   * - gate and buffer, fed no higher than the third buffer from the port
     - 2,292 (global route)
     - the SRAMs about level with their input registers at FF
   * - as above, delay cells allowed in the hold repair
     - 1,642 (global route)
     - one delay cell pads as much as two to four buffers; hold repair also
       turned port buffers into delay cells, and an output missed setup by
       4.3 ps after routing
   * - delay cells in the tree stage's repair only
     - 1,717
     - setup +20.5 ps
   * - skew bound 12 ps instead of 30 ps
     - 3,067
     - the tree grew a level deeper (latency 272 to 285 ps against 224 to
       242 ps)
   * - hold margin 8 ps in the tree stage
     - 1,741
     - no gain
   * - SRAM writers (261 registers) one to three clock buffers below their
       leaf
     - 1,404, 1,409, 1,306
     - SRAM write data took 361 hold buffers with one buffer against 859
       before
   * - scan chains in the built tree's order, as the engine's
     - 1,129 (three buffers)
     - links on one leaf 7,218 to 8,566 of 9,999
   * - all SRAM inputs' registers clocked later
     - 1,313
     - address registers feed other logic too; no gain
   * - no padding of met ends before routing (margin -0.5 ps)
     - 948
     - the global route stage added 11 buffers instead of about 440
   * - no hold repair in the tree stage
     - 1,039
     - flow hold -0.2 ps
   * - routed margin 2 ps instead of 5 ps
     - 730
     - flow hold -6.1 ps on a fresh extraction after the repair
   * - no buffering kept from timing-driven placement
     - 1,156
     - flow setup -2.6 ps
   * - SRAM writers one BUFx12f below their leaf
     - 1,064
     - 54 ps past the mean clock arrival at SS

Sign-off of the 948-buffer layout failed its port register rule: with three
buffers the SRAM writers stood 110 ps past the mean clock arrival at SS, and
sign-off counts every slice register as a port register (62.5 ps at
800 MHz, 60.2 ps at 830 MHz). One BUFx4 took them 65 ps past it and no late
buffer gave 1,410 hold buffers. The 1.1 slice keeps one BUFx12f, 1,064 hold
buffers, 54.4 ps past the mean (54.5 ps in the 830 MHz revision).

What binds is the SRAMs' 50 ps of hold against a lead that the clock gate
shortens, and the scan links and data paths that the routed repair pads to
its 5 ps margin (about 370 buffers). The routed margin was not cut, since the
flow's own extraction after the repair reads up to 6 ps below the repair's
figure.

Engine
------

In release 1.0 the tree stage put only 81 hold buffers into the engine. The
hold repair after global routing found two failing ends and added 1,986
buffers, because with a margin of 0 it also pads the ends that meet hold
narrowly, and the routed repair added about 940 more to keep 20 ps in hand.
The link receiver's inputs and the scan stages' inputs were padded to +56 and
+26 ps at FF on the routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Repair and port buffers
     - Reading
   * - release 1.0
     - 3,816
     - 15,660
     -
   * - delay cells, routed margin 8 ps, slew repair aimed at 250 of 280 ps
     - 2,932 (global route)
     - 13,502 (global route, without enable buffers and remapped gates)
     -
   * - as above, margin -0.5 ps before routing
     - 980
     - 14,582
     - flow hold -0.4 ps at SS after routing
   * - no buffering kept from timing-driven placement
     - 1,687
     - 12,834
     - setup -184 ps at the tree stage, +6.9 ps after routing
   * - as above, slew repair at the limit
     - 1,893
     - 15,510
     - slew repair put back what placement left out
   * - signal wires estimated on M5
     - 1,756
     - 13,544
     - flow setup -7.7 ps after routing
   * - as above, slew repair at the limit
     - 1,769
     - 14,509
     - flow setup -4.8 ps
   * - margin -0.5 ps, delay cells, routed margin 12 ps, slew repair aimed
       at 250 of 280 ps, 8 threads, on the slice of 498758b
     - 1,843
     - 13,646
     - flow setup +1.6 ps, hold +12.1 ps
   * - as above on the 1.1 slice (589318d)
     - 2,717
     - 14,815
     - the routed repair added 1,742 hold buffers to keep 12 ps in hand
   * - routed margin 10, 8 and 6 ps (the routed stages at 6 threads)
     - 2,364, 2,114, 1,871
     - 14,815
     - flow hold +12.7, +12.6 and +12.6 ps after the repair
   * - routed margin 12 ps with delay cells in the routed repair
     - 2,549
     -
     - no gain

After the first of these the routed margin was raised to 12 ps, since with
8 ps the flow had read hold -0.4 ps at SS on a fresh extraction. On the 1.1
slice each ps of that margin cost about 120 buffers, and the flow read the
same +12.6 ps after the repair at 6 and at 8 ps, so the 1.1 engine keeps
6 ps. The repair buffers are bound by the spine's wires
to the slice pins and the collector (6,229 and 3,045 in release 1.0), which
every trial above buffered again in the stage after the one that left them
out. Three different attempts on them are recorded here (a looser slew aim,
no buffering in placement, a lower wire estimate), and the target stays open
with the best figure of a signed-off layout.
