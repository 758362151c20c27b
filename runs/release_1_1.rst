Release 1.1: make signoff on a clean clone
==========================================

``make signoff`` ran on a clean clone of commit 0018cc3, with ``build/``
empty, at 8 threads and without ``RECORD``, so that each level's ``record``
check compared its figures with ``runs/signoff.csv``. It started at 01:57:16
UTC on 2026-12-25, took 8,390 s (2 h 20 min) and ended with exit status 2:
"signoff: failed: signoff-engines layout-checks". Its four layouts are byte
for byte those of the development build from which the figures were
recorded.

The base engine's sign-off run was killed by the kernel's out-of-memory
killer about six minutes after it started, at 02:59, while a trial of the
continuous integration ran on the same machine beside the two engine runs.
It wrote no report. The other three runs ended in SIGNOFF PASS, each with its
``record`` check passed ("0 figures are not in runs/signoff.csv", "0 recorded
figures were not measured"). ``layout-checks`` failed only on the three items
that read the base engine's report (its static drop and the drop per rail);
its other items and flat timing passed. ``simulation-checks`` and
``eco-checks`` passed. So release 1.1 is not declared by this run: the base
engine still needs a whole sign-off run on this build. A run of the base
engine alone on the same build was started afterwards, and had passed every
check up to ``mutants`` (bench, gatesim, power, ir, slack, clocks, sdc among
them) when it was stopped unfinished, before DRC, routing and the last checks
ended, so it counts for nothing here.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power
   * - slice, 1.25 ns
     - SIGNOFF PASS, 29 checks, ``record`` included
     - +16.9 ps
     - +1.9 ps
     - 34.09 mW
   * - slice, 1.2048 ns
     - SIGNOFF PASS, 30 checks, ``frozen`` and ``record`` included
     - +26.3 ps
     - +2.1 ps
     - 34.58 mW
   * - engine, 1.25 ns
     - killed, no report; on the development build 17 checks passed in a
       run with ``--only`` (below)
     - +60.2 ps (development build)
     - +12.0 ps (development build)
     - 283.08 mW (development build)
   * - engine, 1.2048 ns
     - SIGNOFF PASS, 31 checks, ``frozen``, DRC and ``record`` included
     - +81.2 ps
     - +12.0 ps
     - 287.31 mW

The recorded figures in ``runs/signoff.csv`` come from the development build
of db76b72, whose layouts equal those of 0018cc3. The slices were recorded by
whole sign-off runs (``make signoff-slices RECORD=1``, SIGNOFF PASS for both
revisions), the engines by runs of the command with ``--record --only`` over
the 17 checks that give the recorded figures (lock, design, bench, size,
placement, routing, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals), which renews only those
checks' figures. Those 17 checks passed for both engine revisions there.
The base engine's coverage, mutants, gatesim, equiv, rtl, structure,
crossings, frozen, macros, grid, drc, lvs and levels checks have not run on
the 1.1 layout. The same checks passed for the 830 MHz engine in this run,
and its layout differs from the base's only in the ECO round's 146 cells.

Own checks:

* ``simulation-checks``: the scan shift through all 22 slice chains (longest
  456 flops) and all 209 engine chains (longest 467), and the four-state
  reset check of both levels.
* ``layout-checks``: utilisation 50.2%, channels 11.664 um, pin sides and
  order, SLVT share slice 4.8% and engine 7.1%, the block at 383,078 cells,
  slice static drop 0.368% and 0.352%, and flat timing at 1.25 ns. The three
  items of the base engine's static drop failed for want of its report. On
  the development build's engine report they read 1.234% and 1.182%, and the
  drop per rail 1.602% and 1.534% against 3%.
* ``eco-checks``: every target of ``check-targets`` on the revision (engine
  static drop 1.251% and 1.199%, block power 287.3 mW against 405 mW), flat
  timing at 1.2048 ns, the scan shift of both levels, and both ECO proofs
  (each "equivalent (exit 0)").

Flat timing, from ``check_targets.py flat``::

  1.25 ns   func SS worst setup slack     33.7 ps   at least 0 ps     pass
  1.25 ns   func FF worst hold slack       5.4 ps   at least 0 ps     pass
  1.25 ns   func SS port register offset  36.0 ps   at most 62.5 ps   pass
  1.25 ns   func FF port register offset  38.6 ps   at most 62.5 ps   pass
  1.2048 ns func SS worst setup slack     25.4 ps   at least 0 ps     pass
  1.2048 ns func FF worst hold slack      10.7 ps   at least 0 ps     pass
  1.2048 ns func SS port register offset  36.0 ps   at most 60.2 ps   pass
  1.2048 ns func FF port register offset  38.6 ps   at most 60.2 ps   pass

Release 1.1 targets, from ``make check-targets`` on the development build's
reports (the release run's base engine report is missing), with the 830 MHz
revision's buffer counts listed only::

  engine hold buffers                  1,871      at most 1,900    pass
  engine repair and port buffers       15,639     at most 11,200   OPEN (targets-repair-engine)
  slice hold buffers                   1,064      at most 700      OPEN (targets-hold-slice)
  block power                          283.1 mW   at most 396 mW   pass
  slice power                          34.1 mW    at most 48.3 mW  pass
  engine static drop VDD, VSS          1.234%, 1.182%   at most 1.8%   pass
  block power (830)                    287.3 mW   at most 405 mW   pass
  engine static drop VDD, VSS (830)    1.251%, 1.199%   at most 1.8%   pass

Cells: slice 42,276 with 1,064 hold buffers, engine 44,870 with 1,871 hold
buffers and 15,639 repair and port buffers, block 383,078. The 830 MHz round
added 253 hold buffers and resized 36 cells in the slice (0.60%) and added
31, resized 109 and moved 6 in the engine (0.30%) (``runs/eco_830_5.rst``).
``make handoff`` and ``make handoff-830`` ran on this build after the run and
wrote 23 and 32 files, each folder with its ``MANIFEST.txt``.

Worst paths at sign-off
-----------------------

The worst setup path at SS and hold path at FF of each level and revision in
the ``func`` mode, as the sign-off command's timing reports give them (the
data path and the totals; the clock paths are left out). Slices and the
830 MHz engine from the release run::

  slice, func, SS setup +16.9 ps (scan_in[14] to u_hash.u_first_multiplier.g_output[2].g_upper.upper[63]$_DFF_P_/SI)
          1    0.6348    0.0150    0.0013    1.2434 v scan_in[14] (in)
          1    2.6033    0.0177    0.0279    1.2713 v input4253/Y (BUFx2_ASAP7_75t_L)
          1    0.5831    0.0317    0.1055    1.3768 v hold7120/Y (HB4xp67_ASAP7_75t_R)
                                             1.3768   data arrival time
                                             1.3937   data required time
                                             1.3937   data required time
                                            -1.3768   data arrival time
                                             0.0169   slack (MET)
  slice, func, FF hold +1.9 ps (scan_in[7] to u_ingress.g_seed[0].seed_value[5]$_DFF_P_/SI)
          1    0.3966    0.0063    0.0004    0.1257 v scan_in[7] (in)
          1    4.9170    0.0426    0.0261    0.1518 v input4267/Y (HB1xp67_ASAP7_75t_R)
                                             0.1553   data arrival time
                                             0.1534   data required time
                                             0.1534   data required time
                                            -0.1553   data arrival time
                                             0.0019   slack (MET)
  slice-830, func, SS setup +26.3 ps (u_rebuild.candidate_index[3]$_DFFE_PP_/QN to u_rebuild.candidate_less[10]$_DFF_P_/D)
          4    3.7151    0.0224    0.0525    0.2874 ^ u_rebuild.candidate_index[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
          4    2.5516    0.0156    0.0107    0.2980 v _43322_/Y (INVx2_ASAP7_75t_SL)
          6    3.7288    0.0217    0.0294    0.3275 v _43323_/Y (OR2x2_ASAP7_75t_SL)
         11    8.7587    0.0459    0.0512    0.3787 v remap5851/Y (OR3x2_ASAP7_75t_SL)
          1    0.5301    0.0147    0.0377    0.4163 v _47303_/Y (OA22x2_ASAP7_75t_L)
          1    0.4967    0.0097    0.0230    0.4393 v _47307_/Y (AND5x1_ASAP7_75t_SL)
          5    4.6810    0.0319    0.0463    0.4856 v _47310_/Y (OA211x2_ASAP7_75t_SL)
         26   17.4704    0.0524    0.0304    0.5160 ^ rebuffer3482/Y (INVx4_ASAP7_75t_SL)
          1    0.6782    0.0152    0.0394    0.5554 ^ _62325_/Y (OA211x2_ASAP7_75t_L)
          1    0.7774    0.0197    0.0244    0.5798 ^ _62326_/Y (AO221x1_ASAP7_75t_L)
          1    1.4437    0.0282    0.0433    0.6231 ^ _62327_/Y (OA332x1_ASAP7_75t_L)
          1    1.3405    0.0274    0.0358    0.6589 ^ _62329_/Y (AO332x1_ASAP7_75t_SL)
          1    1.2622    0.0257    0.0422    0.7011 ^ _62330_/Y (OA331x1_ASAP7_75t_L)
          1    0.5616    0.0120    0.0079    0.7090 v _62331_/Y (INVx1_ASAP7_75t_SL)
  slice-830, func, FF hold +2.1 ps (scan_in[7] to u_ingress.g_seed[0].seed_value[5]$_DFF_P_/SI)
          1    0.3966    0.0063    0.0004    0.1257 v scan_in[7] (in)
          1    4.9538    0.0430    0.0262    0.1519 v input4267/Y (HB1xp67_ASAP7_75t_R)
                                             0.1555   data arrival time
                                             0.1534   data required time
                                             0.1534   data required time
                                            -0.1555   data arrival time
                                             0.0021   slack (MET)
  engine-830, func, SS setup +81.2 ps (scan_in[131] to slice_scan_in[131]$_DFF_P_/D)
          1   11.0375    0.0456    0.0248    1.4662 v scan_in[131] (in)
          1   11.8062    0.0601    0.0544    1.5206 v load_slew13921/Y (BUFx2_ASAP7_75t_L)
          1   11.9237    0.0604    0.0652    1.5858 v rebuffer19926/Y (BUFx2_ASAP7_75t_L)
          1    1.0067    0.0145    0.0535    1.6393 v rebuffer1212/Y (BUFx2_ASAP7_75t_R)
          1    0.6261    0.0109    0.0299    1.6692 v hold23265/Y (BUFx2_ASAP7_75t_R)
          1    0.6592    0.0152    0.0393    1.7084 v hold23266/Y (BUFx4_ASAP7_75t_R)
          1    0.6178    0.0151    0.0408    1.7492 v hold23267/Y (BUFx4_ASAP7_75t_R)
          1    0.6082    0.0108    0.0300    1.7792 v hold23268/Y (BUFx2_ASAP7_75t_R)
          1    0.6177    0.0108    0.0284    1.8076 v hold23269/Y (BUFx2_ASAP7_75t_R)
                                             1.8076   data arrival time
                                             1.8888   data required time
                                             1.8888   data required time
                                            -1.8076   data arrival time
                                             0.0812   slack (MET)
  engine-830, func, FF hold +12.0 ps (u_collector.g_slice[6].g_lane[5].lane_data_n[31]$_DFF_P_/QN to u_collector.g_slice[0].g_lane[1].lane_data_n[31]$_DFF_P_/SI)
          2    1.5935    0.0185    0.0376    0.4679 v u_collector.g_slice[6].g_lane[5].lane_data_n[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                             0.4681   data arrival time
                                             0.4561   data required time
                                             0.4561   data required time
                                            -0.4681   data arrival time
                                             0.0120   slack (MET)

The base engine, from the development build's run with ``--only``::

  engine, func, SS setup +60.2 ps (scan_in[113] to slice_scan_in[113]$_DFF_P_/D)
          1    1.4949    0.0169    0.0032    1.4672 v scan_in[113] (in)
          1    5.2475    0.0355    0.0443    1.5115 v input13359/Y (BUFx2_ASAP7_75t_R)
          1   12.6765    0.0557    0.0567    1.5682 v rebuffer19917/Y (BUFx3_ASAP7_75t_R)
          1    0.5442    0.0259    0.1025    1.6707 v hold20733/Y (HB3xp67_ASAP7_75t_R)
          1    0.6408    0.0220    0.0581    1.7287 v hold20734/Y (HB2xp67_ASAP7_75t_R)
          1    0.5540    0.0106    0.0324    1.7611 v hold23299/Y (BUFx2_ASAP7_75t_R)
          1    0.5933    0.0107    0.0282    1.7894 v hold23300/Y (BUFx2_ASAP7_75t_R)
          1    0.5903    0.0107    0.0282    1.8176 v hold23301/Y (BUFx2_ASAP7_75t_R)
          1    0.6410    0.0109    0.0284    1.8460 v hold23302/Y (BUFx2_ASAP7_75t_R)
          1    0.6025    0.0107    0.0284    1.8744 v hold23303/Y (BUFx2_ASAP7_75t_R)
                                             1.8744   data arrival time
                                             1.9346   data required time
                                             1.9346   data required time
                                            -1.8744   data arrival time
  engine, func, FF hold +12.0 ps (u_collector.g_slice[6].g_lane[5].lane_data_n[31]$_DFF_P_/QN to u_collector.g_slice[0].g_lane[1].lane_data_n[31]$_DFF_P_/SI)
          2    1.5935    0.0185    0.0376    0.4679 v u_collector.g_slice[6].g_lane[5].lane_data_n[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                             0.4681   data arrival time
                                             0.4561   data required time
                                             0.4561   data required time
                                            -0.4681   data arrival time
                                             0.0120   slack (MET)
