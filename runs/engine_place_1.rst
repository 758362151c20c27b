Engine: first synthesis and placement
=====================================

The engine was synthesised with ``tse_slice`` as a black box and placed with
the abstract (LEF) and slow timing view of the placed slice. Figures are at
SS with 5% OCV and ideal clocks, on placement wires, and rest on the slice's
placement-stage view, so they are estimates.

Size and scan
-------------

The first synthesis gave 24,776 cells and 14,621 registers, against 16,000
planned cells. The collector holds 6,700 registers, the ingress FIFO 4,339
and the egress FIFO 2,106. With 12 chains on each clock the core chains
needed 810 flops. ``ENGINE_CORE_CHAINS`` and ``ENGINE_NOC_CHAINS`` were set to
22 and 11 in the RTL package, and the stitch now makes 442 or 443 flops a
core chain and 445 or 446 a NoC chain, each chain on one clock.

.. list-table::
   :header-rows: 1

   * - run
     - synthesised cells
     - registers
     - placed cells
     - worst setup (ps)
     - global-route overflow
     - chains
   * - engine-place-1
     - 24,776
     - 14,621
     - 34,331
     - +9.0
     - 992
     - 12 core of 810 (fails), 12 NoC of 408
   * - engine-place-2
     - 24,814
     - 14,635
     - 34,564
     - -22.8
     - 580
     - 22 core of 442 and 443, 11 NoC of 445 and 446
   * - engine-place-3
     - 24,814
     - 14,635
     - 34,496
     - +62.2
     - 289
     - as engine-place-2

Timing
------

The misses of engine-place-2 are scan outputs in functional mode, which the
specification times at half the core period. The chain of slice 3 and slice 7
ends on their south edges at the east end, and the engine's ``scan_out`` pins
are on the west edge, 500 um away::

  u_slice3 -> scan_out[85]   -22.8 ps
  u_slice7 -> scan_out[173]  -21.9 ps
  u_slice3 -> scan_out[87]   -18.5 ps

The engine's repair had already buffered the 500 um on M7 (ten BUFx6f, about
420 ps), and the slice's own arc from its clock to ``scan_out[19]`` was
192 ps, since the slice's constraints left its scan pins half the period. The
slice's scan ports now keep only 15% of the period inside the slice (85%
outside, derived in the slice's constraints), so the chain ends and the first
flops sit at their pins. In engine-place-3 the scan outputs meet with room,
and the worst engine path is a crossing from an ingress FIFO word to the
dispatcher's credit count, 169 ps inside its bound.
The worst crossing between the clocks, from an ingress FIFO word to the read
pointer, arrives at 861 ps against its bound of 1,000 ps.

Congestion
----------

Global routing overflows by 580 in engine-place-2 and by 289 in
engine-place-3, whose tightest tile, at (358, 216) um, is at 138% of what
detailed routing can fill. It lies in the channel between the
slice rows at the centre of the die, where the spine
register stage drives the north row and the north row's egress ports come
back down. M2 to M6 run only in the strip and the channels, while M7 over the
slices is 1.8% used. The spine needs M7 layer assignment or a wider channel
there before routing.

Checks
------

The first runs of ``make engine-checks`` failed, because the engine's
constraints derate ``fakeram_256x128`` and ``fakeregfile_64x64`` and the
layout session had not read those views (STA-0354). The engine's settings now
read them, as sign-off does, and the checks pass: no unconstrained endpoint,
no constraint that matches nothing, legal placement and whole supply nets.
``check_floorplan.py`` passes engine-place-2 and engine-place-3 on outline, slice orientation,
keep-outs, south pin order, pin sides, layers and all 33 chains.
