Slice: first clock tree, routing and sign-off run
=================================================

This run took the slice of commit 92c3eb4's RTL (43,155 synthesised cells) in
the 177.12 x 213.84 um outline through the clock tree, repair at SS and FF,
global and detailed routing, fill and the GDS merge, and then through
``signoff run signoff/slice.toml``. It decided how the SRAMs are clocked, the
gap between the two SRAMs of a bank, and the hold margins of the flow.

SRAM clocks
-----------

The tree builder would give the SRAMs a tree of their own, so the flow takes
their clock pins off the tree and hangs them on it afterwards. The SRAMs need
50 ps of hold at every input, which a scan flop's clock to output does not
give at FF, so the place where an SRAM is hung decides the hold buffers.

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - SRAM clock latency (SS)
     - hold buffers after the tree
     - of them at SRAM inputs
   * - the clock port's net (a fault of the first script)
     - 2,168 ps
     - not repaired
     -
   * - the driver of the input registers' leaf buffer
     - up to 433 ps
     - 5,932
     - 3,844
   * - four tree levels above the leaf, through an own buffer
     - 110 to 150 ps
     - 2,118
     - 321
   * - the nearest tree net at least 60 ps ahead of the leaf (kept)
     - about 120 ps against 240 to 280 ps at the leaf
     - 1,806
     -

A fixed count of levels failed once the tree changed shape: in the next
placement four levels reached the root, the SRAM data came out early and hold
fell to -93.6 ps at global route. The flow now reads the arrivals and takes
the nearest tree net that leads the leaf by 60 ps at SS, with its own BUFx4
beside the SRAM clock pin.

Repair after the tree also moved register clocks for setup, which put the
first flops of some scan chains 60 ps later than the mean arrival that the
port budgets count from, and the scan inputs then failed setup by 13.6 ps.
Setup repair now runs with ``-skip_last_gasp`` so that the tree stays as built.

Routing
-------

The first detailed route left 6 violations, all on M4 where the top pin of
the lower SRAM of a bank meets the upper SRAM's obstruction::

  violation type: Metal Spacing
    srcs: net:_10869_ inst:g_bank\[0\].u_bank.u_sram_low.u_ram
    bbox = (17.2360, 129.2640) - (17.2600, 129.3120) on Layer M4

The two SRAMs of a bank now stand 0.96 um apart, and the route closes with no
violation.

Sign-off
--------

The run was stopped after 1,340 s, with DRC, power, IR drop, mutants and the
gate-level runs still going, to take the RTL of the freeze. What it had
judged by then:

::

  ERROR rtl          0 of 1 items passed, 240 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  PASS  lvs          7 of 7 items passed, 392 s
  FAIL  slack        30 of 36 items passed, 542 s
          fail hold/func/FF: -0.009983 ns (at least 0), scan_in[1] to u_rebuild.candidate[4][18]$_DFF_P_/SI;
               12 of 33872 endpoints miss, by 0.06518 ns in all
  PASS  equiv        6 of 6 items passed, 755 s
  PASS  coverage     3 of 3 items passed, 860 s
  PASS  crossings    2 of 2 items passed, 1217 s
  PASS  clocks       10 of 10 items passed, 1339 s

Setup passed at every corner in both modes. Two faults followed:

* The RTL check could not read arrays whose entries are written under their
  own gated clocks, because its memory mapping takes one write clock a
  memory. The RTL of the freeze keeps each entry in its own register.
* Hold missed by up to 10 ps on 12 scan-input paths, which the flow's own
  extraction had read as met. The last repair on extracted wires now keeps
  5 ps of hold in hand.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - cells at global route (taps left out)
     - about 51,400
   * - hold buffers (tree, global route and routed repair)
     - about 3,350
   * - setup at SS, sign-off
     - met in both modes
   * - hold, sign-off
     - -10.0 ps at FF (12 endpoints)
   * - router violations
     - 0
