=========================================================
Run record: sign-off of final-21 and final-18 for release
=========================================================

The top's final-21 and the partition's final-18 were run through
``signoff run`` with ``--record`` and then ``--release``. The excerpts
below are copied from the runs' console output and from the top's
``timing/func/CORNER/sta.tsv`` (``build/signoff/vbf_top``, which holds the
release run of final-21; its timing equals the record run's).

``make handoff HANDOFF_DIR=build/handoff_views``, as ``make signoff`` now
runs it, wrote the package of final-21 with final-18 again after the
release runs (340 s), and its text views and manifest equal the committed
ones byte for byte.

1 Top, record run
=================

``signoff run signoff/vbf_top.toml --record -j 10`` on final-21, beside the
density run of section 4, in the order that the checks ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  placement    3 of 3 items passed, 125 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  crossings    12 of 12 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        39 of 39 items passed, 241 s
   PASS  corners      12 of 12 items passed, 256 s
   PASS  bench        17 of 17 items passed, 360 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  coverage     5 of 5 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 539 s
   PASS  clocks       22 of 22 items passed, 572 s
   PASS  exceptions   3 of 3 items passed, 600 s
   PASS  sdc          22 of 22 items passed, 881 s
   PASS  gatesim      24 of 24 items passed, 1096 s
   PASS  routing      6 of 6 items passed, 1123 s
   PASS  power        5 of 5 items passed, 1140 s
   PASS  rtl          7 of 7 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  lvs          11 of 11 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 4157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

2 Top, release run
==================

``signoff run signoff/vbf_top.toml --release -j 10`` on final-21, after
the hand-off views of final-21 were committed and named under
``[[rebuilt]]``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  crossings    12 of 12 items passed, 183 s
   PASS  bench        17 of 17 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        39 of 39 items passed, 254 s
   PASS  corners      12 of 12 items passed, 259 s
   PASS  coverage     5 of 5 items passed, 405 s
   PASS  macros       11 of 11 items passed, 571 s
   PASS  clocks       22 of 22 items passed, 951 s
   PASS  constrained  19 of 19 items passed, 952 s
   PASS  exceptions   3 of 3 items passed, 955 s
   PASS  sdc          22 of 22 items passed, 962 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1192 s
   PASS  power        5 of 5 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  lvs          11 of 11 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vbf_top: 32 passed; not applicable: frozen, faults

Worst functional setup endpoints at the slow corner (slack in ns, endpoint,
startpoint)::

   +0.146  u_voxel_fifo/store[19][29]$_DFFE_PP_/D  voxel_tready
   +0.146  u_voxel_fifo/store[19][27]$_DFFE_PP_/D  voxel_tready
   +0.150  u_voxel_fifo/store[16][13]$_DFFE_PP_/D  voxel_tready

Worst functional hold endpoints at the fast corner::

   +0.038  u_seed_engine/depth_room_q[6]$_DFF_P_/SCD  u_seed_engine/depth_room_q[5]$_DFF_P_/Q
   +0.040  u_seed_engine/read_addr[2]$_DFF_P_/SCD  u_sequencer/pair_index[1]$_DFFE_PN0P_/Q
   +0.043  u_sequencer/dz[9]$_DFFE_PP_/SCD  u_sequencer/seed_col[5]$_DFFE_PN0P_/Q

3 Partition, release run
========================

``signoff run signoff/vbf_partition.toml --release -j 3`` on final-18 at
commit ``96d9253``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 324 s
   PASS  crossings    4 of 4 items passed, 337 s
   PASS  antenna      1 of 1 items passed, 353 s
   PASS  grid         7 of 7 items passed, 1081 s
   PASS  parasitics   3 of 3 items passed, 1636 s
   PASS  electrical   19 of 19 items passed, 1636 s
   PASS  slack        39 of 39 items passed, 1636 s
   PASS  corners      12 of 12 items passed, 1636 s
   PASS  macros       7 of 7 items passed, 1639 s
   PASS  lvs          10 of 10 items passed, 1902 s
   PASS  routing      6 of 6 items passed, 1926 s
   PASS  bench        16 of 16 items passed, 1935 s
   PASS  coverage     3 of 3 items passed, 1937 s
   PASS  rtl          6 of 6 items passed, 1948 s
   PASS  power        4 of 4 items passed, 1964 s
   PASS  ir           2 of 2 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  constrained  19 of 19 items passed, 2226 s
   PASS  clocks       16 of 16 items passed, 2226 s
   PASS  exceptions   3 of 3 items passed, 2226 s
   PASS  sdc          21 of 21 items passed, 2226 s
   PASS  gatesim      24 of 24 items passed, 2317 s
   PASS  mutants      2 of 2 items passed, 2379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vbf_partition: 31 passed; not applicable: frozen, levels, faults

4 Top, density rules
====================

``signoff run signoff/vbf_top.density.toml --only drc -j 4`` on final-21::

   FAIL  drc          3 of 4 items passed, 3941 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1941.36, 1213.38) in vbf_top
