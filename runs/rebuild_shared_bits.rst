Rebuild of union hashes that share their low bits
=================================================

The first slot of a hash and its stride come from hash bits 18:0 only
(Lorcha-TSE plan, Table organisation), so union hashes that share those bits
follow one probe sequence. The clustered rebuild that ``make
bench-rebuild-time`` measures (3,007 core cycles against 3,500) is a run of
consecutive hashes, which the folded first slot spreads over the region. This
run measures hashes that share their low 16 to 19 bits instead.

For each count of shared bits, one group of its own slice gets 959 distinct
union hashes under a theta of 2^63 - 1, with the shared low bits drawn once
and the bits above them at random. The insert time runs from the first flit
to a quiet block. A 960th hash then starts the rebuild, whose time is the high
time of ``stat_rebuild``. The run is a task added to a copy of
``tb/engine_faults_tb.sv`` outside the tree (seed 1, 1.25 ns), on the RTL of
commit e9390c9, and is not committed as a run of the bench:

.. code-block:: systemverilog

     task automatic run_shared_low();
       bit taken[logic [63:0]];
       logic [63:0] hashes[$];
       logic [63:0] low;
       logic [63:0] mask;
       logic [63:0] value;
       logic [63:0] theta;
       longint start;
       int group;
       int slice;
       int count;
       int rises;
       int waited;
       int bits_list[4] = '{16, 17, 18, 19};
       foreach (bits_list[k]) begin
         group = 3 * k;
         slice = group / 3;
         mask = (64'd1 << bits_list[k]) - 1;
         low = random64() & mask;
         hashes.delete();
         taken.delete();
         while (hashes.size() < 960) begin
           value = ((random64() >> 1) & ~mask) | low;
           if (!taken.exists(value)) begin
             taken[value] = 1;
             hashes.push_back(value);
           end
         end
         start = core_cycle;
         push_union(group, 64'h7fff_ffff_ffff_ffff, hashes[0:958]);
         wait_quiet("shared fill", 3000000);
         info($sformatf("shared %0d bits: 959 union hashes inserted in %0d core cycles", bits_list[k], core_cycle - start));
         rises = rebuild_rises[slice];
         start = core_cycle;
         push_union(group, 64'h7fff_ffff_ffff_ffff, hashes[959:959]);
         waited = 0;
         while (rebuild_rises[slice] == rises && waited < 20000) begin
           @(posedge core_clk);
           waited++;
         end
         wait_quiet("shared rebuild", 3000000);
         read_status(group, "shared", theta, count);
         info($sformatf("shared %0d bits: rebuild stat_rebuild high %0d core cycles, %0d to quiet, theta rank %0d, count %0d",
                        bits_list[k], high_log[slice][high_log[slice].size() - 1], core_cycle - start, rank_of(hashes, theta), count));
       end
     endtask

.. list-table::
   :header-rows: 1

   * - shared low bits
     - insert of 959 hashes (core cycles)
     - rebuild (core cycles)
   * - 16
     - 60,207
     - 13,715
   * - 17
     - 105,477
     - 25,077
   * - 18
     - 169,033
     - 46,354
   * - 19 (every bit of the first slot and the stride)
     - 233,633
     - 68,610

Each rebuild left theta at a retained hash with 512 or 513 hashes below it and
a count equal to that rank, the 960th hash being still in flight at the
request in two of the four. The engine waits behind the slice while its
records back up. The hash of an update key does not produce such sets.
