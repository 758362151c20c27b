Engine scan chains in the order of the clock tree
=================================================

The closure issue asked for shift hold at the engine to be met by structure
and not by thousands of buffers. Stitching the chains by clock branch
(``runs/engine_clock_tree.rst``) kept each chain on one branch of the trunk,
but the release-1.0 engine still held 10,315 hold buffers. This record finds
where they stood, changes the chain order at its cause and gives the figures
before and after. All layouts here were built at 8 threads; the figures
after the change are those of the build of the release run at commit ecbd830
(``runs/release_1_0.rst``), whose engine and ECO layouts came out byte for
byte equal to the trial build in which they were first measured.

Diagnosis
---------

A script walked every engine chain back from its ``scan_out`` pin through
buffers to its ``scan_in`` pin, and for each link between two scan flops
compared the clock paths of the two flops, net by net from the root. The
table counts the links by how many tree levels lie below the last net that
the two flops share, and the buffers on those links in the routed layout
of release 1.0. 176 chains pass a slice and were left out; the other 33
chains hold 14,492 links.

.. list-table::
   :header-rows: 1

   * - levels below the shared net
     - links
     - links with buffers
     - buffers
   * - 0 (same leaf net)
     - 8,407
     - 578
     - 638
   * - 1
     - 1,750
     - 914
     - 965
   * - 2 to 5
     - 2,420
     - 2,044
     - 2,451
   * - 6 to 15
     - 1,915
     - 1,896
     - 3,811
   * - all links
     - 14,492
     - 5,432
     - 7,865
   * - with the chains' ends at the pins
     -
     -
     - 8,784 (1,429 there before the tree)

So about 7,350 buffers were added on the chains after placement, most of
them hold buffers, out of the engine's 10,315, and almost every
link whose flops hung on different leaves needed some. The chains had been
cut and ordered by location before the tree existed, and the tree builder
then clustered each branch's flops into leaves of its own choosing, so about
6,000 neighbours in a chain ended on different leaves. Below their last
shared buffer the 5% early and late derates apply to each flop's own part of
the tree, which at about 850 ps of insertion is more than a flop's clock to
output at FF.

Fix
---

``flow/scan_order.tcl`` runs at the end of the engine's tree step,
before the timing repair. For each chain that runs from its scan input pin
to its scan output pin through engine flops only, it keeps the chain's flops
and ports and orders the flops by their clock paths: the children of each
tree net stay together, and among them, and among the flops of one leaf, the
order goes from the previous position by the nearest neighbour, with the
child nearest the chain's end last. No chain ends on a synchroniser's first
stage, as in the stitching. It then connects each scan input to the
previous flop's output net, moves the output pin's own load to the new last
flop, and removes buffers that drove only a scan input before.

Chains through the slices keep their order: their two engine stage
registers are plain flops between a scan pin and a slice.

A first trial moved the input of the buffer nearest the last flop, which
on 39 nets also drove logic, and so changed the function: flat timing showed
a path from ``u_collector`` straight into ``u_noc_tx`` at -440 ps. The
script now moves only a load that leads to the output pin alone, and checks
before and after that every cell input but the scan inputs is driven from
the same source through buffers (97,450 inputs). The check was seen to fail
on the first trial's script (39 changed inputs, the stage stops with an
error) and passes on the fixed one. On the first trial the router also
stopped at 206 violations and three further calls left 205; a trial with a
free site beside every scan flop routed clean, but it was made on the wrong
netlist, and the fixed script routes clean without it, so the padding was
not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6384747)
     - scan order (ecbd830)
   * - chain links on one leaf
     - 8,407 of 14,492
     - 11,548 of 14,492
   * - buffers on chain links, routed
     - 8,784
     - 1,784
   * - engine hold buffers
     - 10,315
     - 3,290
   * - engine repair buffers
     - 16,253
     - 14,352
   * - engine cells
     - 55,353
     - 47,180
   * - router violations
     - 0
     - 0
   * - layout tool after routing, setup / hold
     - +64.2 / +21.1 ps
     - +48.8 / +6.4 ps
   * - sign-off command, setup at SS / hold at FF
     - +60.9 / +16.6 ps
     - +66.4 / +6.7 ps
   * - scan shift, every chain
     - pass, longest 462 flops
     - pass, longest 462 flops

The routed repair of the engine aims at 20 ps of hold. On this layout its
rounds were undone, because the worst hold endpoint, the scan input of
``u_noc_rx.header_group[0]`` at +6.4 ps, did not improve with 260 buffers;
the release layout reached +21.1 ps with 4,747 more. Sign-off's hold at FF
is +6.7 ps, met with less room than before.

Where the hold buffers now stand, from ``make cell-breakdown``:

.. list-table::
   :header-rows: 1

   * - unit
     - hold buffers
     - paths
   * - ``u_noc_rx``
     - 1,261
     - the link inputs at the west pins against their port budgets
   * - scan stages
     - 939
     - from the ``scan_in`` pins into the slice chains' stage registers
   * - ``u_ingress_fifo``
     - 417
     - writes from the link receiver's registers
   * - ``u_spine_stage``
     - 304
     - spine registers beside the slices
   * - ``u_collector``
     - 230
     - collector entries
   * - others
     - 139
     -

The links that still cross leaves (2,944) take 663 buffers, 471 of them
where a chain crosses from one gated tree or branch to another (6 levels and
more below the shared net); the links within a leaf take 256, and the
chains' ends at the pins 865.

Not done
--------

* The slice's chains keep their stitching by clock gate; its 1,400 hold
  buffers stand mostly at the SRAM inputs and the input registers.
* The links between leaves that remain could be cut further by cutting the
  chains along the tree instead of along the strip, which changes the
  chains' membership and their ports; it was not tried.
