=========================
Run record: mutant draws
=========================

1 Result
========

The bench gained the run ``distance`` (seed 12): transmit seeds above 1,024
units, transmit legs beyond 2,048 units, and voxels whose D2 lies within
2^-15 of a d6 step, each checked voxel by voxel against the model. Its log
ends in BENCH PASS after about 0.4 s of simulated run time on the RTL. The
next table gives the draws of ``signoff run CONFIG --only bench,mutants``
before and after it.

=====================  ==================  ==================
draw                   before              with ``distance``
=====================  ==================  ==================
vbf_partition          29 of 30, 18 of 20  29 of 30, 18 of 20
vbf_top                26 of 30, 18 of 20  26 of 30, 18 of 20
vbf_top, ``--seed 2``  25 of 30, 18 of 20  27 of 30, 19 of 20
=====================  ==================  ==================

The new run catches survivors 13 (``vbf_isqrt``, a root bit of stage 1
stuck at 0), 26 (``vbf_seed_engine``, ``c0_low_q[9]`` inverted) and 108
(``vbf_leg``, ``distance[11]`` stuck at 0) of the seed-2 draw on vbf_top.

2 Survivors
===========

No test catches the survivors below. The reasons come from reading the
RTL and the specification; only partition survivor 93 was also tried in
simulation (the run ``distance`` drives its transmit legs past 2,048
units, and the mutant still passes).

=========  =======  ===================================================  ==========================================================
draw       number   mutant                                               reason no legal input shows it
=========  =======  ===================================================  ==========================================================
partition  27       ``distance[12]`` of a receive leg stuck at 0         The settings rules keep every active distance below 4,096
                                                                         units, and inactive channels are clock-gated.
partition  93       bit 6 of a term adder stuck at 0                     It acts only once n reaches 2,048, where every delay lies
                                                                         beyond the trace and the contribution is zero either way.
partition  101      ``u_ingest_reset.stage`` never reset                 It lets one or two bank writes end during an ingest reset,
                                                                         into a load that the next full load writes again.
top        3        ``stage_valid[8]`` of u_part_se stuck at 1           It reaches only that partition's sum enable and unused
                                                                         ``sum_valid``; the cross sum samples at u_part_nw's valid.
top        15       table ``write`` inverted at DOUT's read-through      No flop samples DOUT after a write.
top        22       a channel clock gate held open                       Power only: the active bit clears the sum.
top        29       a receive-shadow decode bit stuck at 1               The receive seed overwrites the shadow four cycles later.
top        93       a bank's read enable tied to ``in_range``            Extra reads whose data no output uses.
top        99       ``frame_end`` without its sign term                  Extra pulses update holding registers that the real frame
                                                                         ends overwrite before use.
seed 2     8        ``remainder_a[17]`` of the square root               The remainder stays below 2^15.
seed 2     19       ``u_request_sync.stage`` never reset                 START is withdrawn during a core reset, so the stage is 0
                                                                         at release, as in the RTL.
seed 2     25       a bank's ``A_CLK`` inverted                          Writes move half a cycle with the same data; only writes
                                                                         of a load discarded by an ingest reset differ.
seed 2     94       ``load_used`` never set                              Redundant with ``busy`` for the first ray's seeding.
=========  =======  ===================================================  ==========================================================

The draws ran with ``--out`` folders of their own (partition, top and top
with ``--seed 2``), on the RTL of this record's commit.
