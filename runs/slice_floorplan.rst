Slice and engine floorplans
===========================

The slice floorplan is sized from its macros and its planned cells, and the
engine floorplan from eight slices and the south strip. Both are built by
``make slice-floorplan`` and ``make engine-floorplan``, which find the SRAMs
and slices by master name and instance name and compute every position from
the masters' sizes. ``scripts/check_floorplan.py`` holds the placed result to
the figures below.

Slice
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - eight ``fakeram_256x128``
     - 16.72 x 84 um each
     - 11,236
   * - one ``fakeregfile_64x64``
     - 8.36 x 28 um
     - 234
   * - planned cells
     - 24,000 at 0.14 um2
     - 3,400
   * - total
     -
     - 14,870

At 52% utilisation counting macros the core needs 28,600 um2. The two SRAMs
of a bank are stacked, so the banks set the height at 168 um. Under them a
south strip of 15.6 um holds the port registers and the 377 pins, and a core
margin of 0.54 um goes round the core, so the die is 184.68 um high (680 rows
of 0.27 um). Across, the four banks take 66.88 um and the two channels beside
the outer banks 8 um each. The central column gets what is left of the area,
71.56 um, which with the 0.54 um margins makes the die 155.52 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 155.52 x 184.68 um (1.19 to 1), 28,722 um2
   * - core
     - 154.44 x 183.60 um, 28,355 um2
   * - planned utilisation
     - 52.4%
   * - central column
     - x 41.94 to 113.51 um
   * - outer channels
     - 7.96 and 8.01 um (SRAM origins snap to the 0.054 um site grid)
   * - macro keep-out
     - 1.08 um beside and 0.54 um above and below every SRAM (rows are cut there)

The banks stand as below. Every SRAM has its pins on its west edge, so the
west banks are mirrored to face east. The bank stacks touch the top of the
core, and each SRAM origin lies on the 0.048 um grid of the M4 tracks, so
that every SRAM pin sits on a track.

.. list-table::
   :header-rows: 1

   * - bank
     - x (um)
     - orientation
     - pins face
   * - 0
     - 0.540
     - MY
     - west channel
   * - 1
     - 25.218
     - MY
     - central column
   * - 2
     - 113.508
     - R0
     - central column
   * - 3
     - 138.240
     - R0
     - east channel

The low SRAM of each bank (regions 0 and 1) sits at y = 16.128 um and the
high one at y = 100.128 um. The queue SRAM stands at the top of the central
column at x = 73.494 um. All ports are on M5 on the south edge under the
central column, 746 slots at a two-track spacing for 377 ports.

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um
at a 5.4 um pitch, and its M6 straps are the supply pins. The SRAMs' M4
supply stripes join the M5 straps that cross them.

Engine
------

The slices (155.52 x 184.68 um) stand in two rows of four, all in R0, so each
slice has its pins on its south edge. Their origins lie on a 0.432 um grid,
the common multiple of the site width and the M5 track pitch, so that the
slices' pins fall on the engine's tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 664.20 x 418.50 um (1.59 to 1), 277,964 um2
   * - channels between columns
     - 11.664 um (a column step of 167.184 um, on the 0.432 um grid)
   * - south strip
     - 32.3 um, slices of the south row at y = 32.832 um
   * - channel between the rows
     - 11.88 um, slices of the north row at y = 229.392 um
   * - south pins
     - 521 pins on M5 at a 0.192 um pitch, from 282.16 to 382.0 um, centred
   * - west pins
     - clocks, resets, status and scan, placed by the pin placer

The engine grid has M1 and M2 rails in the strip and the channels, M7 straps
of 0.544 um at a 10.8 um pitch that cross the slices and join their M6 pins,
and an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch. The via cuts
between M6 and M7 stand at 0.078 um and between M8 and M9 at 0.114 um, as
the deck's spacing rules need.

Measured
--------

On the complete RTL the slice places at 68.1% (46,495 cells of 7,827 um2
after repair), against 52% planned, because the RTL holds about twice the
planned cells. The floorplan is kept at the planned size, and the miss stands
in the run record of the first placement.
