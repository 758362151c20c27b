Engine: cells out of the channels, second routed pass
=====================================================

engine-route-1 overflowed about 18,400 gcell edges. Its congestion report,
read by region, put the overflow in the vertical channels and over the
slices next to the central channel: the placer had filled that channel with
ingress FIFO cells and hold buffers, and the strip between x = 150 and 580 um
was packed under the link pins. Only M7 crosses a slice, and only upright,
so a wire that has to turn beside a slice has nowhere to go.

Trials
------

Each trial ran from the floorplan to the repair after global routing, on the
views of slice-route-2, in a scratch folder (6 threads).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells in strip / between rows
     - core_clk tree (ps)
     - noc_clk tree (ps)
     - overflow (gcell edges)
     - setup / hold after repair (ps)
   * - engine-route-1
     - density 0.50, no keep-outs
     - most in strip and vertical channels
     - 638 to 922
     - 480 to 494
     - about 18,400
     - -769.6 / -201.5
   * - A
     - vertical channels blocked, density 0.35
     - 27,143 / 9,954
     - 930 to 1,257
     - 1,097 to 1,106
     - 25,553
     - -1,063.2 / -14.0
   * - B
     - A, and the strip's registers held in a region
     - members left the strip; legalisation failed (DPL-0036)
     - 1,262 to 4,204
     - 1,316 to 1,792
     - not routed
     - not routed
   * - C
     - channel between the rows held to 15% (soft, partial)
     - 30,936 / 3,898, and 3,399 in the side margins
     - 826 to 1,140
     - 420 to 429
     - 13,089, over the slices beside the margins
     - -396.0 / -192.4 before repair
   * - D
     - C, margins blocked, west pins only beside the strip and that channel
     - 36,149 / 4,488
     - 606 to 956
     - 452 to 459
     - 249, all in the strip
     - -370.2 / +0.3

In trial A the FIFOs' words went up into the channel between the rows, and
each FIFO clock gate then needed a tree across the south row (CTS-0927:
"core_clk reaches a clock gate 675.1 ps before its last register"). Holding
that channel to 15% brought them back into the strip and the noc_clk tree to
0.42 ns. The side margins are 3.8 um wide, and the west pins beside the rows
sent their wires along them, so they overflowed until the pins were kept
beside the strip and the channel between the rows. The settings of trial D
are in ``flow/engine/macros.tcl``, ``flow/engine/pins.tcl`` and
``flow/engine/settings.tcl``.

engine-route-2
--------------

The same settings with the views of slice-route-3, at 8 threads to global
routing and 10 for detailed routing (settings of commit f9758f9, and the
detailed and final stages of the flow commits after it):

.. list-table::
   :header-rows: 1

   * - figure
     - engine-route-1
     - engine-route-2
   * - core_clk tree
     - 638 to 922 ps
     - 576 to 875 ps
   * - noc_clk tree
     - 480 to 494 ps
     - 451 to 459 ps
   * - global-route overflow
     - about 18,400 edges
     - 1,024 edges, all in the strip
   * - setup / hold after repair at global route
     - -769.6 / -201.5 ps
     - -356.7 / +7.3 ps
   * - cells after routing (taps and fill left out)
     - 64,553
     - 53,727
   * - SLVT share
     - 18.3%
     - 21.5%
   * - router violations
     - 267,754 (stopped at 20 minutes)
     - 17,257 (the router rested after 7 rounds)

The router gave up early::

  [WARNING DRT-9910] 17257 violations are left after 7 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (22337 to 17822 in 16 passes).

Every violation lies in the strip, 12,500 of them between x = 100 and 300 um,
where the link pins begin: end-of-line keep-out (7,682), shorts (3,944) and
end-of-line spacing (3,115), mostly on M4 and M2. The global route saw full
track capacity on M2 to M7 and overflowed only 1,024 edges there, so it
underrates the strip's horizontal layers under the pins' logic.

The setup misses at global route are all on ports: the scan inputs to slice 3
(-370 ps at 50% of the period in functional mode), the noc_clk scan outputs
(-148 ps), rx_valid into the receiver's clock gate (-121 ps) and noc_rst_n
(-81 ps). Every register-to-register path met.

A third trial (E) gave the global route adjustments of 0.4 on M2, 0.2 on
M3, 0.3 on M4 and 0.1 on M5 to M7, so that it would see the strip's real
room, and padded every cell by one site on each side. It did not help: the
global route then reported 7,820 edges short, the repair ended at -437.3 ps
setup and -47.5 ps hold, and the detailed route still had 22,403 violations
after four rounds (engine-route-2 had 19,994 at the same point), so it was
stopped.

Next steps
----------

* Give the logic under the link pins more strip: the strip is 32.4 um tall
  for about 36,000 cells, and its horizontal layers carry the spine and the
  replies along the whole die as well. A taller strip, or the FIFOs' words
  in SRAM, are the candidates; both change the plan.
* Pipeline the scan ports towards the far slices, or keep them on a
  separate budget that the limits allow; the functional-mode scan budget of
  50% cannot reach slice 3 from the west edge.

Not run: the routed repair and the flow's extraction (the route keeps
shorts). The sign-off run of this layout is summarised in the README.

Sign-off run
------------

``signoff run signoff/engine.toml`` ran every check but DRC, mutants and
coverage on engine-route-2 (34 minutes at 8 threads; mutants and coverage run
in the function checks). The SPEF of this layout reads, so the timing,
power and drop checks ran for the first time::

  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  slack        24 of 36 items passed
          fail setup/func/SS: -0.26919 ns (at least 0), noc_rst_n to u_noc_tx.credits[0]$_SDFF_PP0_/D; 185 of 31671 endpoints miss
          fail hold/func/FF: -0.011656 ns (at least 0), u_spine_stage.g_item[1].item_data[40]$_DFF_P_/QN to u_collector.g_slice[5].g_entry[3].entry_data[40]$_DFF_P_/D; 4 of 31639 endpoints miss
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.3261 % (at most 2), 23.3 mV at u_slice4 (92.88, 365.073)
          fail drop/VSS: 3.7934 % (at most 2), 26.6 mV at u_slice6 (470.448, 364.689)
  FAIL  crossings    5 of 6 items passed
          fail synchroniser/u_egress_fifo.clear_ack: ... stage 1 of 2 (u_egress_fifo.g_pointer_sync[2].u_read_gray_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[177], ...
  SIGNOFF FAIL engine (not signed off): 12 passed; failed: crossings, power, corners, sdc, constrained, exceptions, levels, record; open: routing, ir, lvs, parasitics, slack, clocks, electrical

Power, corners, sdc, constrained and exceptions failed only because their
pending rows, written for engine-route-1, had nothing left to hold; those
rows are removed. The workload draws 438.7 mW in all at TT. The other misses
are rows in ``signoff/pending``.
