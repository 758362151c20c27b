Lorcha-TSE design review
========================

The architecture was reviewed against Lorcha-TSE requirements before design
work started. Each finding was shown with a concrete failing case, and the
plan was fixed before the RTL was written. The table keeps every finding, the
fix now in Lorcha-TSE plan or Lorcha-TSE interface, and the testbench run,
model or run record that covers it. Testbench runs are named by their
``+test=`` argument, and run records are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A core reset in the middle of a long dump empties the egress FIFO, the
       egress packet never gets its tail, and the router takes the next header
       as a data flit. A NoC reset during an intersect leaves the slice waiting
       for a last record that never comes, and the reply blocks the collector.
     - high
     - Link framing and the router's credits belong to ``noc_clk`` and only
       ``noc_rst_n`` resets them. During a core reset ``noc_rx`` returns no
       credit and discards whole packets, then returns their credits.
       ``noc_tx`` closes an open packet with an abort flit. After a NoC reset
       ``dispatch`` sends an abort record to every slice with a cut packet.
     - ``+test=reset_alone``, each reset alone in the
       middle of packets on both links, with an access in the first cycle
       after the reset
   * - DR-2
     - ``noc_rst_n`` clears the ingress write pointer while the core side
       samples it. The core captures a torn Gray value and pops stale records
       of an earlier lap, one of them an old config record.
     - high
     - A pointer is cleared only under a handshake while both sides are in
       reset. Otherwise the reader empties the FIFO one Gray step at a time.
     - ``+test=reset_sweep``, both resets at their minimum length, alone and
       together, from a random start state and in every cycle of a transfer
       between the clocks, with no stale record delivered
   * - DR-3
     - A column of 600 distinct values, each repeated, at the largest theta.
       Every copy adds to the count, which reaches 960 with 600 hashes in the
       table, and the rebuild has no 513th-smallest hash.
     - high
     - A probe that ends on a match in the table or in flight returns a
       decrement into the filter's one-cycle count update.
     - ``+test=repeat`` against the reference model, and
       ``model/probe_pipeline.m``
   * - DR-4
     - Packets of 8 data flits round robin over four slices with four-record
       slice buffers. The fifth record of each packet stalls the FIFO and the
       block runs at 1.4 items a cycle. At 830 MHz a packet also needs 5 data
       flits to cover its header.
     - high
     - Eight records for each slice, the window of 5 to 8 data flits derived
       in Lorcha-TSE plan, Throughput, and a workload of 8-flit packets.
     - ``+test=workload``, ``bench_items_per_kcycle`` at 800 MHz and at 830 MHz
   * - DR-5
     - A union lowers theta to a quarter while the group holds 700 hashes.
       At 960 the stale hashes above the new theta are ranked too, and the
       selected theta is higher than the one in force.
     - high
     - The select counts only hashes below the current theta, and the new
       theta is the smaller of the current theta and the selected hash.
     - ``+test=union``, a union before a rebuild and a union during one,
       against the reference model
   * - DR-6
     - A rebuild starts with every probe busy at high load. A slow probe keeps
       writing the old region during the select passes, and an insert into a
       word that the move has already read is lost in the clear.
     - medium
     - At the rebuild request, probes without a claimed word are cancelled into
       the survivor queue, and probes with a claim finish before the first
       pass.
     - ``model/table_messages.m`` with a probe in flight at the request, and
       ``+test=probes_busy``
   * - DR-7
     - A sketch intersected with itself across four slices gives four matches
       a cycle, but the collector served one slice packet at a time, so the
       input fell to about one item a cycle.
     - medium
     - A four-item packing register for each slice in the collector, whole
       flits sent round robin as packets of up to eight data flits. Still
       open: the collector as built sends one data flit a packet, so several
       slices answering together get about two items a core cycle, and the
       self-intersect run measures 1,678 input items per 1,000 cycles.
     - ``+test=self_intersect``, input rate measured and every match checked
   * - DR-8
     - A header for group 24 maps to a ninth slice that has no credit count,
       and the FIFO stalls for good. Cut to three bits it would hit group 0.
     - medium
     - ``noc_rx`` discards a packet with an undefined opcode or group whole,
       returns its credits at once and counts it in ``stat_discards``.
     - ``+test=malformed``, with good traffic before and after
   * - DR-9
     - With an SRAM input register, the array, an output register, a compare
       register and a decision register, a probe step spans five edges, and
       the compare budget assumed no output register.
     - medium
     - The four-cycle probe step, with compare, in-flight match and decision
       in cycle 4 within 70% of the period.
     - ``model/probe_pipeline.m`` on that schedule, and the cycle-4 paths in
       the trial placement's run record
   * - DR-10
     - Each SRAM input needs about 63 ps of hold at the fast corner and a scan
       flop gives about 32 ps. Three buffers an input add over 3,300 cells, so
       a slice sized at 24,000 synthesised cells places at 27,000 to 30,000.
     - medium
     - ``PROBES`` is set from the placed count. The SRAM clocks arrive about
       50 ps early, with hold buffers in the pin channels as the fallback.
     - the trial placement's run record, with synthesised and placed counts
   * - DR-11
     - All three groups of one slice reach 960 together and rebuild in turn.
       The full survivor queue stalls the slice for about 2,800 cycles, and
       its waiting record holds the FIFO for the other seven slices.
     - medium
     - No change. The head-of-line behaviour is specified, and a holding queue
       for each slice would cost about 2,000 flops in the top for the fill
       phase alone. ``bench_rebuild_cycles`` counts one rebuild from its own
       first pass.
     - ``+test=three_rebuild``, results checked and the stall recorded
   * - DR-12
     - The cell ceiling is twice each level's estimate, and the size check
       allows half as much again, so a slice of 65,000 cells would pass.
     - low
     - No change. Synthesis settings alone move the count by half. The size is
       held by ``PROBES`` at the placed count, the slice outline in the limits
       from RTL freeze, and the utilisation check in CI.
     - the cell counts of every synthesis and placement in the runs table
   * - DR-13
     - The locked limits set only 1.25 ns, so an ECO configuration at 1.25 ns
       would pass. In shift mode the link outputs fell to the default 8 fF
       load instead of 4 fF.
     - medium
     - The link driver and load hold in every mode. The 830 MHz revision's own
       configuration carries 1.2048 ns as a goal on the period and as its
       design's target.
     - the ECO sign-off runs of the slice and the engine
   * - DR-14
     - A register on the slice's ``scan_en`` pin makes the first shift pulse
       capture instead of shift.
     - low
     - The scan ports are left out of the registered slice boundary.
     - the scan shift simulation through every chain
