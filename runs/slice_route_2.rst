Slice: routed layout of the frozen RTL and its sign-off run
===========================================================

This run took the frozen RTL (commit 3f66395, 35,863 synthesised cells, 9,434
registers) in the 177.12 x 213.84 um outline to GDS, with the SRAM clocks,
gap and margins decided in slice-route-1, and ran
``signoff run signoff/slice.toml`` on it. Three changes since slice-route-1
decided the result.

* The chains are stitched one clock gate at a time. Neighbours in a chain
  then share their gate and most of the tree, so a shift path gets the
  common path's credit. Hold buffers fell from about 5,100 to 2,067.
* Each SRAM is clocked ahead of the earliest leaf among its input registers,
  not the first one found. The queue SRAM had been hung 27 ps late against
  the registers of its write data.
* The scan ports keep 20% of the period inside the slice. At 15% the chains'
  first flops, clocked up to 50 ps before the mean arrival, missed setup by
  11.3 ps on 16 scan inputs::

    fail setup/func/SS: -0.011261 ns (at least 0), scan_in[9] to record_data[236]$_DFF_P_/SI;
         16 of 29592 endpoints miss, by 0.1024 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-1
     - slice-route-2
   * - synthesised cells
     - 43,155
     - 35,863
   * - placed cells (taps and fill left out)
     - about 51,400
     - 42,416
   * - hold buffers
     - about 3,350
     - 2,067
   * - SLVT share
     -
     - 5.6%
   * - utilisation, macros and taps counted
     - 53.5%
     - 50.1%
   * - worst setup, func at SS (sign-off)
     - met
     - +39.3 ps
   * - worst hold, func at FF (sign-off)
     - -10.0 ps
     - +7.0 ps
   * - router violations
     - 0
     - 0

Sign-off
--------

Setup and hold are met in both modes at SS, TT and FF::

  PASS  slack        36 of 36 items passed, 746 s
  PASS  clocks       10 of 10 items passed, 1746 s
  PASS  lvs          7 of 7 items passed, 394 s
  PASS  equiv        6 of 6 items passed, 258 s

The whole run took 85 minutes on 8 cores, beside other runs. 26 checks
passed, among them DRC, LVS, routing, RTL and netlist equivalence, the
gate-level runs, power and the mutants (26 of 30 over all modules, 17 of 20
in control logic). Two failed::

  FAIL  ir           0 of 2 items passed, 4672 s
          fail drop/VDD: 1.1521 % (at most 1), 8.06 mV at u_queue.u_sram.u_ram (88.474, 199.2)
          fail drop/VSS: 1.1241 % (at most 1), 7.87 mV at u_queue.u_sram.u_ram (88.474, 199.2)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
  figures: ... die_area_um2=37875 core_area_um2=37454 cell_area_um2=7126.7 power_mw=53.781
           period_ns=1.25 setup_slack_ns=0.039335 hold_slack_ns=0.006976
  SIGNOFF FAIL slice (not signed off): 26 passed; failed: ir, record

The drop is worst at the queue SRAM at the north end of the central column.
That SRAM is 8.36 um wide, so its M4 supply bars meet only one or two of the
M5 straps at their 5.4 um pitch. Denser straps over it are the next change
to the grid. The slice draws 53.8 mW in the workload, against the 31 mW that
the plan estimated, which also raises the drop.

The record check needs a row of the slice's figures in ``runs/signoff.csv``,
which only a recorded run writes. Both misses stand in ``signoff/pending``.
