=========================
Run record: mutant draws
=========================

The three mutant draws of sign-off ran again on the RTL and bench of commit
``dc68c6f``, which holds the seed engine's select registers of ``a70f6e5``.
The bench is that of the previous record, with the run ``distance``. Each
draw ran as ``signoff run CONFIG --only bench,mutants -j 3`` with an
``--out`` folder of its own, and each survivor was then either proved equal
to the RTL under legal inputs by ``make mutant-proofs`` or left open with
its reason.

1 Result
========

The next table gives each draw as the previous record had it, on the RTL
before ``a70f6e5``, and as it ran on ``dc68c6f``. The figures are caught
mutants over all modules and in control logic.

==================  ===========================================  ==================  ==================  ============================================
draw                command                                      previous record     ``dc68c6f``         output folder
==================  ===========================================  ==================  ==================  ============================================
vbf_partition       ``signoff run signoff/vbf_partition.toml``   29 of 30, 18 of 20  29 of 30, 18 of 20  /var/cache/ribes-vbf/h_test/before/partition
vbf_top             ``signoff run signoff/vbf_top.toml``         26 of 30, 18 of 20  26 of 30, 18 of 20  /var/cache/ribes-vbf/h_test/before/top
vbf_top, seed 2     the same with ``--seed 2``                   27 of 30, 19 of 20  27 of 30, 19 of 20  /var/cache/ribes-vbf/h_test/before/top_seed2
==================  ===========================================  ==================  ==================  ============================================

Every draw passed its bench and its bars, and found the same thirteen
survivors as before. In the top's draw sign-off replaced control mutant 106
(``'!ray_start_q'`` stuck at 1 in a leg's step) by its own proof.

No survivor can be reached by an input that the interface allows, so the
bench gained no run and each draw ran once. The bench also holds the twelve
runs that sign-off takes at most. Three survivors are proved equal to the
RTL under legal inputs, and ten stay open.

2 Survivors
===========

The next table gives each survivor's outcome. A proof names its case of
``make mutant-proofs`` (section 3). An open survivor gives the reason that
no legal input shows it, from the RTL and the specification, and what a
proof would need. These reasons were not proved.

=========  ======  ==================================================  ==============================================================================
draw       number  mutant                                              outcome
=========  ======  ==================================================  ==============================================================================
partition  27      ``distance[12]`` of a receive leg stuck at 0        Open. Rules 1 to 3 of the settings keep every distance of an active leg below
                                                                       4,096 units, and inactive channels are clock-gated. A proof needs the leg's
                                                                       exactness (``n = floor(d)``) as an invariant, with 42-bit arithmetic.
partition  93      bit 6 of a term adder of a transmit leg stuck at 0  Open. It acts once ``n`` reaches 2,048, where the pair's delay lies beyond the
                                                                       trace and the contribution is zero either way. A proof needs the same
                                                                       invariant as 27 at the channel.
partition  101     ``u_ingest_reset.stage`` never reset                Open. One or two bank writes end during an ingest reset, into a load that the
                                                                       next full load writes again before a pass reads it. A proof needs the bank
                                                                       ownership of section 2.3 over the bank contents.
top        3       ``stage_valid[8]`` of u_part_se stuck at 1          Open. It reaches that partition's sum enable and its ``sum_valid``, which the
                                                                       top leaves unread; the cross sum samples at u_part_nw's valid, where the sum
                                                                       is the same. The partition's own outputs differ, so a proof must be made at
                                                                       the top.
top        15      table ``write`` stuck at 0 in ``A_REN``             Open. Writes also read, and no flop samples ``A_DOUT`` in the cycle after a
                                                                       write. A proof needs a model of the macro's read port.
top        22      a channel clock gate held open                      Open. The ungated active bit clears the channel's sum. A proof needs the
                                                                       gated clock modelled as a clock.
top        29      a receive-shadow decode bit stuck at 1              Open. The transmit seed also loads the receive shadow, and the receive seed
                                                                       overwrites it four cycles later, before the ray start. A proof needs the
                                                                       seed bus order as an assumption at the partition.
top        93      a bank's read enable tied to ``in_range``           Open. Extra reads of the ideal two-port model whose data no valid voxel uses.
                                                                       Same need as 15.
top        99      ``frame_end`` without its sign term                 Proved equal: case ``frame_end_sign``.
seed 2     8       ``remainder_a[17]`` of the square root stuck at 0   Proved equal under a legal leg state: case ``fraction_remainder_17``.
seed 2     19      ``u_request_sync.stage`` never reset                Proved equal under any inputs: case ``request_sync_reset``.
seed 2     25      a bank's ``A_CLK`` inverted                         Open. Writes move half a cycle with the same data; only writes of a load that
                                                                       an ingest reset discards differ. Same need as 101, with both clock edges.
seed 2     94      ``load_used`` never set                             Open. ``busy`` rises with it and holds until ingest has dropped ``loaded``.
                                                                       The miter of the sequencer with that handshake assumed found neither proof
                                                                       nor counterexample in 900 s (section 3).
=========  ======  ==================================================  ==============================================================================

3 Proofs
========

``make mutant-proofs`` (``scripts/mutant_proof.py``, assumptions in
``tests/proofs``) builds the module of each case from the RTL as the
original and as a copy with the mutation, and proves from a start of zeros
that the two stay equal. Asynchronous resets are modelled cycle by cycle
(``async2sync``). A small module is proved with a miter of its
outputs and of every register that the mutation does not touch, by
k-induction. The seed engine is proved with the equivalence passes of
Yosys: every signal of the two copies is matched by name, save the
registers that the case lets differ, all are proved equal by induction over
a window of cycles, and a bounded run of that window from zeros is the base
case. A case that expects a difference is a control and must end in a
counterexample, and a case that ends undecided fails the target.

The next table gives each case. The run was ``make mutant-proofs
BUILD=/var/cache/ribes-vbf/h_test``, with its folders in
/var/cache/ribes-vbf/h_test/sim/proofs.

===========================  ================================================  ==========  ===========================================
case                         mutant                                            expected    result
===========================  ================================================  ==========  ===========================================
fraction_remainder_17        seed 2, 8                                         equal       equal, induction of length 2
fraction_remainder_15        ``remainder_a[15]`` stuck at 0 (control)          differs     counterexample in 3 cycles
fraction_remainder_17_free   seed 2, 8, with any leg state (control)           differs     counterexample in 3 cycles
request_sync_reset           seed 2, 19                                        equal       equal, induction of length 3
request_seen_high            ``u_request_sync.stage[1]`` stuck at 1 (control)  differs     counterexample in 4 cycles
frame_end_sign               top, 99                                           equal       equal, 3,456 signals over 16 cycles
element_r8_bit               ``r8_q[0]`` stuck at 1 (control)                  differs     counterexample within 16 cycles
===========================  ================================================  ==========  ===========================================

The leg fraction unit (``vbf_leg_fraction``) is proved with the leg state
that section 3.3 of the specification gives, ``0 <= e < 2n + 1``, assumed
at its inputs: the integer part of the residual is at most twice the
distance. The remainder after two root digits then stays below 2^16, so
bit 17 is always 0. Bit 15 is set by legal states, and the same mutant with
free inputs differs, so both controls fail.

The sequencer (``vbf_sequencer``) is equal with any inputs. A request that
the unreset stage passes on early falls in the eight cycles after a core
reset in which ``busy`` is held high, and no pass begins then.

In the seed engine (``vbf_seed_engine``) the extra ``frame_end`` pulses of
the lead-in frames write ``r8_hold_q`` and ``c0_ring_q``, which the case
lets differ together with ``frame_end``. The real frame ends write both
again before ``c0_q`` takes the ring term, and every other signal and
output is equal. The table macro is cut: its inputs are compared and its
outputs are shared, so both copies read the same data.

For survivor 94 of the seed-2 draw, a miter of the sequencer with an
assumption of the bank handshake (``loaded`` low once ``busy`` has been high
for five cycles) ran out its 900 s without a result, and so did the same
mutant with free inputs. Neither case is in the target.
