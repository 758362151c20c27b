Power and buffer cells of release 1.0
=====================================

Lorcha-TSE is an engine, ``tse_engine``, that carries eight hardened copies of
the slice ``tse_slice``. This record measures where the sign-off power and the
buffer cells of the release 1.0 build go. Every figure comes from the release
1.0 build, whose layouts are those of commit 12b441b, and from its sign-off
run folders ``slice``, ``slice-830``, ``engine`` and ``engine-830``. Each
table names the sign-off run it was read from. Hold and repair figures come
from the final layouts of that build and from the logs of its layout flow.

Power picture
-------------

A slice draws 53.73 mW at 800 MHz on the sign-off workload at TT, and the
block draws 440.4 mW, of which 429.9 mW are the eight slices at their own run's
total and 10.5 mW are the engine's own cells. The 830 MHz revision draws
54.94 mW a slice and 450.4 mW in all.

The SRAMs dominate. In a slice, the nine SRAMs draw 43.64 mW, 81% of the
slice. Of that, 20.80 mW are the fixed figures of ``power.macro_mw`` in the
slice limits (2.5 mW a ``fakeram_256x128``, 0.8 mW the ``fakeregfile_64x64``)
and 21.52 mW are what the SRAM Liberty charges on the clock pins, 1.345 pJ
at every rising and every falling edge. The SRAM clocks are never gated, so
every SRAM sees all the clock edges, while its chip enable ``ce_in`` is high
for only 10 to 12% of the time (the queue's ``wen_in`` 0.6%, ``ren_in`` 15%). Across the
block, the SRAM clock pins alone are 172 mW, 39% of the sign-off figure.

The rest of the slice is 10.09 mW. The registers' clock pins draw 3.55 mW, of
which 3.50 mW are the 3,790 registers that no clock gate serves (all 901 of
``u_hash``, 616 of ``u_probe``, 554 of ``u_rebuild``, 368 of ``u_filter``,
the input registers and the banks' registers). The clock tree takes 2.13 mW,
combinational logic 2.22 mW, the registers' data and outputs 1.25 mW, repair
and port buffers 0.71 mW and hold buffers 0.20 mW. Leakage is 1.20 mW, of
which the SRAM models give 1.16 mW.

In the engine's own 10.5 mW, the clock tree is the largest part (4.51 mW, with
2,257 cells for two clocks and a trunk copied into each branch), then repair
and port buffers (2.86 mW, mostly switching on the spine's long wires), the
registers (2.20 mW, 1.28 mW of it on clock pins) and the clock gates
(0.39 mW). Hold buffers take 0.25 mW. Over the whole block, hold buffers draw
1.8 mW (0.4%) and repair and port buffers 8.5 mW (1.9%). Their cost is area
and routing rather than power.

How the figures were made
-------------------------

``scripts/power_breakdown.py`` reads sign-off run folders and prints the
tables below. It sorts every instance of the run's per-instance power table
by its master and its name and checks that the parts add up to the sign-off
figure to within 0.005 mW. It fails on a missing file, a line it cannot
read, a placed cell without power, or a clock tree whose named cells differ
from the cells it reaches by tracing the clock ports through the routed
netlist. The tables below were made with::

   python3 scripts/power_breakdown.py --tables kind,unit BUILD/signoff/slice BUILD/signoff/engine
   python3 scripts/power_breakdown.py --tables kind BUILD/signoff/slice-830 BUILD/signoff/engine-830
   python3 scripts/power_breakdown.py --tables gating,sram BUILD/signoff/slice BUILD/signoff/engine

where BUILD is the release 1.0 build. On a copy of the slice run whose power
table was cut off in the middle of a line, the script stopped with exit
status 1 and named the line it could not read.

Sign-off gives a register's internal power as one figure. The script splits
it into a clock pin part and a data part. The clock pin part is the energy
that the register's Liberty gives its clock pin at each edge, weighted by the
states of its other pins in the workload and read at a clock slew of 20 ps,
times the clock pin's toggle rate. The rest is the data and output part. The
split holds where it can be checked. For the registers whose other pins never
toggle in the workload, the whole internal power is clock pin power, and the
script's figure is within 2% of sign-off's for all 319 of them in the slice
and within 4% for all 554 in the engine. The SRAMs are split the same way,
and there the Liberty's clock pin energy accounts for 21.52 of their 21.54 mW
of internal power.

The units are the first part of an instance's name. Top-level registers take
the groups of the Lorcha-TSE plan, section Cell breakdown (input registers,
output registers, scan stages, reset synchronisers). Cells that synthesis or the layout tool
named without a unit, which includes all the clock tree, hold, repair and
port buffers and most combinational gates, stand in rows of their own, since
the power table carries no connectivity. Clock gates that the clock tree
copied take the unit of the gate they copy.

Power tables
------------

The tables below give the slice and the engine at 800 MHz by kind and by
unit.

.. list-table:: Power by kind, sign-off run slice (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - share %
   * - clock tree buffers
     - 646
     - 0.732
     - 1.391
     - 0.003
     - 2.125
     - 4.0
   * - clock gates
     - 65
     - 0.032
     - 0.000
     - 0.002
     - 0.034
     - 0.1
   * - registers, clock pin
     - 10,021
     - 3.554
     - 0.000
     - 0.000
     - 3.554
     - 6.6
   * - registers, data and output
     -
     - 0.900
     - 0.346
     - 0.006
     - 1.252
     - 2.3
   * - combinational logic
     - 26,076
     - 0.784
     - 1.421
     - 0.019
     - 2.223
     - 4.1
   * - hold buffers
     - 1,400
     - 0.114
     - 0.084
     - 0.000
     - 0.198
     - 0.4
   * - repair and port buffers
     - 3,699
     - 0.092
     - 0.601
     - 0.012
     - 0.706
     - 1.3
   * - SRAMs, clock pins (Liberty)
     - 9
     - 21.520
     - 0.000
     - 0.000
     - 21.520
     - 40.1
   * - SRAMs, other pins (Liberty)
     -
     - 0.016
     - 0.143
     - 1.160
     - 1.319
     - 2.5
   * - SRAMs, power.macro_mw
     -
     -
     -
     -
     - 20.800
     - 38.7
   * - total
     - 41,916
     -
     -
     -
     - 53.731
     - 100.0

.. list-table:: Power by unit, sign-off run slice (mW)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - SRAMs
     - other cells
     - leakage
     - total
     - share %
   * - g_bank[1]
     - 160
     - 0.216
     - 0.000
     - 9.603
     - 0.023
     - 0.258
     - 9.842
     - 18.3
   * - g_bank[2]
     - 160
     - 0.190
     - 0.000
     - 9.603
     - 0.023
     - 0.258
     - 9.816
     - 18.3
   * - g_bank[3]
     - 160
     - 0.190
     - 0.000
     - 9.599
     - 0.023
     - 0.258
     - 9.812
     - 18.3
   * - g_bank[0]
     - 160
     - 0.188
     - 0.000
     - 9.601
     - 0.023
     - 0.258
     - 9.812
     - 18.3
   * - u_queue
     - 85
     - 0.018
     - 0.000
     - 5.234
     - 0.021
     - 0.129
     - 5.274
     - 9.8
   * - u_hash
     - 901
     - 1.146
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 1.146
     - 2.1
   * - u_probe
     - 2,248
     - 0.803
     - 0.012
     - 0.000
     - 0.000
     - 0.002
     - 0.816
     - 1.5
   * - u_rebuild
     - 1,642
     - 0.571
     - 0.009
     - 0.000
     - 0.000
     - 0.002
     - 0.580
     - 1.1
   * - u_filter
     - 368
     - 0.390
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.390
     - 0.7
   * - u_ingress
     - 2,416
     - 0.369
     - 0.005
     - 0.000
     - 0.000
     - 0.001
     - 0.374
     - 0.7
   * - input registers
     - 268
     - 0.331
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.331
     - 0.6
   * - u_reader
     - 954
     - 0.222
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.226
     - 0.4
   * - u_egress
     - 558
     - 0.079
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.083
     - 0.2
   * - output registers
     - 75
     - 0.074
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.074
     - 0.1
   * - lookups_open
     - 12
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.012
     - 0.0
   * - pipeline count
     - 5
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.0
   * - (logic without a unit)
     - 26,008
     - 0.000
     - 0.000
     - 0.000
     - 2.223
     - 0.019
     - 2.223
     - 4.1
   * - (clock tree)
     - 637
     - 0.000
     - 0.000
     - 0.000
     - 2.011
     - 0.003
     - 2.011
     - 3.7
   * - (repair and port buffers)
     - 3,699
     - 0.000
     - 0.000
     - 0.000
     - 0.706
     - 0.012
     - 0.706
     - 1.3
   * - (hold buffers)
     - 1,400
     - 0.000
     - 0.000
     - 0.000
     - 0.198
     - 0.000
     - 0.198
     - 0.4

.. list-table:: Power by kind, sign-off run engine (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - share %
   * - clock tree buffers
     - 2,257
     - 2.207
     - 2.300
     - 0.001
     - 4.508
     - 1.0
   * - clock gates
     - 897
     - 0.358
     - 0.015
     - 0.015
     - 0.389
     - 0.1
   * - registers, clock pin
     - 14,877
     - 1.278
     - 0.000
     - 0.000
     - 1.278
     - 0.3
   * - registers, data and output
     -
     - 0.770
     - 0.142
     - 0.014
     - 0.926
     - 0.2
   * - combinational logic
     - 9,912
     - 0.140
     - 0.169
     - 0.008
     - 0.316
     - 0.1
   * - hold buffers
     - 3,816
     - 0.196
     - 0.049
     - 0.001
     - 0.245
     - 0.1
   * - repair and port buffers
     - 14,968
     - 0.568
     - 2.221
     - 0.071
     - 2.861
     - 0.6
   * - slices at the slice run's total
     - 8
     -
     -
     -
     - 429.850
     - 97.6
   * - total
     - 46,735
     -
     -
     -
     - 440.374
     - 100.0

.. list-table:: Power by unit, sign-off run engine (mW)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock gates
     - slices
     - other cells
     - leakage
     - total
     - share %
   * - u_slice[*]
     - 8
     - 0.000
     - 0.000
     - 429.850
     - 0.000
     - 0.000
     - 429.850
     - 97.6
   * - u_ingress_fifo
     - 4,355
     - 0.706
     - 0.009
     - 0.000
     - 0.000
     - 0.002
     - 0.715
     - 0.2
   * - u_collector
     - 7,223
     - 0.228
     - 0.288
     - 0.000
     - 0.000
     - 0.015
     - 0.516
     - 0.1
   * - u_dispatch
     - 336
     - 0.354
     - 0.029
     - 0.000
     - 0.000
     - 0.002
     - 0.383
     - 0.1
   * - scan stages
     - 352
     - 0.341
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.341
     - 0.1
   * - u_noc_rx
     - 298
     - 0.306
     - 0.002
     - 0.000
     - 0.000
     - 0.001
     - 0.307
     - 0.1
   * - u_noc_tx
     - 329
     - 0.109
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.110
     - 0.0
   * - u_egress_fifo
     - 2,212
     - 0.067
     - 0.036
     - 0.000
     - 0.000
     - 0.002
     - 0.104
     - 0.0
   * - u_spine_stage
     - 629
     - 0.049
     - 0.024
     - 0.000
     - 0.000
     - 0.005
     - 0.074
     - 0.0
   * - u_status
     - 34
     - 0.034
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.034
     - 0.0
   * - reset synchronisers
     - 6
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.008
     - 0.0
   * - (clock tree)
     - 2,257
     - 0.000
     - 0.000
     - 0.000
     - 4.508
     - 0.001
     - 4.508
     - 1.0
   * - (repair and port buffers)
     - 14,968
     - 0.000
     - 0.000
     - 0.000
     - 2.861
     - 0.071
     - 2.861
     - 0.6
   * - (logic without a unit)
     - 9,912
     - 0.000
     - 0.000
     - 0.000
     - 0.316
     - 0.008
     - 0.316
     - 0.1
   * - (hold buffers)
     - 3,816
     - 0.000
     - 0.000
     - 0.000
     - 0.245
     - 0.001
     - 0.245
     - 0.1

The 830 MHz revision has the same cells. Every kind that follows the clock
draws 3.8% more, the ratio of the clock rates, and the fixed SRAM figures
stay as they are.

.. list-table:: Power by kind, sign-off run slice_830 (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - share %
   * - clock tree buffers
     - 646
     - 0.759
     - 1.444
     - 0.003
     - 2.206
     - 4.0
   * - clock gates
     - 65
     - 0.033
     - 0.000
     - 0.002
     - 0.035
     - 0.1
   * - registers, clock pin
     - 10,021
     - 3.690
     - 0.000
     - 0.000
     - 3.690
     - 6.7
   * - registers, data and output
     -
     - 0.934
     - 0.359
     - 0.006
     - 1.300
     - 2.4
   * - combinational logic
     - 26,076
     - 0.814
     - 1.475
     - 0.019
     - 2.307
     - 4.2
   * - hold buffers
     - 1,400
     - 0.118
     - 0.087
     - 0.000
     - 0.206
     - 0.4
   * - repair and port buffers
     - 3,699
     - 0.096
     - 0.624
     - 0.012
     - 0.732
     - 1.3
   * - SRAMs, clock pins (Liberty)
     - 9
     - 22.342
     - 0.000
     - 0.000
     - 22.342
     - 40.7
   * - SRAMs, other pins (Liberty)
     -
     - 0.017
     - 0.149
     - 1.160
     - 1.325
     - 2.4
   * - SRAMs, power.macro_mw
     -
     -
     -
     -
     - 20.800
     - 37.9
   * - total
     - 41,916
     -
     -
     -
     - 54.943
     - 100.0

.. list-table:: Power by kind, sign-off run engine_830 (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - share %
   * - clock tree buffers
     - 2,257
     - 2.284
     - 2.382
     - 0.001
     - 4.668
     - 1.0
   * - clock gates
     - 897
     - 0.372
     - 0.016
     - 0.015
     - 0.403
     - 0.1
   * - registers, clock pin
     - 14,877
     - 1.318
     - 0.000
     - 0.000
     - 1.318
     - 0.3
   * - registers, data and output
     -
     - 0.798
     - 0.147
     - 0.014
     - 0.959
     - 0.2
   * - combinational logic
     - 9,912
     - 0.144
     - 0.175
     - 0.008
     - 0.327
     - 0.1
   * - hold buffers
     - 3,816
     - 0.200
     - 0.050
     - 0.001
     - 0.250
     - 0.1
   * - repair and port buffers
     - 14,968
     - 0.589
     - 2.302
     - 0.072
     - 2.963
     - 0.7
   * - slices at the slice_830 run's total
     - 8
     -
     -
     -
     - 439.541
     - 97.6
   * - total
     - 46,735
     -
     -
     -
     - 450.428
     - 100.0

Clock gating
------------

In the slice, 6,231 of the 10,021 registers (62%) sit behind one of the 65
clock gates, and on the workload a slice register sees 38% of the clock edges
on average. The gated groups are almost closed. The largest, the eight record
gates of ``u_ingress`` with 265 registers each, are open 1.5% of the cycles,
and the other arrays are open between 0 and 3.3%. Since the remaining 3,790
registers see every edge, they draw 98% of the slice's register clock pin
power.

In the engine, 14,009 of the 14,877 registers (94%) sit behind a clock gate,
and an engine register sees 8.3% of the edges. The clock tree copied the RTL's
128 gates into 897 instances, one beside each far group of registers. The
ingress FIFO's 16 entry gates (268 registers each) are open 2.4% of the
cycles, the collector's lane and entry gates at most 0.5%, and only the
dispatch data gate (48%) and the link receiver's flit gate (43%) open often.
The largest ungated groups are the 352 scan stage registers and 195 collector
registers.

The enable duty and the share of clock edges that pass a gate agree to within
0.001 points for all 962 gates of both levels, as they should for a gate
that samples its enable once a cycle. The
SRAM table shows that every SRAM's clock pin toggles on every edge.

.. list-table:: Clock gating, sign-off run slice
   :header-rows: 1

   * - registers
     - behind a clock gate
     - share %
     - clock edges delivered %
     - clock gates
     - copies made by the tree
   * - 10,021
     - 6,231
     - 62.2
     - 38.4
     - 65
     - 0

.. list-table:: Register clock pin power against sign-off, sign-off run slice
   :header-rows: 1

   * - registers whose other pins never toggle
     - lowest ratio
     - median ratio
     - highest ratio
   * - 319
     - 0.982
     - 1.000
     - 1.015

.. list-table:: Largest gated register groups, sign-off run slice
   :header-rows: 1

   * - clock gate
     - instances
     - registers
     - enable duty %
     - gated clock edges %
   * - u_ingress.g_record[0].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[1].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[2].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[3].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[4].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[5].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[6].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_ingress.g_record[7].u_gate.u_icg
     - 1
     - 265
     - 1.50
     - 1.50
   * - u_reader.g_buffer[0].u_gate.u_icg
     - 1
     - 126
     - 1.08
     - 1.08
   * - u_reader.g_buffer[1].u_gate.u_icg
     - 1
     - 126
     - 1.08
     - 1.08

.. list-table:: Gated registers by array of clock gates, sign-off run slice
   :header-rows: 1

   * - clock gates
     - gates
     - gate instances
     - registers
     - lowest enable duty %
     - highest enable duty %
   * - u_ingress.g_record[*].u_gate.u_icg
     - 8
     - 8
     - 2,120
     - 1.50
     - 1.50
   * - u_rebuild.g_candidate[*].u_gate.u_icg
     - 16
     - 16
     - 1,008
     - 0.00
     - 0.01
   * - u_reader.g_buffer[*].u_gate.u_icg
     - 6
     - 6
     - 756
     - 1.08
     - 1.08
   * - u_probe.g_entry[*].u_entry_gate.u_icg
     - 8
     - 8
     - 560
     - 0.93
     - 3.28
   * - u_probe.g_queue[*].u_gate.u_icg
     - 8
     - 8
     - 536
     - 0.00
     - 0.00
   * - u_probe.g_entry[*].u_other_gate.u_icg
     - 8
     - 8
     - 512
     - 0.93
     - 3.27
   * - u_egress.g_entry[*].u_gate.u_icg
     - 6
     - 6
     - 420
     - 0.38
     - 0.38
   * - u_ingress.g_seed[*].u_seed_gate.u_icg
     - 3
     - 3
     - 192
     - 0.11
     - 0.11
   * - u_egress.u_seed_gate.u_icg
     - 1
     - 1
     - 64
     - 0.03
     - 0.03
   * - u_rebuild.u_theta_gate.u_icg
     - 1
     - 1
     - 63
     - 0.03
     - 0.03

.. list-table:: SRAM clocks and enables, sign-off run slice
   :header-rows: 1

   * - SRAM
     - master
     - clock edges %
     - ce_in duty %
     - we_in duty %
     - wen_in duty %
     - ren_in duty %
     - clock pins mW
     - other pins mW
     - power.macro_mw
   * - g_bank[0].u_bank.u_sram_high.u_ram
     - fakeram_256x128
     - 100
     - 10.4
     - 7.0
     -
     -
     - 2.152
     - 0.155
     - 2.500
   * - g_bank[0].u_bank.u_sram_low.u_ram
     - fakeram_256x128
     - 100
     - 12.4
     - 7.0
     -
     -
     - 2.152
     - 0.142
     - 2.500
   * - g_bank[1].u_bank.u_sram_high.u_ram
     - fakeram_256x128
     - 100
     - 10.3
     - 6.9
     -
     -
     - 2.152
     - 0.158
     - 2.500
   * - g_bank[1].u_bank.u_sram_low.u_ram
     - fakeram_256x128
     - 100
     - 12.4
     - 6.9
     -
     -
     - 2.152
     - 0.141
     - 2.500
   * - g_bank[2].u_bank.u_sram_high.u_ram
     - fakeram_256x128
     - 100
     - 10.3
     - 6.9
     -
     -
     - 2.152
     - 0.158
     - 2.500
   * - g_bank[2].u_bank.u_sram_low.u_ram
     - fakeram_256x128
     - 100
     - 12.4
     - 6.9
     -
     -
     - 2.152
     - 0.141
     - 2.500
   * - g_bank[3].u_bank.u_sram_high.u_ram
     - fakeram_256x128
     - 100
     - 10.5
     - 7.0
     -
     -
     - 2.152
     - 0.155
     - 2.500
   * - g_bank[3].u_bank.u_sram_low.u_ram
     - fakeram_256x128
     - 100
     - 12.5
     - 7.0
     -
     -
     - 2.152
     - 0.140
     - 2.500
   * - u_queue.u_sram.u_ram
     - fakeregfile_64x64
     - 100
     -
     -
     - 0.6
     - 15.1
     - 4.304
     - 0.130
     - 0.800

.. list-table:: Clock gating, sign-off run engine
   :header-rows: 1

   * - registers
     - behind a clock gate
     - share %
     - clock edges delivered %
     - clock gates
     - copies made by the tree
   * - 14,877
     - 14,009
     - 94.2
     - 8.3
     - 897
     - 769

.. list-table:: Register clock pin power against sign-off, sign-off run engine
   :header-rows: 1

   * - registers whose other pins never toggle
     - lowest ratio
     - median ratio
     - highest ratio
   * - 554
     - 0.971
     - 0.993
     - 1.036

.. list-table:: Largest gated register groups, sign-off run engine
   :header-rows: 1

   * - clock gate
     - instances
     - registers
     - enable duty %
     - gated clock edges %
   * - u_ingress_fifo.g_entry[0].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[10].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[11].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[12].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[13].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[14].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[15].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[1].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[2].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40
   * - u_ingress_fifo.g_entry[3].u_entry_gate.u_icg
     - 1
     - 268
     - 2.40
     - 2.40

.. list-table:: Gated registers by array of clock gates, sign-off run engine
   :header-rows: 1

   * - clock gates
     - gates
     - gate instances
     - registers
     - lowest enable duty %
     - highest enable duty %
   * - u_ingress_fifo.g_entry[*].u_entry_gate.u_icg
     - 16
     - 16
     - 4,288
     - 2.40
     - 2.40
   * - u_collector.g_slice[*].g_lane[*].u_lane_gate.u_icg
     - 56
     - 435
     - 3,584
     - 0.00
     - 0.35
   * - u_collector.g_slice[*].g_entry[*].u_entry_gate.u_icg
     - 40
     - 249
     - 2,760
     - 0.00
     - 0.48
   * - u_egress_fifo.g_entry[*].u_entry_gate.u_icg
     - 8
     - 106
     - 2,064
     - 0.34
     - 0.34
   * - u_spine_stage.g_item[*].u_item_gate.u_icg
     - 4
     - 44
     - 280
     - 0.00
     - 0.00
   * - u_spine_stage.u_record_gate.u_icg
     - 1
     - 24
     - 265
     - 0.00
     - 0.00
   * - u_dispatch.u_data_gate.u_icg
     - 1
     - 21
     - 256
     - 47.97
     - 47.97
   * - u_noc_rx.u_flit_gate.u_icg
     - 1
     - 1
     - 256
     - 43.25
     - 43.25
   * - u_noc_tx.u_data_gate.u_icg
     - 1
     - 1
     - 256
     - 2.35
     - 2.35

Hold buffers
------------

A layout-tool script walked each hold buffer (``hold<N>``) of the final
layouts forward, through further buffers, inverters and up to eight gates, to
the pins it feeds, and backward, through buffers, to the port or register
that feeds it. A timing session on the final layouts with their extracted
parasitics then reported one in four of the hold paths at FF (344 in the
slice, 528 in the engine) and a smaller sample at SS, giving each path's
slack, the delay of its hold buffers and its clock arrivals. "Without" below
is the slack less the delay of the path's hold buffers, which ignores how the
buffers load the path.

.. list-table:: Hold buffers of the slice, final layout of the release 1.0 build
   :header-rows: 1

   * - what they feed
     - what feeds them
     - buffers
     - plan's group
     - reading
   * - D of the input registers
     - ``ing_*`` ports
     - 507
     - input registers (584)
     - Port hold budget. The ports' minimum input delay is 0 at the mean clock
       arrival. All but one of those fed by a port went in at the clock
       tree stage, where the flow's report shows an input register clocked
       11 ps after the reference at FF, so that 8 ps of uncertainty and the
       register's hold time were left to the port buffer's 13 ps. In the
       final layout the input registers read their clock about 4 ps before
       the reference, and the 64 sampled paths would hold by 1.5 ps
       (median) without their buffers.
   * - SI of the input registers, and ``scan_out``
     - ``scan_in`` and registers
     - 77
     - input registers
     - Scan port budgets, as above, and shift links.
   * - ``wd_in``, ``addr_in``, ``we_in`` of the bank SRAMs, and SI in the banks
     - ``u_probe`` and bank registers
     - 234
     - banks (234)
     - The SRAMs want 50 ps of hold. The flow clocks each SRAM from its own
       buffer on the tree's second level so that it runs ahead of its input
       registers, allowing 25 ps (``macro_clock_buffer_delay``) for that
       buffer. The wire to it and the buffer take 60 to 97 ps at FF, so the
       SRAM clock pins arrive at 125 to 146 ps, against 126 ps for the mean
       register, and an SRAM runs only about 7 ps ahead of the registers
       that feed it. Without the buffers, 45% of the sampled ``wd_in`` paths
       would fail.
   * - ``wdata_in``, ``waddr_in``, ``raddr_in``, ``wen_in`` of the queue SRAM, and SI in ``u_queue``
     - the queue's write multiplexer and ``u_probe`` registers
     - 210
     - queue (210)
     - As for the banks. The queue's clock pins arrive at 158 ps at FF, the
       latest of the nine, about 23 ps after the registers that feed it.
       20% of the sampled ``wdata_in`` paths would fail without the
       buffers.
   * - SI of registers in ``u_probe``, ``u_ingress``, ``u_hash`` and the other units
     - registers
     - 327
     - rest (372)
     - Scan shift links between registers on different leaves. The nominal
       skew is 1 to 8 ps (median), but the 5% early and late derates on the
       part of the tree that the two registers do not share leave 12 to
       22 ps at FF after the pessimism credit. With 8 ps of uncertainty and
       about 9 ps of hold, the clock to output does not always cover that.
       Most went in after global routing. Without them, up to a third of
       the sampled paths of a unit would fail.
   * - D of registers in ``u_filter``, ``u_ingress``, ``u_probe``, ``u_hash``
     - registers and gates
     - 26
     - rest
     - Short functional paths with the same skew and derate.
   * - ``scan_out``, ``egr_item``, ``sts_rebuild`` ports
     - registers
     - 19
     - rest
     - Output port budgets (minimum output delay 0 at the mean arrival).

.. list-table:: Hold buffers of the engine, final layout of the release 1.0 build
   :header-rows: 1

   * - what they feed
     - what feeds them
     - buffers
     - plan's group
     - reading
   * - D and SI of ``u_noc_rx`` registers
     - ``rx_data``, ``rx_tail`` ports and registers
     - 1,080
     - link receiver (1,080)
     - Port hold budget on the link inputs, whose minimum input delay is 0 at
       the mean ``noc_clk`` arrival. The receiving registers sit behind the
       flit gate, and with the derates their clock reads 26 ps later than the
       reference's at FF and 69 ps later at SS. Without the buffers the
       sampled paths would miss hold by 15 ps at FF and 31 ps at SS. The
       buffers add 71 ps at FF and 138 ps at SS, so the paths now hold by
       58 ps and 107 ps. 665 went in at the clock tree stage and 375 after
       global routing. I did not find why the repair went this far.
   * - D of the ``slice_scan_in`` stage registers
     - ``scan_in`` ports
     - 989
     - scan stages (1,071)
     - Port hold budget at registers clocked late. The stage registers are
       clocked with the slices, and their clock reads 74 ps later than the
       core reference's at FF, so they need chains of up to ten buffers.
       Without them the sampled paths would miss by 56 ps at FF and 42 ps
       at SS.
   * - ``scan_out`` ports
     - ``scan_out_stage`` registers
     - 82
     - scan stages
     - Output hold budget, which the flow's ``core_port_margin`` makes 40 ps
       harder than sign-off's (a minimum output delay of -40 ps).
   * - SI and D in ``u_collector``
     - registers
     - 690
     - collector (692)
     - Scan shift links. The nominal skew is nil (median 0.5 ps), and the
       derate left after the pessimism credit is about 9 ps. Of the 665 on SI
       pins, 565 went in at the routed repair, which keeps 20 ps of hold in
       hand (``routed_hold_margin``). None of the 167 sampled paths would
       fail hold without its buffers (median +14 ps at FF, +47 ps at
       SS).
   * - SI and D in ``u_ingress_fifo``
     - registers, ``u_noc_rx``
     - 477
     - ingress FIFO (477)
     - Shift links and the receiver to FIFO paths on ``noc_clk``, with a
       smaller pessimism credit (11 ps). 18% of the sampled SI paths would
       fail without them.
   * - SI and D in ``u_egress_fifo``
     - registers
     - 191
     - egress FIFO (191)
     - As for the collector, 156 from the routed repair, none of the sample
       failing without them.
   * - D and SI of ``u_spine_stage``
     - ``u_dispatch`` and spine registers
     - 185
     - spine stage (183)
     - The dispatch to spine stage paths, with 17 ps of derate left after
       the credit. 12% of the sample would fail without them.
   * - SI in ``u_dispatch`` and ``u_noc_tx``, the ``stat_*`` ports and the reset synchronisers
     - registers and the reset ports
     - 122
     - dispatch, transmitter, status, resets
     - Shift links from the routed repair, the status outputs' budget with
       the 40 ps flow margin, and the reset ports' budgets.

The groups match those of the Lorcha-TSE plan, section Cell breakdown, at
both levels. The plan counts a buffer in the unit of the cells it drives, so
the collector and the spine stage differ by two buffers each. Of the
engine's 3,816 hold buffers, 938 went in at the routed repair, almost all on
shift paths, most of which the sampled timing finds holding without them.
Another 2,151 serve the link receiver and the scan stages, most of them on
port paths.

Repair and port buffers of the engine
-------------------------------------

The engine holds 14,968 repair and port cells, as the Lorcha-TSE plan
counts in its section Cell breakdown. The names tell which step made them,
and the counts in the placed, clock tree, global route and final layouts of
the release 1.0 build, with the logs of the same steps, tell when.

.. list-table:: Repair and port cells of the engine by name, final layout of the release 1.0 build
   :header-rows: 1

   * - name
     - cells
     - made by
     - reason and setting
   * - ``rebuffer<N>``
     - 8,902
     - timing-driven global placement, which left 11,863, thinned by setup
       repair
     - Slew, capacitance and long wires against the design's slew limit,
       which ``repair_slew_target`` sets to 250 ps, and setup. Global
       placement grew the cell area by 19% for these buffers and for
       resizing. Setup repair at the placed, clock tree and global route
       stages then removed 4,624 buffers and inserted 624.
   * - ``load_slew<N>``
     - 4,855
     - design repair after placement (3,437), after the clock tree (50 more)
       and after global routing (1,368 more)
     - Slew first, then long wires, and capacitance on a few nets (44, 2 and
       0 nets at the three stages). After global routing the repair aims at
       60% of the 250 ps limit (``design_repair_options``, a slew margin of
       40%) and on routed estimates found 936 places over it.
   * - ``input<N>``, ``output<N>``
     - 340 and 487
     - port buffering at placement
     - The port rule, which sign-off checks (no port meets logic without a
       buffer between).
   * - ``clkgate_enable<N>``
     - 310
     - the clock tree stage, when the tree copied the clock gates as the
       layout tool's settings ask
     - Each copied gate's enable, driven out to its copies.
   * - ``remap<N>``, ``max_length<N>``
     - 73 and 1
     - setup repair at the clock tree stage, which restructured logic in 47
       places, and long wire repair
     - Setup and wire length. The ``remap`` cells are gates, not buffers.

No buffer is there for fanout as such, since neither Liberty nor the
constraints limit fanout. By unit, taking a cell into the unit of the cells it
drives as that section does, the spine's trees toward the slice pins hold
6,229 (3,308 ``rebuffer``, 2,920 ``load_slew``), the collector
3,045 (1,998, 772 and 255 enable buffers), the scan stages 1,390 (838, 327 and
225 port buffers), the spine stage 1,026, the egress FIFO 812, the ingress
FIFO 702, the transmitter 661 (261 of them output buffers), dispatch 558, the
receiver 390 (258 input buffers), status 145 and the reset synchronisers 10.

Sign-off's worst slew in the engine is 0.1894 ns at SS, on the input of a
``load_slew`` buffer, against the Liberty limit of 0.32 ns. That is 59% of
the limit that sign-off checks and 76% of the flow's 250 ps limit, but 39 ps
above the 150 ps that the repair after global routing aims at. The margin was
set after an earlier sign-off read 0.38 ns on a channel net where the flow had
read 0.17 ns, more than twice as much. On the release build the worst slew is
26% above the repair's aim and 131 ps under the limit. I did not compare the
flow's and sign-off's slews net by net, nor measure how many buffers a looser
aim would save.

Release 1.1
-----------

The breakdown above decided the first change of release 1.1: each SRAM is
clocked through a clock gate of its own, enabled by its access (commit
0094c8d). The slice's sign-off power fell from 53.73 to 34.09 mW at 800 MHz
and from 54.94 to 34.58 mW at 830 MHz, almost all of it on the SRAM clock
pins. The table compares the slice's sign-off runs of release 1.0 (layouts of
12b441b) and of the release 1.1 development build (layouts of db76b72, whose
figures the release run compares with its record).

.. list-table:: Slice power by kind at 800 MHz (mW)
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - clock tree buffers
     - 2.125
     - 2.031
   * - clock gates
     - 0.034
     - 0.041
   * - registers, clock pin
     - 3.554
     - 3.526
   * - registers, data and output
     - 1.252
     - 1.204
   * - combinational logic
     - 2.223
     - 2.124
   * - hold buffers
     - 0.198
     - 0.109
   * - repair and port buffers
     - 0.706
     - 0.707
   * - SRAMs, clock pins (Liberty)
     - 21.520
     - 2.298
   * - SRAMs, other pins (Liberty)
     - 1.319
     - 1.254
   * - SRAMs, ``power.macro_mw``
     - 20.800
     - 20.800
   * - total
     - 53.731
     - 34.093

The other candidates of the breakdown were weighed against it. The 3,790
ungated registers of the slice draw 3.5 mW on their clock pins, the
combinational logic 2.1 mW and leakage outside the SRAMs about 0.04 mW, so
gating or holding operands there could save at most a few mW, against the
19 mW of the SRAM clocks, and needs RTL changes that the bench would have to
cover. They were not taken.

The engine's own cells draw 10.34 mW at 800 MHz (release 1.0: 10.52 mW) and
the block 283.1 mW against 440.4 mW (830 MHz: 287.3 against 450.4 mW). The
static drop of the engine falls with it, from 1.945 and 1.861% to 1.234 and
1.182% of VDD and VSS (830 MHz: 1.251 and 1.199%).

What was run and what was not checked
-------------------------------------

The power tables come from ``scripts/power_breakdown.py`` on the four release
sign-off run folders, and the parts add up to each sign-off figure. The hold
groups come from a layout-tool script on the final layouts, and their
readings from a timing session on the final layouts and their extracted
parasitics at FF (one hold path in four) and at SS (85 paths of the engine),
with the constraints and libraries of the layout flow. Neither script is part
of the project. The repair counts come from the layouts of each stage and the
flow's logs.

These are the weaknesses you should know of.

* The split of register and SRAM internal power reads Liberty at one clock
  slew of 20 ps and takes pin states as independent. It matches sign-off to
  within 2% (slice) and 4% (engine) on registers whose data never toggle,
  but is not checked on the others, and ten slice registers come out with a
  clock pin part slightly above their whole internal power.
* Cells named without a unit (gates of synthesis, clock tree, hold, repair
  and port buffers) are not attributed to units in the power tables.
* The SRAM power is what the SRAM Liberty and ``power.macro_mw`` state. The
  Liberty charges the clock pin at every edge whatever ``ce_in`` does, so
  the 21.5 mW a slice of SRAM clock power is a property of that model. If
  the real SRAMs or a clock gate on each SRAM cut it with the enable, a slice
  would lose up to about 19 mW. That figure is an estimate from the enable
  duties, not a measurement.
* "Without" slacks subtract the hold buffers' delays and do not time the
  paths again without them. The SS sample covers only the engine's port and
  collector paths. The reason the link receiver's buffers give about four
  times the delay that the final layout needs was not found.
* The stage at which a buffer went in is told by its name appearing in the
  saved layouts of the stages, which does not show buffers added and removed
  within one stage.
* The 830 MHz runs were read for power only. Their clock gating, SRAM duties
  and hold groups were not measured apart.
