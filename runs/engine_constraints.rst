Engine constraints, first check
===============================

The engine constraints (``constraints/engine_func.sdc`` and
``constraints/engine_shift.sdc``) were first read in synthesis with the clocks,
port budgets, derates and case analysis but without any crossing exception.
Every path between ``core_clk`` and ``noc_clk`` was then timed as a synchronous
path, and the worst one ran from the ``noc_rst_n`` port into the first stage of
the core side's reset synchroniser:

.. code-block:: text

   Endpoint u_noc_reset_sync.first_stage$_DFF_P_/D, slack -351.4578
   Startpoint noc_rst_n, rising edge of noc_clk

A timing run on that netlist, with both clocks and no exception, listed every
endpoint reached from the other clock. They fall into three kinds: the first
stage of a ``sync_bit`` (FIFO Gray pointers, FIFO clear handshake, the two
reset views and the discard count), the registers behind the FIFO read
multiplexers (``u_dispatch`` from the ingress FIFO words, ``u_noc_tx`` from the
egress FIFO words), and the read pointers behind them. Each kind now has its
own ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``,
named by its synchroniser pins or FIFO word registers, with the reason above
it. No exception names a whole clock at both ends.

With the exceptions in place, no path between the clocks is left outside the
``path delay`` group, and no hold path between the clocks remains.

.. list-table::
   :header-rows: 1

   * - figure (synthesis estimate, SS)
     - without crossing exceptions
     - with them
   * - worst slack
     - -351 ps
     - +20 ps
   * - total negative slack
     - -28,808 ps
     - 0
   * - cells
     - 24,870
     - 24,776
   * - registers
     - 14,621
     - 14,621

The early sign-off run on the synthesized netlist passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  12 of 12 items passed
   figures: exceptions=18 excepted_endpoints=2520 max_delays_ns=1

Not checked here: the paths into and out of the slices, because the early run
had no slice Liberty, and the 128 slice scan outputs, which have no driver in
the netlist yet. A layout session that reads no SRAM Liberty warns that the
SRAM derate matches no cell (STA-0354), so the engine's layout settings must
read the SRAM views as the sign-off run does.

The netlist holds 9,722 ``core_clk`` and 4,899 ``noc_clk`` flops. Twelve chains
a clock give 811 flops a chain on ``core_clk``, over the limit of 500. The
limit needs 20 chains on ``core_clk`` and 10 on ``noc_clk``, which changes
``SCAN_CHAINS`` and the scan port width.
