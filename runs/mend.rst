=====================================================
Run record: pass-result mend and strict antenna limit
=====================================================

Final-24 is final-23 with two changes made on its routed database by a new
stage: the pass-result flop of the sequencer loses its reset, and one
partition input gets a buffer of its own for the strict antenna check.

1 Pass result cleared by a core reset
=====================================

A START whose settings break a rule ends with REJECTED (specification,
section 3.7). The sequencer raised the pass acknowledge with
``pass_rejected`` set, and the APB side read that flop two clk_apb edges
after the synchronized acknowledge fell. ``pass_rejected`` was cleared by
the core's asynchronous reset. A core reset asserted within the last two
clk_apb cycles before that read cleared the flop at once, while
``core_reset_seen`` was still low for two more edges, so the pass ended
with DONE alone and ABORTED was never set.

The flop now has no reset (specification, section 6.2), and it changes
only as the acknowledge rises. The other crossings of the top carry data in
flops without reset (the settings snapshot, the table address, data and
direction, and the table read word), and the partition has no crossing but
its two resets (sign-off's crossing lists of both levels).

The ``reset_core`` run of the testbench now ends with a core reset of
200 ns swept a quarter core cycle at a time over the end of a rejected
START, from three clk_apb cycles before the end to one after, and requires
exactly one of REJECTED and ABORTED at each point, with no voxel.

===========================================  ======  ========  ========  =====
netlist                                      points  ABORTED   REJECTED  DONE
===========================================  ======  ========  ========  =====
RTL before the mend                          33      9         8         16
layout base (synthesized, before the mend)   33      9         8         16
RTL                                          33      9         24        0
IHP synthesized netlist                      33      9         24        0
sky130 synthesized netlist (76.8 MHz)        25      7         18        0
===========================================  ======  ========  ========  =====

2 Layout
========

The layout of the top is built from the RTL without the mend
(``eco/pass_result.patch`` taken out of a copy of the sequencer by
``synth-top-base``), whose netlist is byte for byte that of commit
``fa5e496``. The mend stage (``eco_mend.tcl``) runs after trim2 and ties
the flop's reset pin to a new ``sg13g2_tiehi``. Sign-off's equivalence
check compares the final netlist with the synthesis of the mended RTL.

The first form of the stage (mend-1) tied the reset pin high and buffered
the pin, with the flop in a process of its own in the RTL. Sign-off's equivalence check,
which compares next states from free register values, failed::

   fail registers: 1 of 5776 registers' next states differ from the
   synthesised netlist: u_sequencer.pass_rejected

Read gate by gate, the two next-state functions differ only where the
sequencer's one-hot state holds two bits, and, once the RTL kept the flop
in the reset process with its reset line alone removed, only where the
reset is asserted: the synthesis of that RTL holds the flop while ``rst_n`` is
low, and the flop's enable carries the reset. The stage (mend-2) now also
feeds the two loads of the enable's inverse in the flop's hold mux from a
new ``sg13g2_nand3_1`` whose third input is the reset net, since the
original nand2 has other loads. The check then passed (6 of 6).

=====================  ====================  ====================
figure                 trim2-1               mend-2
=====================  ====================  ====================
setup, read after      +0.182 ns             +0.182 ns
hold, read after       +0.033 ns             +0.033 ns
new cells              12 (trim2)            3, 25.4 um2
detailed routing       918 s                 250 s, 0 violations
antenna nets           0                     0
=====================  ====================  ====================

Sign-off's frozen check of the stage (signoff/vbf_top.mend.toml) stops
with a TypeError while it reads the start database's wires: the DEF of
trim2 holds special nets with empty ``+ ROUTED`` entries, which the final
stage's database no longer has. ``make mend-frozen`` stands in and finds
the ports, pin shapes, outline and clock nets of final-24 equal to those
of trim2.

3 Strict antenna check at the kit's ratio
=========================================

``make antenna-strict`` now takes each rule's value from the kit's rule
file (Ant_b 200) in place of a typed 220. Its cases hold one gate on a
Metal1 plate at ratios of 770, 210, 190 and 70; the first two fail and the
last two pass (``make antenna-strict-cases``).

On final-23 the check's one marker stood at 206.9, on u_part_sw's input
delay cell of ``seed_data[53]``. The seed bus net of that pin joins two
partitions, and on nets-1's wires the top's diode beside u_part_sw's pin
joined it only through Metal5, over 4.26 um2 of the top's Metal4 and
0.24 um2 of Metal2 and Metal3 that reach the pin below it
(``scripts/antenna_joins.py``, which reads the routed database and leaves
the partition's own wires out). The mend stage gives the pin a buffer of
its own one row beyond the halo, and on mend-2 the buffer's drain joins
the pin through Metal4, over 3.56 um2 of Metal2 and 0.23 um2 of Metal3. On
final-24 the check finds no marker at all (1,530 s at four threads). The
same reading on mend-2 gives u_part_nw's pin of that net 4.73 um2 of
Metal2 below its diode's join on Metal3, against 1.03 um2 on nets-1, since
the net was routed again.

4 Sign-off
==========

The top's first run on final-24 (``signoff run signoff/vbf_top.toml
--record -j 10``) reported the checks below. Its timing matches final-23's
to the picosecond.

=================================  ========================  ========================
check or figure                    final-23                  final-24
=================================  ========================  ========================
setup, slow / typical / fast       +0.144 / +2.220 / +3.341  +0.144 / +2.220 / +3.341
setup, shift, slow                 +22.155                   +22.155
hold, slow / typical / fast        +0.251 / +0.110 / +0.033  +0.251 / +0.110 / +0.033
electrical                         19 of 19                  19 of 19
equivalence                        pass                      6 of 6
gate simulation                    pass                      24 of 24
coverage                           100% / 100%               5 of 5
ir                                 0.126%                    0.126% (1.508 mV)
mutants, all and control           26 / 30, 18 / 20          26 / 30, 18 / 20
rtl                                pass                      7 of 7
lvs                                11 of 11                  11 of 11 (second run)
drc                                clean                     clean (second run)
=================================  ========================  ========================

The run was ended by the machine's memory limit after its gate simulation:
the kernel killed its own process and several KLayout processes of its DRC
while the strict antenna check, flat timing and the mutant proofs shared
the machine. Mutants, rtl, ir and lvs were then run on their own (``--only
mutants,rtl,ir,lvs``), and lvs asked for the partition's own sign-off,
which the new machine's build did not yet hold::

   error inside/vbf_partition: nothing shows that this macro is clean:
   give its SPICE as netlist, or give its gds and sign that off first

The partition's run then passed (31 checks, record 17 of 17), and a new
full run of the top (``-j 8``, with the machine otherwise idle) gave
SIGNOFF PASS vbf_top with 31 checks; its figures are in runs/signoff.csv
(154.60 mW, IR drop 0.126%).

The project's checks on final-24 give the figures of final-23: flat timing
12 of 12 lines, port registers within 166.6 ps of their clock's mean,
the partitions' registers within 136.3 ps of the top's own, scan shift
through every chain with at least 71 edges each way, every shape inside
the outline, and the four-state reset simulation on the mended RTL's
netlists.
