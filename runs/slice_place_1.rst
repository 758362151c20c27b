Slice: first synthesis and placement of the complete RTL
========================================================

The slice flow was first developed on a stand-in with the real ports and
SRAM wrappers, then run on the complete RTL as it arrived. Every figure below
is at SS (0.63 V, 100 C) with 5% OCV, the SRAMs derated by 10%, 36 ps of setup
uncertainty and ideal clocks, on placement wires.

Size
----

The first synthesis of the complete RTL gave 35,934 cells and 8,720
registers, against the planned 24,000 cells. With 16 chains of at most 500
flops the slice can hold 8,000 scan flops, so the stitch made chains of 546.
``SLICE_CHAINS`` was raised to 22 in the RTL package, and the flow now takes
the chain count from there. By the second run the RTL had grown to 10,784
registers, and the 22 chains hold 490 or 491 flops, just under the limit.

.. list-table::
   :header-rows: 1

   * - run
     - synthesised cells
     - registers
     - placed cells
     - cell area (um2)
     - utilisation
     - chains
   * - slice-place-1
     - 35,934
     - 8,720
     - 38,121
     - 6,502
     - 63.4%
     - 16 of 546 (fails)
   * - slice-place-2
     - 42,336
     - 10,784
     - 46,495
     - 7,827
     - 68.1%
     - 22 of 490 and 491
   * - slice-place-3
     - 42,224
     - 10,812
     - 47,360
     - 7,916
     - 68.4%
     - 22 of 491 and 492

The floorplan keeps its planned size, so utilisation is 68.1% against 52%.
Global routing still shows no overflow (24% of the tracks in use, the
tightest 2.3 um tile at 118% of what detailed routing can fill, 5.3% of the
die above 100%), but the room left for the clock tree, hold buffers and the
830 MHz ECO is about a third of the plan's. ``PROBES`` or the RTL's registers
have to come down, or the outline has to grow, before netlist freeze.
``check_floorplan.py`` fails the run on utilisation for this reason.

Timing
------

Setup repair at placement closes every path: worst slack +80.9 ps, no
negative slack, with 5.0% of the cells in SLVT. The deepest paths are these.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - arrival (ps)
     - slack (ps)
   * - ``u_rebuild.candidate_index[0]``
     - ``u_rebuild.candidate_less[9]``
     - 34
     - 1,104
     - 80.9
   * - ``g_bank[2].u_bank.read_data[65]``
     - ``u_rebuild.slot_counted[5]``
     - 34
     - 1,100
     - 85.8
   * - ``g_bank[0].u_bank.read_valid``
     - ``u_reader.capture_valid[1]``
     - 28
     - 1,085
     - 87.7
   * - ``u_hash.u_second_multiplier.g_output[2].g_upper.upper[7]``
     - ``u_hash.stage4_product[47]``
     - 32
     - 1,082
     - 92.3

At 1.2048 ns the same placement would keep about 36 ps. The candidate rank
in the rebuild unit and the bin count behind the SRAM output registers are
the paths to pipeline first if the clock tree and routing take that.

In slice-place-3 the scan ports keep 15% of the period inside the slice
(see the engine's run record for why), the worst slack is +61.4 ps on
``record_data[44]`` to ``scan_out[3]``, and the rebuild unit's candidate rank
follows at +61.5 ps. The SLVT share is 6.6%.

The hold estimate is +15.3 ps (+9.1 ps in slice-place-3) with ideal clocks. It says nothing yet about
the SRAM inputs, which need about 50 ps once the tree is built.

Placement of the SRAM registers
-------------------------------

The placer put the data registers of each bank beside its SRAM pins without
fences: the outer banks' input and output data registers sit in their 8 um
channels (mean x 21.9 and 23.6 um for bank 0, 130.2 and 128.6 um for bank 3),
and the inner banks' at the edges of the central column. The nine address
registers of each bank stay in the central column near the arbiter, because
they drive both SRAMs of the bank.

Equivalence
-----------

``make slice-equivalence`` proves the stitched netlist of slice-place-3 equal to
the RTL, with ``scan_en`` held at 0, the scan outputs taken off both sides and
a reset of three cycles, in under a minute. The checker's verdict line is kept
with the other log excerpts in ``tools/logs/``.

Two earlier runs gave no answer. Without a reset the registers found no
relation after 18 minutes. With a reset but with every x of the RTL taken as
a value that the netlist has to follow, the search ran for 30 minutes before
it was stopped: the RTL reads past the end of several arrays (in the ingress,
rebuild and egress units, warned by synthesis as SV-276), and synthesis may
pick any value there. The job now lets such an x be any value when the
reference names one.

Not checked
-----------

No clock tree, routing, hold repair or IR drop analysis has been run. The
figures for the second run rest on an RTL that was still changing while the
flow ran.
