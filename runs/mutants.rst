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
exactly. Survivor 27 of the partition's draw is caught by it. Eleven
survivors are proved equal to the RTL under legal inputs (section 3), two
of them under the bank ownership of section 2.3 of the specification taken
as an assumption, and survivor 93 of the partition's draw stays open.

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
partition  93      bit 6 of a term adder of a transmit leg stuck at 0  Open. The leg is proved to differ only once both distances have reached
                                                                       1,535 units (case ``leg_term_bit_12``). That such a distance puts the pair
                                                                       out of range in both copies, so that it adds zero, was read from the RTL and
                                                                       not proved.
partition  101     ``u_ingest_reset.stage`` never reset                Proved equal under the bank ownership of section 2.3, taken as an assumption:
                                                                       cases ``ingest_reset_stage_0`` to ``ingest_reset_stage_2``.
top        3       ``stage_valid[8]`` of u_part_se stuck at 1          Proved equal at the top: case ``partition_se_valid``.
top        15      table ``write`` stuck at 0 in ``A_REN``             Proved equal under held access words: case ``table_write_read``.
top        22      a channel clock gate held open                      Proved equal on the partition under the control of section 7: case
                                                                       ``channel_gate_open``.
top        29      a receive-shadow decode bit stuck at 1              Proved equal at the top: case ``receive_shadow_leg``. Its only control is on
                                                                       the partition alone.
top        93      a bank's read enable tied to ``in_range``           Proved equal on the partition: case ``channel_read_enable``.
top        99      ``frame_end`` without its sign term                 Proved equal: case ``frame_end_sign``.
seed 2     8       ``remainder_a[17]`` of the square root stuck at 0   Proved equal under a legal leg state: case ``fraction_remainder_17``.
seed 2     19      ``u_request_sync.stage`` never reset                Proved equal under any inputs: case ``request_sync_reset``.
seed 2     25      a bank's ``A_CLK`` inverted                         Proved equal under the bank ownership of section 2.3, taken as an assumption:
                                                                       case ``bank_write_clock``.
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

Some cases need more of the framework. A case may keep one instance of a
module and cut the others (``inline``), model each register behind a
clock gate cell as a clk_core register that takes its edge when the gate's
enable was high in that cycle (``gated``), replace each pair of multipliers
by free values that agree whenever their inputs agree (``abstract``),
search a control's counterexample by a bounded run (``bmc``), or run with
both clocks as free inputs, every edge and asynchronous reset in a step of
its own (``clocks``, Yosys's ``clk2fflogic``). A case with a watched
address or a free pass signal has them as free inputs of the proof, and one
that must show that its assumptions admit a pass (``reach``) fails as
vacuous unless a bounded run of 24 steps under them sets the environment's
flag. A control whose counterexample takes long sets its own time-out.

The next table gives each case. The run was ``make mutant-proofs
BUILD=/var/cache/ribes-vbf/mutF`` (four cases side by side), with its
folders in /var/cache/ribes-vbf/mutF/sim/proofs. It passed all 33 cases in
1,836 s.

===========================  ================================================  ==========  ===========================================
case                         mutant                                            expected    result
===========================  ================================================  ==========  ===========================================
fraction_remainder_17        seed 2, 8                                         equal       equal, induction of length 2
fraction_remainder_15        ``remainder_a[15]`` stuck at 0 (control)          differs     counterexample in 3 steps
fraction_remainder_17_free   seed 2, 8, with any leg state (control)           differs     counterexample in 3 steps
leg_term_bit_12              partition, 93, at the leg                         equal       equal, induction of length 1
leg_term_bit_11              bit 5 of the same adder (control)                 differs     counterexample in 4 steps
leg_term_bit_12_free         partition, 93, without the bounds (control)       differs     counterexample in 4 steps
request_sync_reset           seed 2, 19                                        equal       equal, induction of length 3
request_seen_high            ``u_request_sync.stage[1]`` stuck at 1 (control)  differs     counterexample in 4 steps
load_used_set                seed 2, 94                                        equal       equal, induction of length 15
loaded_seen_high             ``u_loaded_sync.stage[1]`` stuck at 1 (control)   differs     counterexample in 4 steps
frame_end_sign               top, 99                                           equal       equal, 3,456 signals over 16 cycles
element_r8_bit               ``r8_q[0]`` stuck at 1 (control)                  differs     counterexample within 16 cycles
table_write_read             top, 15                                           equal       equal, 3,545 signals over 16 cycles
table_write_read_free        top, 15, with free access words (control)         differs     counterexample within 16 cycles
table_read_held              ``A_REN`` held at 0 (control)                     differs     counterexample within 16 cycles
receive_shadow_leg           top, 29                                           equal       equal, induction of length 1
receive_shadow_leg_free      top, 29, on the partition alone (control)         differs     counterexample in 5 steps
partition_se_valid           top, 3                                            equal       equal, induction of length 4
partition_nw_valid           top, 3, in u_part_nw (control)                    differs     counterexample in 7 steps
channel_gate_open            top, 22                                           equal       equal, induction of length 1
channel_gate_shut            the same gate held shut (control)                 differs     counterexample within 8 steps
channel_contribution_bit     contribution bit 0 held at 1 (control)            differs     counterexample within 16 steps
channel_gate_open_free       top, 22, with free voxel control (control)        differs     counterexample within 14 steps
channel_read_enable          top, 93                                           equal       equal, induction of length 1
channel_read_held            the same read enable held at 0 (control)          differs     counterexample within 10 steps
channel_read_enable_free     top, 93, with free voxel control (control)        differs     counterexample within 14 steps
ingest_reset_stage_0         partition, 101, bank of channel 0                 equal       equal, induction of length 1
ingest_reset_stage_1         partition, 101, bank of channel 1                 equal       equal, induction of length 1
ingest_reset_stage_2         partition, 101, bank of channel 2                 equal       equal, induction of length 1
ingest_reset_stage_unowned   partition, 101, without ownership (control)       differs     counterexample in 12 steps
bank_write_clock             seed 2, 25                                        equal       equal, induction of length 1
bank_write_clock_unowned     seed 2, 25, without ownership (control)           differs     counterexample in 11 steps
bank_write_data              ``A_DIN[0]`` of that bank inverted (control)      differs     counterexample in 12 steps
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

The clock gate of a pair channel (top, survivor 22) is proved on the
partition (``vbf_partition``) with channel 1 kept and the other two pair
channels cut. Each register behind the gate cell is modelled as a register
of clk_core that takes its edge when the cell's GATE or SCE was high in that
cycle, since the cell's latch holds the enable through the high phase. This
model is sound only because GATE comes from clk_core flops, which was read
from the RTL. The trace bank's read port is modelled as the kit's
(``B_DOUT`` takes the array word on a read and holds otherwise), and the
word is one free value that both copies share, so the environment asserts
that the two copies read the same address whenever both read. The
multipliers of the two copies are free values that agree whenever their
inputs agree. The environment assumes ``scan_en`` low, ``ctl_run`` high
with every leg seed and while a voxel is between its step and its sum
(specification, section 7), pair settings only while no voxel is in flight
(section 2.1), and, after a channel's pair settings, a first voxel that
starts a ray once both of its legs are seeded (sections 3.3 and 4.3). It
asserts, and the proof confirms, that an active channel's voxel agrees in
every stage that holds it. The same gate held shut differs, bit 0 of the
channel's contribution held at 1 differs after a legal pass reaches the
channel sum, which shows that the environment admits a whole pass, and the
gate held open with free voxel control differs.

The bank read enable tied to ``in_range`` (top, survivor 93) is proved on
the same partition model with channel 2 kept. The extra reads change only
the read data register and the data behind it, which the case lets differ.
The environment assumes ``ctl_run`` high while a voxel is between its step
and its sum and pair settings only while no voxel is in flight, and asserts
that the read data and every value behind them agree for an active
channel's voxel wherever its range bit is set. The read enable held at 0
differs, and so does the same mutant with free voxel control.

For survivor 93 of the partition's draw the leg (``vbf_leg``) is proved
with a ray start at least every 256 voxels (interface specification,
sections 3.2 and 6) and every leg seed below 5,883 units. That bound is
derived: elements lie within the Q11.4 range of section 3.1 of the
specification, and rules 1 and 2 of its section 3.7 keep every voxel within
2,048 units of the axis and less than 1,024 units deep. The environment
asserts, and the proof confirms, that T1 = 2n + 1 in the original, that no
distance wraps, and that the two copies' leg states are equal unless both
distances are at least 1,535 units. A distance of 1,535 units or more puts
the delay index at 1,023 or beyond for any receive distance and offset, so
the pair is out of range in both copies and adds zero. That last step was
read from the RTL (``vbf_leg_fraction``, ``vbf_channel``) and not proved,
so the survivor stays open. Bit 5 of the same adder, which acts from 1,024
units, differs, and with the assumptions dropped the invariant T1 = 2n + 1
fails where a distance wraps at 8,192 units, which is a failure of the
original and not a difference of the mutant.

For survivor 29 of the top's draw the top is proved with the sequencer,
the seed engine with its square root, the seed bus, the seed receivers and
the partitions kept, and the pair channels, word builders, APB registers,
ingest, raw-capture bus, FIFOs, cross sum, seed multiplier and table port
cut. The case lets the shadow load of u_part_nw's channel 1 differ, and the
environment tracks whether the mutant's receive shadow holds a transmit
word that the receive word has not yet replaced. It asserts, and the proof
confirms, that the root pipeline and the leg count follow the seeding's
lead time, that the sequencer runs with no seeds ready and no ray start in
flight while legs are seeded, that leg words reach the bus and u_part_nw at
fixed lead times, that ``ctl_run`` and the channel's run state hold while
legs are seeded, and that no ray start reaches the legs while the shadow is
stale. The environment assumes ``test_mode`` low, and resets are free. The
same mutant on the partition alone, with seeds and ray starts in any order,
differs. There is no control at the top, since the first seed word reaches
u_part_nw about 90 cycles after reset, beyond the 24 steps of a bounded run.

The partition is proved for survivors 101 and 25 with clk_ingest and
clk_core as free inputs, so that every edge and every asynchronous reset
takes effect in a step of its own (``clk2fflogic``). The legs, fractions,
interpolators, weights, seed receiver, channel sum, clock gate cells and
trace banks are cut, and the write pins that the mutation changes are left
out of the miter. In their place the environment
(``vbf_bank_ownership_env``) models one bank word in each copy at a watched
address, which is free and held for the whole run, so the proof covers
every word. It assumes the functional mode (specification, section 7),
write buses that are idle while ingest is in reset (section 6.3), and a
first beat after an ingest reset that carries sample 0 (interface
specification, sections 2.1 and 5.2). From the bank ownership of section
2.3 of the specification it takes three rules: a pass begins only after
the beat of the watched word has been taken since the last ingest reset and
three clk_ingest edges without a beat have followed, no beat arrives during
a pass, and the pass lasts seven clk_core edges beyond its last
``ctl_valid``. It proves that every bank read falls in a pass and that
both copies hold the same word throughout a pass. A bounded run of 24 steps
under the same assumptions reaches a pass that meets a written word, so the
proof is not vacuous. The sequencer is not modelled: that it keeps the
ownership rule is taken from the specification and not proved, and ingest
raises ``loaded`` two clk_ingest edges before the last bank write lands,
which the sequencer's CHECK and PAIRS cycles cover (read from the RTL).

For survivor 101 the word builder's write registers may differ, and each of
the cases ``ingest_reset_stage_0`` to ``ingest_reset_stage_2`` models the
bank of one channel. The unreset synchronizer lets one or two writes of the
load in progress end during an ingest reset. The load then starts again at
sample 0, and the beat of the watched word writes it again in both copies
before a pass may read it. Without the ownership rule the mutant differs
(``ingest_reset_stage_unowned``). For survivor 25 (u_part_ne, channel 1)
only the bank's ``A_CLK`` differs, and the bank takes each word half a
cycle early. The first difference ends at the next rising edge, and a word
taken alone when an ingest reset falls in the second half of a cycle is
written again by the next load, both before a pass may read it. Without the
ownership rule it differs (``bank_write_clock_unowned``), and ``A_DIN[0]``
of the same bank inverted differs (``bank_write_data``).
