Intersect rate by slice row and clock
=====================================

The bench's ``intersect_rate`` run sends intersects of 32 retained hashes, one
match an item, to groups 0, 3, 6 and 9, which live in slices 0 to 3 of the
south row. The north row's egress credit loop is two cycles longer (Lorcha-TSE
plan, Egress), so the same traffic to slices 4 to 7 was measured with a copy of
the locked testbench whose only change is the group list. The copy is made and
run as below, outside the tree, and is not committed.

.. code-block:: text

   sed "s/int rate_groups\[4\] = '{0, 3, 6, 9};/int rate_groups[4] = '{12, 15, 18, 21};/" \
     tb/tse_engine_tb.sv > COPY/tse_engine_tb.sv
   make bench-intersect-rate BENCH_DIR=COPY/b BENCH_SOURCES="tb/tse_bench_pkg.sv COPY/tse_engine_tb.sv"
   COPY/b/obj/tse_engine_tb +test=intersect_rate +period_ns=1.2048

Each run fails its own bar of 3,600, as the pending row intersect-rate lists.
The figures are input items per 1,000 core cycles over the run's measured
window, on the RTL of commit e9390c9.

.. list-table::
   :header-rows: 1

   * - slices
     - groups
     - 800 MHz (1.25 ns)
     - 830 MHz (1.2048 ns)
   * - 0 to 3, south row
     - 0, 3, 6, 9
     - 3,200 (window 4,000 cycles)
     - 3,133 (window 4,085 cycles)
   * - 4 to 7, north row
     - 12, 15, 18, 21
     - 2,612 (window 4,900 cycles)
     - 2,612 (window 4,900 cycles)

Lorcha-TSE plan, Egress, derives the bound of each row: the egress FIFO's one
record a core cycle in the south row, and five egress credits over a loop of
seven cycles in the north row. Why the south row reads 67 fewer at 830 MHz,
where the plan's link bound is 3,213, was not traced. Intersects that rotate over four groups in each of
four slices gave 3,118 to 3,172 (800 MHz) and 3,095 to 3,152 (830 MHz) in
slices 0 to 3 and 2,568 to 2,593 at either clock in slices 4 to 7, measured at
the ports on ff3982b. Those runs are not in the tree and were not repeated.
