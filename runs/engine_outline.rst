Engine: the outline at 1.6 to 1
================================

The engine was 752.49 x 498.15 um (1.51 to 1) against the requirement of about
1.6 to 1. The new outline is 797.04 x 498.15 um (1.60 to 1). The strip stays
54.0 um tall, the slices, channels and pins keep their places relative to each
other, and the die gains 22.3 um of empty margin beside each row. Lorcha-TSE
plan, Engine floorplan gives the derivation. In short, the strip is sized by
the nets that cross it along the die (1,570 to 1,670 at the worst cut against
about 2,650 tracks), and that count does not fall in a wider die, so a lower
strip was not tried.

Both outlines ran from synthesis to GDS at 4 threads in this build, on the
RTL of 05e03f3 and slice views made from the same build, so the table
compares like with like. The figures of engine-route-3 came from 8 threads
and older RTL and are not repeated here.

Core clock pin
--------------

The first trial of the wide die missed setup by 82 ps at global route, at 35
endpoints, all but one of them scan ports. The core tree had come out 260 ps
deeper::

  before:  [INFO CTS-0901]  Latency 498.4 - 774.6 ps, skew 276.2 ps
  trial:   [INFO CTS-0901]  Latency 760.4 - 1062.1 ps, skew 301.7 ps
  trial:   [INFO CTS-0908] Made 111 copies of gates in the clock network.

The pin placer had put ``core_clk`` at y = 22.8 um on the west edge, where
it had been at 54.4 um. The tree builder then placed its root buffer at the
die's corner, (1.1, 6.8) um, and ran the trunk east through two BUFx4
stages of 107 and 123 ps to its first branch at x = 352 um. ``core_clk`` is
now placed at the top of the strip, y = 53.9 um, before the other west pins.
The tree came back to 527 to 807 ps, about 30 ps deeper than in the old
outline.

Global route
------------

With the pin held, the repair at global route left six noc_clk scan outputs
short. Every register-to-register path met::

  u_noc_rx.flit_data[246]$_DFF_P_ -> scan_out[207]   -43.1 ps
  u_noc_rx.flit_data[223]$_DFF_P_ -> scan_out[205]   -38.0 ps
  u_noc_rx.flit_data[186]$_DFF_P_ -> scan_out[202]   -36.7 ps

These chains end under the link pins, up to 600 um from their west-edge
ports, and the wider die has moved them 22 um further away. For
``scan_out[207]`` the data path grew from 345 to 408 ps, and the launching
register's clock arrived 50 ps later than in the old outline. The routed
repair closed all six (+57.8 ps or more from the written SPEF).

The flow's global route does not print the overflow after its incremental
repair, so the repaired layout of each outline was routed again with the
flow's layers and adjustments. Both ended with no overflow. The tightest tile
moved from the top of the strip to the north row's pins::

  before:  Tightest area (228.0, 52.4) (230.3, 54.7) um: 116% of what detailed routing can fill
  after:   Tightest area (293.0, 279.3) (295.3, 281.6) um: 122% of what detailed routing can fill

A heat map of the global route puts the congestion in the top few microns
of the strip, under the south row's pins from x = 150 to 600 um, and leaves
the strip's ends beyond the outer slices lightly used. The picture below is
the routed layout, drawn by the flow's picture script, which draws no heat
map.

.. image:: engine_outline.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 752.49 um die
     - 797.04 um die
   * - die
     - 752.49 x 498.15 um, 374,850 um2
     - 797.04 x 498.15 um, 397,050 um2
   * - aspect
     - 1.51
     - 1.60
   * - south strip
     - 54.0 um
     - 54.0 um
   * - core tree latency after the tree
     - 498 to 775 ps
     - 527 to 807 ps
   * - global-route overflow after repair
     - 0
     - 0
   * - setup / hold after repair at global route
     - +56.2 / +7.6 ps
     - -43.1 / +6.4 ps
   * - router violations
     - 0 (23,052 after the first iteration, 247 s)
     - 0 (21,271 after the first iteration, 158 s)
   * - setup / hold, last round of the routed repair
     - +58.2 / +29.0 ps
     - +2.7 / +35.0 ps
   * - setup / hold, final report
     - +136.2 / -38.9 ps
     - +97.7 / -41.1 ps
   * - setup / hold, final SPEF read again
     - +55.4 / +26.1 ps
     - +24.3 / +25.6 ps
   * - cells (fill, decap and taps left out)
     - 66,962, of them 23,005 hold buffers
     - 68,138, of them 24,142 hold buffers
   * - SLVT share
     - 6.5%
     - 7.7%

The worst setup paths after routing are the slice scan inputs
``scan_in[90]`` to ``scan_in[101]`` into their stage registers at the west
ends of the strip and of the channel between the rows, in both outlines. The
wide die has 30 to 40 ps less margin on them.

Open points
-----------

The three hold figures of each routed layout disagree. The final report
extracts the layout in its own session and finds the worst hold at
-41.1 ps, on ``u_spine_stage.g_item[1].item_data[60]`` to
``u_collector.g_slice[1].g_entry[3].entry_data[39]`` at FF. The same path
has +36.4 ps when the SPEF written by that session is read back, because
the clock latencies differ (153 and 232 ps in the session, 393 and 461 ps
from the SPEF). The old outline shows the same gap (-38.9 against
+26.1 ps), so it comes from the flow, not the outline. The sign-off run
decides.

Not run: the sign-off command, shift-mode and TT timing, the static drop
with the new bump sources (228 VDD and 216 VSS bumps, 12 and 12 more than
before), DRC and LVS of the merged GDS, and flat timing. ``make engine-check``
fails only on "every flop is a scan flop (352 are not)", which are the plain
slice scan stages and fail the same way on the old outline. ``make
engine-checks`` is clean.
