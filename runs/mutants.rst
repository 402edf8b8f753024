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

The bench then gained a pass in its run ``distance`` (section 2): the
twelve runs that sign-off takes at most were all in use, so the pass extends
an existing run. A table write during that pass moves a receive element
beyond the distances that rules 1 to 3 bound at START, which the interface
allows (interface specification, section 4) and which the design handles
exactly. Survivor 27 of the partition's draw is caught by it. Seven
survivors are proved equal to the RTL under legal inputs (section 3), and
six stay open.

2 Survivors
===========

The three draws ran again on the bench with the new pass of the run
``distance``, each as ``signoff run CONFIG --only bench,mutants -j 2`` with
an ``--out`` folder of its own. The partition's draw caught survivor 27 and
ended at 30 of 30 and 18 of 20. The top's draws found the same survivors as
before, at 26 of 30 and 18 of 20 (sign-off again replaced control mutant 106
by its own proof) and, with ``--seed 2``, at 27 of 30 and 19 of 20. The next
table gives each draw's output folder.

==================  =================================================  ===========================================
draw                command                                            output folder
==================  =================================================  ===========================================
vbf_partition       ``signoff run signoff/vbf_partition.toml``         /var/cache/ribes-vbf/h_mut12/partition
vbf_top             ``signoff run signoff/vbf_top.toml``               /var/cache/ribes-vbf/h_mut12/top
vbf_top, seed 2     ``signoff run signoff/vbf_top.toml --seed 2``      /var/cache/ribes-vbf/h_mut12/top_seed2
==================  =================================================  ===========================================

The next table gives each survivor's outcome. A caught survivor names the
bench run that fails on it, and a proof names its case of ``make
mutant-proofs`` (section 3). An open survivor gives the reason that no legal
input shows it, from the RTL and the specification, and what a proof would
need. These reasons were not proved.

=========  ======  ==================================================  ==============================================================================
draw       number  mutant                                              outcome
=========  ======  ==================================================  ==============================================================================
partition  27      ``distance[12]`` of a receive leg stuck at 0        Caught by the run ``distance``. Its last pass moves the receive element of
                                                                       pair 1 to the far corner of the array by a table write during the pass
                                                                       (interface specification, section 4), once the first ray is seeded and before
                                                                       its first issue. The second ray's receive distance then passes 4,096 units
                                                                       with the pair's delay beyond the trace. The mutant differs from voxel 57 (i 1,
                                                                       k 17) of that pass on, and the RTL passes.
partition  93      bit 6 of a term adder of a transmit leg stuck at 0  Open. It acts once ``n`` reaches 2,048, where the pair's delay is at least
                                                                       1,536 samples, beyond the trace, and the mutant's ``n`` stays within a few
                                                                       units of the true distance or above it. This holds for a table word written
                                                                       during a pass too. A proof needs the leg's exactness (``n = floor(d)``) as an
                                                                       invariant at the channel, with 42-bit arithmetic.
partition  101     ``u_ingest_reset.stage`` never reset                Open. One or two bank writes end during an ingest reset, into a load that the
                                                                       next full load writes again before a pass reads it. A proof needs a model of
                                                                       the bank contents under the bank ownership of section 2.3, with both clocks.
top        3       ``stage_valid[8]`` of u_part_se stuck at 1          Proved equal at the top: case ``partition_se_valid``.
top        15      table ``write`` stuck at 0 in ``A_REN``             Proved equal under held access words: case ``table_write_read``.
top        22      a channel clock gate held open                      Open. The ungated active bit clears the channel's sum, and ``ctl_run`` keeps
                                                                       an active channel's gate open while its voxels are in flight. A proof needs
                                                                       the gated clock modelled as a clock, with ``ctl_run`` and the pair settings
                                                                       assumed as section 7 gives them.
top        29      a receive-shadow decode bit stuck at 1              Open. The transmit seed also loads the receive shadow, and the receive seed
                                                                       overwrites it four cycles later, before the ray start. The order of the two
                                                                       seeds comes from the seed engine's leg count, and the interface specification
                                                                       does not give it, so the partition alone is not equal. A proof at the top
                                                                       needs an invariant of the leg count, since the ray start can follow the seeds
                                                                       by a whole ray.
top        93      a bank's read enable tied to ``in_range``           Open. Extra reads whose data no valid voxel uses. A proof needs a model of the
                                                                       bank's read port, as case ``table_write_read`` has for the table, and the
                                                                       channel clock gate modelled as a clock.
top        99      ``frame_end`` without its sign term                 Proved equal: case ``frame_end_sign``.
seed 2     8       ``remainder_a[17]`` of the square root stuck at 0   Proved equal under a legal leg state: case ``fraction_remainder_17``.
seed 2     19      ``u_request_sync.stage`` never reset                Proved equal under any inputs: case ``request_sync_reset``.
seed 2     25      a bank's ``A_CLK`` inverted                         Open. Writes move half a cycle with the same data, and only writes of a load
                                                                       that an ingest reset discards differ. Same need as 101, with both clock edges.
seed 2     94      ``load_used`` never set                             Proved equal under the bank handshake: case ``load_used_set``.
=========  ======  ==================================================  ==============================================================================

3 Proofs
========

``make mutant-proofs`` (``scripts/mutant_proof.py``, environments and cell
models in ``tests/proofs``) builds the module of each case from the RTL as
the original and as a copy with the mutation, and proves from a start of
zeros that the two stay equal. Asynchronous resets are modelled cycle by
cycle (``async2sync``). A case proves its module either with a miter of its
outputs and of the registers that the mutation leaves alone, by
k-induction, or with the equivalence passes of Yosys, which match every
signal of the two copies by name and prove them equal by induction over a
window of cycles, with a bounded run of that window from zeros as the base
case. Signals that the case lets differ are left out of both. An
environment module may assume legal inputs and may assert invariants of the
original, which are then proved with the rest. A block or macro that a case
cuts has its inputs compared and its outputs shared by both copies. A case
that expects a difference is a control and must end in a counterexample,
and a case that ends undecided fails the target.

The next table gives each case. The run was ``make mutant-proofs
BUILD=/var/cache/ribes-vbf/h_mut12``, with its folders in
/var/cache/ribes-vbf/h_mut12/sim/proofs. It passed all 14 cases.

===========================  ================================================  ==========  ===========================================
case                         mutant                                            expected    result
===========================  ================================================  ==========  ===========================================
fraction_remainder_17        seed 2, 8                                         equal       equal, induction of length 2
fraction_remainder_15        ``remainder_a[15]`` stuck at 0 (control)          differs     counterexample in 3 steps
fraction_remainder_17_free   seed 2, 8, with any leg state (control)           differs     counterexample in 3 steps
request_sync_reset           seed 2, 19                                        equal       equal, induction of length 3
request_seen_high            ``u_request_sync.stage[1]`` stuck at 1 (control)  differs     counterexample in 4 steps
load_used_set                seed 2, 94                                        equal       equal, induction of length 15
loaded_seen_high             ``u_loaded_sync.stage[1]`` stuck at 1 (control)   differs     counterexample in 4 steps
frame_end_sign               top, 99                                           equal       equal, 3,456 signals over 16 cycles
element_r8_bit               ``r8_q[0]`` stuck at 1 (control)                  differs     counterexample within 16 cycles
table_write_read             top, 15                                           equal       equal, 3,545 signals over 16 cycles
table_write_read_free        top, 15, with free access words (control)         differs     counterexample within 16 cycles
table_read_held              ``A_REN`` held at 0 (control)                     differs     counterexample within 16 cycles
partition_se_valid           top, 3                                            equal       equal, induction of length 4
partition_nw_valid           top, 3, in u_part_nw (control)                    differs     counterexample in 7 steps
===========================  ================================================  ==========  ===========================================

The leg fraction unit (``vbf_leg_fraction``) is proved with the leg state
that section 3.3 of the specification gives, ``0 <= e < 2n + 1``, assumed
at its inputs: the integer part of the residual is at most twice the
distance. The remainder after two root digits then stays below 2^16, so
bit 17 is always 0. Bit 15 is set by legal states, and the same mutant with
free inputs differs, so both controls fail.

The request synchronizer of the sequencer (``vbf_sequencer``) is equal with
any inputs. A request that the unreset stage passes on early falls in the
eight cycles after a core reset in which ``busy`` is held high, and no pass
begins then.

For ``load_used`` the sequencer is proved with the bank handshake of
section 2.3 assumed at ``loaded``: once ``busy`` has been high for five
cycles, ``loaded`` is low. Ingest sees ``busy`` through two clk_ingest flops
and drops ``loaded`` at the next edge, 40 ns at most, which five clk_core
cycles cover. The environment also asserts, and the proof confirms, that a
used load keeps ``busy`` high, that ``busy`` has then been high for at most
seven cycles, and that the drain count is at most the number of those
cycles. A pass therefore sees ``loaded`` low before ``busy`` falls, so the
mark never decides a START. The control holds the synchronized ``loaded``
high under the same environment.

In the seed engine (``vbf_seed_engine``) the extra ``frame_end`` pulses of
the lead-in frames write ``r8_hold_q`` and ``c0_ring_q``, which the case
lets differ together with ``frame_end``. The real frame ends write both
again before ``c0_q`` takes the ring term, and every other signal and
output is equal. The table macro is cut: its inputs are compared and its
outputs are shared, so both copies read the same data.

For the table's ``A_REN`` the macro is replaced by a model of its read port
(``RM_IHPSG13_1P_64x64_c2_bm_bist_read.sv``): ``A_DOUT`` takes the word at
``A_ADDR`` on a read, takes the written word on a write with ``A_REN`` high,
as the kit's behavioural model does, and holds otherwise. The array itself
is cut, so both copies read the same word. The case lets the read data
differ up to the flops that take them. The environment assumes that the
access words are held while a request is served (interface specification,
section 4), up to four cycles after the request falls, which a reset that
withdraws a request covers with its 200 ns. No flop then takes ``A_DOUT``
after a write. With free access words the mutant differs, since the read
data flop then takes the written word, and a read port held off differs
too.

The top (``vbf_top``) is proved for survivor 3 with every pair channel,
the seed receivers, the word builders, the sequencer, the seed engine and
bus, the APB registers, ingest and the raw-capture bus cut, and the two
FIFOs mapped to flops. The case lets the valid pipeline and sum of
u_part_se, the cross sum's pair sums and its voxel word differ. Its
environment asserts that u_part_nw and u_part_se have equal reset
synchronizers and valid pipelines in the original, and that the mutant's
valid pipeline of u_part_se has every bit of the original's. The voxel FIFO
takes u_part_se's sum only for a voxel that u_part_nw's sum valid marks,
and both copies have just loaded that sum. The same mutant in u_part_nw,
whose valid the cross sum reads, differs.
