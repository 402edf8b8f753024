====================================================
Run record: views, outlines and clocks across levels
====================================================

The layouts final-10 and final-16 passed sign-off, but the partition's
views, its outline and the clock reference of the port budgets did not
hold across the hierarchy. This record gives what was found on those
layouts, the changes to the flow, and the figures of the layouts built
with them.

1 Partition views
=================

Two faults made the views that the top was closed on optimistic.

Corner parasitics. The views were written from the final stage's nominal
extraction at every corner, while sign-off scales the capacitance of the
same extraction by 1.12 at the slow corner and 0.88 at the fast corner.
The flow's nominal SPEF and sign-off's typical SPEF of final-10 hold the
same 45,762 nets with the same total capacitance (316.388 pF) and the same
resistances, so the view stage now writes each corner's view from the
final SPEF with its capacitance unit scaled as sign-off scales it.

Driving cells. The partition's constraints give every input, the clock
ports included, the driving cell sg13g2_buf_2, which sign-off asks for.
The view stage followed them with ``set_drive 0``, which OpenSTA does not
let replace a driving cell, so ``write_timing_model`` counted buf_2
driving the clock port net into every clock arc. The mean clock arrival
over the partition's clk_core registers at the slow corner reads 2.594 ns
with the driving cell (the figure that sign-off of final-10 records as
``clock_latency_ns``) and 2.087 ns without it; in the flat design of
final-16 with final-10, where the top's tree drives the pin with 0.39 ns
of slew, the registers sat 2.19 to 2.22 ns behind the partition's first
clock buffer. The view stage now reads the constraints with the
``set_driving_cell`` lines left out.

``make views-check`` writes each corner's view again from the layout and
SPEF of the partition's last sign-off run and compares it with the
flow's, entry by entry, failing above 1 ps. On final-10 (a copy of its
sign-off run), the flow's slow view written from the scaled SPEF matched
sign-off's to 0.000 ns over 806 tables, and a slow view written from the
nominal SPEF failed, as it must::

   sum_data[23]     clk_core    rising_edge      cell_rise          4.0767   4.2036  +0.1268
   FAIL: an entry differs by +0.1268 ns, more than 0.001 ns

Sign-off's SPEF names the flat layout with ``|`` as divider, and read
against the flow's database 1,001 of its lines named no net (STA-1650,
clock nets with a slash in their names), so the check reads sign-off's
own copy of the layout.

2 Outlines
==========

On final-10's GDS, ``scripts/check_outline.py`` found 17 layers drawn
outside the outline. The core was the whole die, so cells in the outer
rows drew their wells and rails past it (NWell 0.39 um, pSD 0.18 um,
Metal1 0.22 um, Activ 0.15 um), and the grid's stacks from the outer
Metal1 rails to the TopMetal1 stripes landed across it (TopMetal1 0.63
um, Metal5 0.31 um, Metal2 and Metal4 0.145 um, with their vias). The
abstract was clipped to the outline to hide the TopMetal1 part, and the
top kept Metal5 out of a 0.35 um strip along the spine edges.

The floorplan stage now sets each level's core one site (0.48 um) and one
row (3.78 um) inside its outline, so the outer rails and their stacks lie
inside. The abstract is written unclipped, and the view stage fails when
a pin or obstruction rectangle lies outside the outline; on final-10 it
failed on 26 rectangles, as it must. ``make check-outline`` runs the
check on both levels' GDS. The top's Metal5 keep-out is dropped.

3 Clock reference across the hierarchy
======================================

Port budgets count from the mean clock arrival over a level's registers.
The top's sign-off reads the partitions as macros and counts from the
top's own registers, while the flat design counts from all of them. In the
flat design of final-16 with final-10 at the slow corner, the partitions'
clk_core registers sat 0.157 to 0.308 ns before the top's own (mean
3.922 ns) and their clk_ingest registers 0.443 to 0.609 ns before (mean
3.122 ns).

The tree builder balances a partition's clock pin against the clock tree
path that the view states. With the driving cell gone from the views
(section 1), tree-13 put the partitions' clk_core registers 0.395 to
0.678 ns after the top's own at the slow corner and 0.371 to 0.580 ns at
the fast corner (cts.balance.txt), so the builder reads the early path
(1.96 ns at the slow corner, against a mean of 2.41 ns), while the
registers are clocked at their mean; clk_ingest came out within 0.071 ns.

A first balance moved a late partition's pin up the chain of buffers that
drives it, with buf_4 cells before the pin while the worst offset fell
(tree-15). It took u_part_ne to +0.017 / +0.068 ns (slow / fast) on the
clock port's net, but left the other three at +0.285 to +0.388 ns. A
scratch trunk of its own for the partitions (tree-17) and buf_16 cells
before the top's register tree (each moved the top's mean by 0.094 ns at
the slow corner and 0.042 ns at the fast one) could not close both
corners either. The record of tree-15 blamed the partition's own tree for
scaling only 1.5 between the corners; that figure compared the slow corner
with the typical one. The views state 2.29 ns at the slow corner and
1.06 ns at the fast one (slew 0.4 ns), a ratio of 2.2, as for the top's
buffers.

A probe of tree-15 in one-corner sessions (the same figures as with both
corners loaded) found the cause on the top's side. Each partition's pin
hung at the end of 600 to 1,000 um of wire from one buf_16 of the register
tree, with slews of 0.54 to 0.78 ns at the slow corner and 0.52 to 0.75 ns
at the fast one, and its arrival grew by 1.55 to 1.73 between the corners
against 1.96 for the top's registers. The next table gives the probe.

=========  ==========================  ===========  =================  ===============
partition  net that drives the pin     pin slew     pin arrival        offset
                                       slow / fast  slow / fast (ns)   slow / fast (ns)
=========  ==========================  ===========  =================  ===============
u_part_ne  climb buffers on the port   0.26 / 0.11  1.719 / 0.991      +0.029 / +0.077
u_part_nw  clknet_1_0_1_clk_core       0.65 / 0.62  2.169 / 1.384      +0.563 / +0.531
u_part_se  clknet_1_1_1_clk_core       0.55 / 0.52  1.905 / 1.178      +0.279 / +0.315
u_part_sw  clknet_1_0_0_clk_core       0.78 / 0.75  1.895 / 1.226      +0.313 / +0.385
=========  ==========================  ===========  =================  ===============

The tree stage now feeds each partition's clk_core pin from the highest
net of the tree (the net of the buffer in the channel below the clock
port) through a chain of buf_16 repeaters along the spine, spread evenly
over the path, with the same number on every path (as many as the longest
needs at 250 um a stage, eight), and puts buf_16 cells before the top's
register tree while the worst offset over the partitions and the corners
falls (three). A clock whose partitions lie within the bound as built
keeps its tree, as clk_ingest does. In the tree stage of this flow
(tree-18, on place-14) every partition lies within the bound::

   u_part_ne  clk_core   fed  8 repeaters  3 root delays  before slow +0.565 fast +0.505  after slow -0.054 fast -0.028
   u_part_nw  clk_core   fed  8 repeaters  3 root delays  before slow +0.678 fast +0.580  after slow -0.013 fast +0.001
   u_part_se  clk_core   fed  8 repeaters  3 root delays  before slow +0.602 fast +0.536  after slow +0.015 fast +0.022
   u_part_sw  clk_core   fed  8 repeaters  3 root delays  before slow +0.582 fast +0.498  after slow +0.059 fast +0.056
   clk_ingest as built: -0.052 to +0.021 ns slow, -0.071 to -0.008 ns fast

On the routed wires of route-18, extracted and scaled to the corners, the
first ECO round of that flow read the partitions' clk_core registers 0.136
to 0.207 ns before the top's own at the slow corner and 0.033 to 0.064 ns
at the fast one, and clk_ingest from -0.079 to +0.178 ns: placement
estimates and the global-route views (whose mean inside is 0.07 ns longer
at the slow corner than the final views') had set the delays. The top's
own clock trees also had stray leaves: the tree builder hung six
clk_ingest leaf buffers in the spine's west on a branch from its east,
behind 700 um of wire and a repair buffer, 0.48 to 0.54 ns after the
clock's mean (among them the ingest data registers, which ``make
port-clocks`` found 564.0 ps from the mean on tree-18), and nine clk_core
leaves lay 0.15 to 0.16 ns late.

The tree stage now moves each leaf buffer that lies more than 150 ps from
its clock's mean to the nearest net that drives leaves within 75 ps of it
and has a free load (Liberty's fanout limit of 8), and feeds every
partition clock pin by repeaters, clk_ingest too. The ECO's first round
trims the count of buf_16 cells before the top's register tree on the
extracted wires. An edited net loses its extracted parasitics (a trial that
took one delay out read the partitions 0.3 ns later at the slow corner for
a cell of 0.1 ns), so the round measures the offsets and the delay of the
last such cell once and predicts the result; on route-18 it predicted
-0.063 to +0.008 ns at the slow corner and -0.012 to +0.019 ns at the fast
one for clk_core, with one cell fewer.

A scratch layout (tree-19 to eco-10, on a copy of place-14, from the flow
of commit ``decf176`` in a worktree) ran that version. Tree-19 moved nine
clk_core leaves (0.15 to 0.16 ns late) to within 0.03 ns and four of the six
stray clk_ingest leaves to within 0.14 ns; the other two found no net with a
free load and stayed 0.52 and 0.54 ns late, and three early ones (-0.20 to
-0.30 ns) found no nearer net. Fed by nine repeaters, the partitions'
clk_ingest registers came early, and the one to five buf_4 cells that the
stage then put before each pin, which scale by about 2.2 between the
corners, left them at +0.002 to +0.108 ns at the slow corner and -0.147 to
-0.281 ns at the fast one. On its extracted wires (eco-10) clk_core
read -0.255 to -0.174 ns at the slow corner, and the trim, taking out two
delays, predicted -0.001 to +0.080 ns; clk_ingest read +0.243 to +0.423 ns
at the slow corner and +0.046 to +0.086 ns at the fast one, and had no delay
to trim. Read again on the rerouted wires of eco-10 (the second round's
first reading, after which the scratch run was stopped), clk_core sat at
-0.082 to -0.013 ns at the slow corner and -0.004 to +0.027 ns at the fast
one, within the bound, and clk_ingest at +0.147 to +0.309 ns and -0.009 to
+0.021 ns. That version therefore closes clk_core but not clk_ingest, whose
top registers hang on wire-heavy branches, and it was taken out of the flow
again: the layout of record (final-19, section 7) comes from the flow of
commit ``12ec4ac``.

Tried on final-16 with views of final-10 written the new way, the earlier
version of the balance (buffers before the pin only) had taken the
offsets from -0.136 to -0.622 ns at the slow corner to -0.001 to +0.075
ns, and at the fast corner to -0.023 to -0.130 ns, with one or two
buffers on clk_core and four or five on clk_ingest.

4 Scan inputs in the functional mode
====================================

Seven of the eight flat setup misses of final-16 were scan inputs reaching
the scan-data pins of the partitions' first flops in the functional mode.
The functional mode holds ``scan_en`` at 0, so those pins capture nothing.
The specification (section 7) now says that scan inputs are timed for
setup in shift alone, and both functional constraint files carry
``set_false_path -setup -from [get_ports scan_in*]`` with that reason;
hold stays. On final-16 with final-10, the flat run then reads one setup
miss, ``ingest_tready`` (-0.200 ns).

5 Chain ends
============

The last flops of the partition's chains 0 to 2 sat among the legs,
340 to 500 ps earlier than the registers at the pin edge, and ``make
port-clocks`` read 504.3 ps at the slow corner. The place stage now takes
each chain's first and last flops as the flops of its domain nearest the
chain's scan input and output pins, and stitches the rest as before.

6 Partition ECO
===============

The ECO stage now repairs functional timing with the functional
constraints alone and reads the shift constraints only for the last
repair, shift-mode hold with a delay cell before each chain's first flop,
since a port delay with a reference pin cannot be taken out of a session.

Sign-off of the first partition of this flow (final-17) failed its
antenna check alone::

   fail nets: 1 nets break an antenna rule: bank_data[87] on Metal2 at
   hold11520/A (ratio 363.94, at most 200.00)

The ECO's repair had put three diodes on the net, which the router joined
on Metal3, so the 194 um of Metal2 at the delay cell's input stayed
unprotected, round after round. Jumpers (``repair_antennas
-jumper_only``, eco-7) left the net as it was. The stage now puts a diode
beside each gate that the check still marks once the count stops
falling, and routes its net again; in eco-8 the count went 43, 1, 1, 0.

7 Results
=========

The next table compares the partition's sign-off figures.

==========================  ==================  ==================
figure                      final-10            final-18
==========================  ==================  ==================
verdict                     SIGNOFF PASS, 28    SIGNOFF PASS, 29
setup, slow (ns)            +0.284              +0.462
hold, worst (ns)            +0.123              +0.073
power (mW)                  24.15               23.93
IR drop                     0.102%              0.0715%
port clocks, slow (ps)      504.3 (fails)       160.2
outside the outline         17 layers           none
views against sign-off      not checked         within 1 ps
utilization at placement    52.00%              52.33%
==========================  ==================  ==================

On the RTL and bench of commit ``d6fa3c9``, whose run ``distance`` catches
survivor 27, ``signoff run signoff/vbf_partition.toml --release`` on
final-18 ends in SIGNOFF PASS with 30 checks passed: the record check finds
all 17 figures within 2% of runs/signoff.csv, and the mutants reach 30 of 30
and 18 of 20 (survivors 93 and 101, both control). The run lists no
``[[rebuilt]]`` view yet.

The top was laid out again on place-14 with the partition's final-18 views:
tree-18 to eco-9 from the flow of commit ``12ec4ac``, eco2-5, trim-5 and
final-19 from the scripts of commit ``97adc7e`` (runs/runs.rst), and
final-21 from the same eco2-5 through the clock trim and trim of section 8.
The next table compares the top's figures with those of final-16, the top
signed off before on the partition's final-10. Offsets of the partitions
against the top's registers are those of the stage that read them last
(eco2-5 for final-19, clocks-5 for final-21).

==================================  ======================  ======================  ======================
figure                              final-16                final-19                final-21
==================================  ======================  ======================  ======================
sign-off verdict                    SIGNOFF PASS, 30        FAIL: slack; 29 pass    SIGNOFF PASS, 30
setup, func, slow (ns)              +0.190                  -0.014                  +0.146
hold, worst (ns)                    +0.063                  +0.035                  +0.038
flat timing, lines passing          10 of 12                12 of 12                12 of 12
port clocks, slow (ps)              313.6, 350.0 (fail)     154.8, 385.9 (fail)     154.5, 157.2
port clocks, fast (ps)              230.2, 231.8            108.0, 249.2            107.9, 70.3
partitions to top, slow (ns)        not measured            -0.177 to +0.164        -0.121 to +0.033
outside the outline                 17 layers               none                    none
scan shift, fewest edges            71                      71                      71
==================================  ======================  ======================  ======================

Port clocks give clk_core and clk_ingest (``make port-clocks STAGE=final
PORT_LEVELS=vbf_top``). At the slow corner 26 clk_ingest port registers
lie outside 300 ps, the farthest 385.9 ps from the mean: the ingest data
registers that hang on the stray west branch of section 3.
``scripts/check_outline.py`` passes on both levels' GDS, and ``make
scan-sim-top`` passes on final-19 (490.7 s, fewest edges 71 each way).

``signoff run signoff/vbf_top.toml --record -j 10`` on final-19 ends in
SIGNOFF FAIL with 29 checks passed (drc in 4,280 s, lvs 11 of 11) and slack
failed alone: setup -0.0135 ns at the slow corner in the functional mode,
``partial_tvalid`` to ``u_partial_fifo/store[4][30]``, 2 of 12,346
endpoints. The ECO's buffer on that port is an x2 cell driving 196 fF, and
the flow, which counts the port's budget from its own reference register,
read +0.029 ns there (trim-5); flat timing passes the path. The run wrote
its 15 figures to runs/signoff.csv. Its first attempt stopped at crossings
(16 scan-input crossings unlisted), which the configuration now lists.

``make check-floorplan`` passes 41 of 41 items on place-12 and place-14;
the geometry table's row is now rounded up, so that its R0 pin edge faces
the spine's middle (its middle 1.94 um north of the spine's).

8 Clock trim on routed wires
============================

Two faults of final-19 were mended on its routed database, after the
second ECO round (eco2-5), so that the stages before it stand.

The trim stage counted the budget of ``partial_tvalid`` from another
register than sign-off did. The constraints take the register nearest the
clock's mean arrival at every corner loaded, and the trim's session loads
the slow and the fast corner where sign-off loads one. On final-19
sign-off's reference (``u_voxel_fifo/store[3][3]``) was clocked 0.042 ns
later than the flow's, and the path read -0.0135 ns at sign-off against
+0.029 ns in the flow. The trim now repairs setup to a margin of 0.12 ns.
Its sizing took the path's x1 fanout buffers up, and trim-6 (on eco2-5,
margin alone) read +0.176 ns after rerouting. The sign-off run of final-20
passed its timing checks and was stopped once the clock trim below was in.

The clock-trim stage (``eco_clocks.tcl`` with ``clock_trim.tcl``) reads
eco2 with its wires extracted and scaled to the corners, measures every
figure once, edits the trees and routes the changed nets again. An edited
net loses its extracted parasitics, so the result is predicted from the
measured arrivals and the median delay of a buf_16 stage that drives one
load (0.112 ns at the slow corner and 0.046 ns at the fast one), and read
again on the stage's rerouted wires.

Six clk_ingest leaf buffers that lay 0.35 to 0.39 ns after the clock's
mean at the slow corner (the stray west branch of section 3, which clocks
the ingest data registers) moved to the nets of the west tree that drive
leaves near the mean and have free loads, and the five buffers that
then drove nothing were removed. clk_core's stray leaves (0.20 to 0.59
ns late at the slow corner) clock no port register and stay. Clocks-3
moved 26 of them to the nearest nets with free loads, and they came out
0.31 to 0.56 ns late, together with those nets' own leaves, since each of
those nets then drove up to four more leaves over long wires.

The counts of buf_16 cells before each clock's register tree and before
each partition pin were then chosen for the lowest worst offset over the
partitions and both corners. For clk_core one of the tree stage's three
delays before the register tree was taken out, and u_part_ne and
u_part_nw got one buf_16 before the pin. For clk_ingest three buf_16
cells went before the register tree and three before the pins of
u_part_nw and u_part_sw. Clocks-5 added 11 cells (499.0 um2) and removed
six. The next table gives the partitions' offsets against the top's own
registers, in ns (slow / fast), as eco2-5's extracted wires gave them, as
predicted, and as clocks-5's rerouted wires read them
(``reports/clocks.clocks.txt`` and ``clocks.balance.txt``).

==========  ==========  ===============  ===============  ===============
partition   clock       eco2-5           predicted        clocks-5
==========  ==========  ===============  ===============  ===============
u_part_ne   clk_core    -0.177 / -0.053  +0.046 / +0.036  +0.026 / +0.040
u_part_nw   clk_core    -0.149 / -0.038  +0.052 / +0.039  +0.033 / +0.044
u_part_se   clk_core    -0.163 / -0.042  -0.046 / +0.000  -0.048 / +0.009
u_part_sw   clk_core    -0.120 / -0.028  -0.018 / +0.008  -0.013 / +0.020
u_part_ne   clk_ingest  +0.146 / +0.071  -0.058 / +0.025  -0.071 / +0.001
u_part_nw   clk_ingest  -0.139 / -0.098  +0.032 / +0.007  -0.111 / -0.083
u_part_se   clk_ingest  +0.164 / +0.084  -0.032 / +0.043  -0.045 / +0.019
u_part_sw   clk_ingest  -0.157 / -0.112  +0.014 / -0.007  -0.121 / -0.091
==========  ==========  ===============  ===============  ===============

Every offset lies within the specification's 150 ps at both corners. The
pins of u_part_nw and u_part_sw came out 0.13 to 0.14 ns earlier at the
slow corner than predicted for their three buf_16 cells in a row, and
they are the closest to the bound (29 ps left). Clocks-5 read setup +0.019
ns and hold +0.025 ns after rerouting, and the trim that follows (trim-7)
read +0.188 ns and +0.038 ns.

``make port-clocks STAGE=final PORT_LEVELS=vbf_top`` passes on final-21:
clk_core 154.5 ps and clk_ingest 157.2 ps from the port registers' mean at
the slow corner (final-19: 385.9 ps), and 107.9 ps and 70.3 ps at the fast
one. ``make check-outline`` passes on final-21's GDS.

``signoff run signoff/vbf_top.toml --record -j 10`` on final-21 ends in
SIGNOFF PASS with 30 checks (drc in 4,157 s, lvs 11 of 11): functional
setup +0.146 / +2.221 / +3.342 ns and hold +0.260 / +0.117 / +0.038 ns at
the slow, typical and fast corners, IR drop 0.125% and 154.58 mW. The
mutants are the same as on final-19 (26 of 30, 18 of 20). ``make
flat-timing`` on final-21 with final-18 passes 12 of 12 lines (functional
setup +0.164 / +2.206 / +3.324 ns, hold +0.229 / +0.117 / +0.038 ns), and
the top's own registers sit within 0.017 ns of all clk_core registers and
0.031 to 0.065 ns of all clk_ingest registers at every corner (final-19:
0.137 ns and -0.077 ns at the slow corner). ``make scan-sim-top`` passes on
final-21 (403 s, fewest edges 71 each way).

``make clock-reference`` (``scripts/clock_reference.tcl``: the flow's
balance measure on the final database, its SPEF scaled to the corners as
sign-off scales it) passes on final-21 and reads the partitions at
-0.050 to +0.034 ns (clk_core) and -0.132 to -0.057 ns (clk_ingest) from
the top's own registers at the slow corner, and +0.008 to +0.044 ns and
-0.098 to +0.012 ns at the fast one, the worst 131.9 ps from the mean
(u_part_sw, clk_ingest, slow). The trim's sizing and delay cells moved
them by up to 12 ps from clocks-5's reading. With a bar of 10 ps, and with
the SPEF missing, the check fails, as it must (``make
clock-reference-cases``).

9 Antenna diodes at the partitions' inputs
==========================================

Sign-off's antenna check and the kit's antenna deck credit a gate with
every contacted diffusion of its net, the driver's and a diode's too, even
where only a higher metal joins them. While a lower layer is etched, such
a gate has no discharge path. ``make antenna-strict``
(``scripts/antenna_strict.py``) runs the kit's deck with that credit taken
away, so that each layer is judged with the diffusion that the layers up to
it join, and fails on a ratio above 220 (the deck's limit is 200). It
fails on a one-gate layout with a Metal1 plate of 100 um2 and passes one
of 9 um2 (``make antenna-strict-cases``).

On final-18 alone it passes. On final-21 it found 24 gates (48 gate
shapes) over the limit, at ratios of 224 to 825, all inside the partitions'
copies and all behind their input pins: 23 input delay cells of the seed
bus (``u_seed_receiver/hold*``, ``sg13g2_dlygate4sd3_1``) and the port
buffer of ``rst_ingest_n`` (3,441 s at three threads). The partition
gives each input a diode, but its legalization moved the diodes up to
110 um from their pins, and the partition's router joined them through
Metal4 and Metal5 (``seed_data[53]``: ``edge_diode_63``). At the top, the
wire that ends on the pin then adds its Metal2 to Metal4 area to the gate's
before the diode joins. ``rst_core_n``, ``rst_ingest_n`` and ``test_mode``
have no partition diode at all.

A new stage after the trim (``eco_diodes.tcl``, diodes) puts an
``sg13g2_antennanp`` on the top's side of each partition input pin, one row
beyond the partition's halo, 973 in all (5,296.2 um2), the two clock pins
of each partition left bare so that the clock trim's balance stands. Only
new cells are legalized, and the 774 nets on them are routed again
(``reroute_changed``, as the clock trim and the trim do). After
legalization 213 diodes lie farther than 30 um from their pin, the
farthest 58.8 um (diodes-1).

Diodes-1 ended its detailed routing with 18 shorts on one net that the
router had ripped up and routed again over the table SRAM on Metal4,
between the macro's supply pins (``u_seed_engine/u_table_port/u_table/
net20191``, into ``A_DIN[26]``). No wire of final-21 crosses an SRAM below
Metal5, so the stage now bars Metal2 to Metal4 over each SRAM, one micron
inside its edges, while it routes (``reroute_procs.tcl``), and removes the
barriers before it writes. With the barriers (diodes-3 and diodes-4) the
router still kept that net on its old guide over the macro, with 16 and
then 32 shorts: a second incremental route in the same session, started
by a diode beside the net's driver, did not clear them. A stage of its own
(``eco_nets.tcl``, nets) reads the database in a new session, whose global
router takes its usage from the routed wires, adds a diode beside the
driver of each net that the router's report names and routes those nets
again under the barriers. Nets-1 routed net20191 in 755 s and ended with no
violation. Diodes-2 held the first form of that repair, which destroyed the net's
wires alone, and was stopped once a test of it on diodes-1 showed that its
incremental route took up no net.

The stages read setup +0.188 ns and hold +0.038 ns before (trim-7) and
+0.181 ns and +0.033 ns after (nets-1, the nominal extraction scaled to
the corners), and final-22 reads +0.391 ns and +0.023 ns at nominal.

Sign-off of final-22 failed its electrical check, which was stopped there:
58 input pins of the table SRAM (``A_DIN`` and ``A_BM``) were over their
slew limit at the slow corner, up to 1.198 ns against 0.595 ns
(``A_DIN[18]``). The check of final-21's DEF that found no wire over an
SRAM below Metal5 looked at the ends of each segment only. Wires that
crossed the macro whole lay under the barriers, and the router moved them
round it. The trim stage (``eco_trim.tcl``) then ran again on nets-1
(trim2-1): it read the same 57 pins over their limit, resized 8 drivers to
x8 and added 6 x8 buffers and 6 fanout buffers (12 new cells, 228.6 um2),
and routed the 19 changed nets again without barriers in 918 s, with no
violation. Trim2-1 reads setup +0.182 ns and hold +0.033 ns, and its
report holds no slew or capacitance violator.
