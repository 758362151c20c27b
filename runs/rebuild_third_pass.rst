Rebuilds whose select needs a third binning pass
=================================================

With theta just above 1.5 times a power of two, the select of release 1.2
binned its first pass on the four bits from theta's leading one. Uniform
hashes below theta then filled 12 of the 16 bins, about 80 each, and the
chosen bin after the second pass held about 5. Where it held more than 16,
a third pass read all 128 words of each bank of the old region again, about
140 cycles, and the rebuild took 1,130 to 1,200 core cycles against the 1,100
of ``bench_rebuild_cycles``.

Three mends were built. Two keep a record of the words that hold the chosen
bin's hashes, so that a third pass reads only those, and meet the figure or
nearly so, but need more registers than the slice's scan chains and
floorplan hold. The third, now in the tree (4ef0525, release 1.3), bins the
first pass on the five bits from theta's leading one into 32 bins. It fits,
and it takes the issue's sets to two passes, but a set that still needs a
third pass pays its full cost (see Attempts).

The fault run
-------------

``rebuild_third_pass`` (9f8cafa) sends 22 unions of 960 hashes, each to a
group of its own, and checks one rebuild, a ``stat_rebuild`` high time of at
most 1,100 core cycles, and theta of rank 512 with count 512. Its cases 2 and
3 fail on the RTL in the tree, so it runs in ``make bench-faults-misses`` and
not in ``make bench-faults``. Runs at 1.25 ns and seed 1, in core cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sets
     - release 1.2
     - four groups (f775f28)
     - five-bit first pass, in the tree
   * - 1: eight uniform sets under the four thetas just above 1.5 x 2^62,
       drawn until more than 16 share bits 62:55 with the 513th-smallest
     - 1,131 to 1,179
     - 936 to 981
     - 1,011 to 1,059
   * - 2: ten sets under thetas near 1, 1.25, 1.5, 1.75 and 2 times 2^62, with
       17 or 24 planted in the bin of the nine bits from the leading one
     - 1,147 to 1,179
     - 925 to 983
     - 1,117 to 1,171, fail
   * - 3: four sets under two thetas whose bit below the leading one is clear,
       17 or 24 planted in the bin of bits 61:54
     - 1,156 to 1,171
     - 951 to 1,001
     - 1,139 to 1,174, fail

The sets of cases 2 and 3 need a third pass under every select here, so they
show its cost. Under the five-bit first pass those of case 1 need two.
Theta and count were right in every rebuild. Other figures of the same runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - four groups
     - five-bit first pass, in the tree
   * - ``rebuild_four_pass``, longest rebuild
     - 1,060
     - 990
     - 1,050
   * - locked bench ``rebuild_cycles``
     - 1,041
     - 966
     - 1,030
   * - locked bench ``items_per_kcycle``
     - 3,754
     - 3,750
     - 3,751
   * - ``make bench-rebuild-time``, clustered rebuild
     - 3,007
     - 2,392
     - 2,889
   * - slice synthesis, cells (registers)
     - 37,660 (10,152)
     - 51,264 (13,329)
     - 38,959 (10,336)

How often a third pass comes
----------------------------

``scripts/select_passes.py`` models both selects on sets of 960 distinct
hashes drawn uniformly below theta by NumPy's generator. Three runs of
100,000 sets each (seeds 11, 12 and 13):

.. code-block:: text

   select_passes.py 60a4977ed80a4240 --select release-1.2 --sets 100000 --seed 11   7 of 100000 took 3 passes
                                                                        --seed 12  10 of 100000
                                                                        --seed 13   5 of 100000
   select_passes.py 4000000000000001 --select five-bit --sets 100000 --seed 11..13  0 of 300000

Release 1.2 needed a third pass in 22 of 300,000 sets under the issue's first
theta, about 1 in 13,600. The bench's case 1 drew 35,575 sets for 8, about 1
in 4,450, because its draw (a 64-bit random value modulo the range) is not
uniform. Taken modulo this theta, 64-bit values land three times in the
lower two thirds of the range and twice in the upper third, so the sets are
about an eighth denser where the 513th-smallest lies. The five-bit first
pass needed no third pass in 300,000 uniform sets under a theta just above 2^62,
the theta at which its first pass fills the fewest bins. Release 1.2's plan
gives about 1 in 12,000 for the third pass, which the uniform model bears
out.

Attempts
--------

A third pass costs a full read of the region because nothing tells the unit
which words hold the chosen bin's hashes. Each attempt below also had the
five-bit first pass.

* One flag a word (512 flops), set in a pass for a word that held a hash of
  the pass's prefix, with the next pass reading only flagged words. Planted
  third-pass sets in a scratch copy of the bench took 1,025 to 1,098 cycles,
  since the second pass still read every word. Synthesis gave 11,076
  registers, 504 a chain on the slice's 22 chains.
* Four group bits and a pending flag a word (2,560 flops, f775f28), the next
  pass reading only the words of the chosen bin's group. The second pass
  read about 50 words a bank and a third fewer than 20, and the run above
  passed at 925 to 1,001. The slice then held 13,329 registers, 606 a chain
  against the 500 of the chain target, its placement filled 56.1% of the
  core against the 52% of its floorplan budget, and its sign-off failed
  ``mutants`` at 25 of 30 (survivors 23 and 27 in the unit, which change no
  output) and ``clocks`` (a late SRAM writer leaf 67.9 ps past the mean
  against 62.5 ps, for which d5f41b5 added a limit to the tree step). Two
  groups in place of four synthesized to 12,100 registers. It was taken out
  again (e288f8d).
* The five-bit first pass alone (4ef0525): 10,336 registers (470 a chain),
  38,959 cells, and the clock met by 18 ps in synthesis. It fails cases 2 and
  3 above. Its layouts pass sign-off at both levels and both revisions, as
  release 1.3 (``runs/release_1_3.rst``).

The slice's chain count is fixed by its scan ports and the engine's, and
its outline by the engine's floorplan, so at 22 chains it has room for about
850 more registers, which covers the 32 bins and not a flag for each word.
Meeting the figure for every set that needs a third pass would take more
scan ports, a larger slice or a third pass that costs no storage, which were
not tried. The item stays open (``rebuild-third-pass`` in
``signoff/pending``).

What was not checked
--------------------

The pass counts and words read come from a monitor of the unit's states
bound into ``rebuild_unit`` in a scratch copy of the bench, which is not in
the tree. The bench sees only the ports, so ``rebuild_third_pass`` takes the
pass count from the select's model, not from the RTL. The planted sets are
not uniform. The run was made at seed 1 only.
