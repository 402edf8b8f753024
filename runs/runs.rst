====
Runs
====

The next table lists every run of the layout flow that decided something.
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner,
with the parasitics that each stage has: placement wires up to the tree
stage, global-route wires at global routing, and extraction with the flow's
nominal rules after detailed routing. Runs up to place-2 have ideal clocks.
Overflow is the global router's total, and the DRC count is the detailed
router's.

============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================
run           level          stage    WNS (ns)               TNS (ns)        hold      overflow  DRC count   area (cells, um2) or cause
============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================
sizing        vbf_partition  synth    +1.49 (no wires)       0               not run   -         -           35,620 inst, 1.240 mm2 chip
place-1       vbf_partition  place    -6.998 (-0.729 real)   -16.52          not run   -         -           493,530 um2 cells, 52.00%
place-1       vbf_top        place    -6.613                 -228.4          not run   -         -           630,655 um2 cells, 58.08%
place-2       vbf_partition  place    +0.472                 0               not run   -         -           493,530 um2 cells, 52.00%
place-2       vbf_top        place    -0.126                 -0.359          not run   -         -           634,361 um2 cells, 58.42%
tree-1        vbf_partition  cts      -68.39 (test_mode)     -172,216        -0.663    -         -           stopped, RSZ-0025
grt-1         vbf_partition  grt      -0.430                 -11.36          -0.119    116       -           macro extension, packed pins
grt-2         vbf_partition  grt      -0.430                 -11.36          -0.119    9         -           no extension
grt-3         vbf_partition  grt      +0.023                 0               +0.089    0         -           603,351 um2 (tree stage)
route-1       vbf_partition  route    +0.892                 0               -0.216    0         0           13 antenna nets
eco-1         vbf_partition  eco      +0.446                 0               +0.063    0         0           0 antenna nets
final-1       vbf_partition  final    +0.204                 0               +0.092    0         0           607,827 um2
eco-2         vbf_partition  eco      -12.376 (scan_en)      -46.77          +0.052    0         0           0 antenna nets
final-2       vbf_partition  final    -0.295                 -0.295          +0.105    0         0           608,137 um2
tree-1        vbf_top        cts      -0.332 (before DPL)    -24.1           -         -         -           DPL-0036 after 5,946 buffers
tree-2        vbf_top        cts      -0.340                 -0.659          +0.100    -         -           412 hold cells, 6,728 um2
grt-1         vbf_top        grt      -1.884                 -6.321          -0.396    92,021    -           stopped after 15 iterations
place-3       vbf_top        place    +0.187                 0               -         -         -           raw-capture stages at edges
grt-2         vbf_top        grt      -0.655                 -7.020          -0.417    65,347    -           stopped after 15 iterations
place-4       vbf_partition  place    +0.032                 0               not run   -         -           492,980 um2 cells, 52.00%
tree-3        vbf_partition  cts      +0.054                 0               +0.239    -         -           3,190 hold cells, 52,091 um2
grt-4         vbf_partition  grt      +0.004                 0               +0.077    0         -           176 edge diodes
route-2       vbf_partition  route    +0.766 (eco input)     0               -0.659    0         0           13 antenna nets
final-3       vbf_partition  final    -0.503                 -2.990          +0.105    0         0           ECO rerouted x1 fanout nets
eco-4         vbf_partition  eco      not reached            -               -         775       38          shift hold margin 0.25, stopped
final-4       vbf_partition  final    -0.244                 -0.769          +0.119    775       0           sign-off -0.948 ns, 1 DRC
place-4       vbf_top        place    -0.264                 -0.365          -         -         -           table south, routability only
tree-4        vbf_top        cts      -2.732                 -6.250          +0.100    -         -           rebuffer chain on cross sum
grt-4         vbf_top        grt      -3.373 (unrepaired)    -61.73          -0.220    19,696    -           stopped after 15 iterations
grt-5         vbf_top        grt      -2.078 (unrepaired)    -22.46          -0.001    100,379   -           density 0.80, free sites
place-6       vbf_top        place    -0.007                 -0.012          -         -         -           table centred, timing-driven
tree-6        vbf_top        cts      -                      -               -         -         -           DPL-0036 in the voxel FIFO
place-7       vbf_top        place    -                      -               -         -         -           DPL-0036, FIFO cells padded
place-8       vbf_top        place    -0.021                 -0.021          -         -         -           cross-sum registers at pins
tree-8        vbf_top        cts      -                      -               -         -         -           DPL-0036, 18 voxel-FIFO flops
final-5       vbf_partition  final    +0.336                 0               -0.089    -         0           ECO on extracted SPEF
final-6       vbf_partition  final    +0.336                 0               -0.087    -         0           hold and delay cells kept
final-7       vbf_partition  final    +0.542                 0               +0.123    -         0           SRAM pin buffers and delays
place-9       vbf_top        place    +0.080                 0               -         -         -           120-row spine, bay, 29.77%
tree-9        vbf_top        cts      -0.365                 -1.306          +0.100    -         -           289 hold cells, 4,719 um2
grt-9         vbf_top        grt      -0.201                 -14.890         -0.718    303       -           repaired, then routed afresh
grt-10        vbf_top        grt      -0.473 (unrepaired)    -2.484          -0.124    1,952     -           region adjustments, stopped
final-8       vbf_partition  final    +0.542                 0               +0.123    -         0           every piece patched
place-10      vbf_top        place    +0.000                 0               -         -         -           clipped views, 29.77%
tree-10       vbf_top        cts      -0.353                 -1.255          +0.100    -         -           322 hold cells, 5,258 um2
grt-11        vbf_top        grt      -0.013                 -0.013          -0.522    441       -           pin access passed
route-10      vbf_top        route    -                      -               -         441       84 (10th)   stopped at the session's end
final-10      vbf_partition  final    +0.542                 0               +0.123    -         0           turn read by its own ends
route-11      vbf_top        route    -1.422                 -11.19          -0.286    441       16          6,127 s of detailed routing
eco-1         vbf_top        eco      +0.184 (at grt)        0               -0.687    598       30 (64th)   not ended, rerouted afresh
eco-2         vbf_top        eco      -0.350 (read fresh)    -7.319          -0.206    598       26 (24th)   route bounded, 5,029 s
hold-1        vbf_top        hold     -0.205                 -0.272          -0.006    -         4 (24th)    381 cells, 4,625 um2, rerouted
final-11      vbf_top        final    -0.544                 -0.822          -0.006    -         4 shorts    first GDS; 142 nets open at diodes
final-12      vbf_top        final    -0.544                 -0.822          -0.006    -         4 shorts    diodes removed; NW.b at a gap
final-13      vbf_top        final    -0.544                 -0.822          -0.006    -         4 shorts    gaps filled; signed off: no
place-11      vbf_top        place    -0.027                 -0.084          -         -         -           channels blocked (soft), 29.74%
tree-11       vbf_top        cts      -0.393                 -1.419          +0.100    -         -           339 hold cells, 5,536 um2
grt-12        vbf_top        grt      +0.083                 0               -0.143    0         -           first route without overflow
route-12      vbf_top        route    -1.051                 -23.49          -0.028    0         0           2,690 s; 263 antenna nets
eco-3         vbf_top        eco      +0.170 (before route)  0               +0.200    -         -           hold margin 0.20, stopped in GR
eco-4         vbf_top        eco      +0.170 (before route)  0               +0.150    2         0           DRT-0352 after antenna repair
eco-5         vbf_top        eco      +0.100 (read fresh)    0               -0.015    2         0           2,104 cells; antennas 234, 17, 1, 0
hold-2        vbf_top        hold     +0.305 (before route)  0               +0.150    -         -           DRT-1010 on 17 wires, stopped
final-14      vbf_top        final    +0.100                 0               -0.015    -         0           patch and final on eco-5
final-15      vbf_top        final    +0.100                 0               -0.015    -         0           written before extraction
eco2-1        vbf_top        eco2     +0.106 (before route)  0               +0.054    -         3,297       kept wires rerouted, 6th pass, stopped
eco2-2        vbf_top        eco2     +0.106 (before route)  0               +0.054    12,687    -           kept guides, stopped
eco2-3        vbf_top        eco2     -1.844 (routed, read)  -               +0.032    3         0           x1 buffers on SPEF, stopped
eco2-4        vbf_top        eco2     -0.273 (read after)    -0.937          +0.064    3         0           861 cells, 15,716 um2
trim-1        vbf_top        trim     +0.095 (before route)  0               +0.066    0         0           scratch, on eco2-4 unrouted
trim-3        vbf_top        trim     +0.059 (read after)    0               +0.065    0         0           27 cells; fanout with diodes
trim-4        vbf_top        trim     +0.059 (read after)    0               +0.063    0         0           23 cells, 134 um2, 420 s DR
final-16      vbf_top        final    +0.244 (nominal)       0               +0.058    -         0           patch and final on trim-4
place-12      vbf_partition  place    -0.022                 -0.041          -         -         -           core inset, 52.33%
tree-12       vbf_partition  cts      +0.047                 0               +0.230    -         -           3,075 hold cells, 50,214 um2
grt-13        vbf_partition  grt      +0.003                 0               +0.011    -         -           -0.733 before repair
route-13      vbf_partition  route    -                      -               -         -         0           1,223 s; 16 antenna nets
eco-6         vbf_partition  eco      -0.066 (at grt)        -0.345          +0.060    -         0           1 antenna net left (Metal3 diodes)
final-17      vbf_partition  final    +0.703 (nominal)       0               +0.105    -         0           sign-off: antenna fails alone
place-13      vbf_top        place    -                      -               -         -         -           edge flops on no row, stopped
place-14      vbf_top        place    -0.021                 -0.021          -         -         -           core inset, 29.79%
tree-13       vbf_top        cts      -0.575                 -2.084          +0.100    -         -           partitions late 0.40-0.68 ns
tree-15       vbf_top        cts      -0.504                 -1.240          +0.100    -         -           pins moved up; ne balanced
grt-14        vbf_top        grt      +0.025                 0               -0.149    3         -           route stopped: tree to redo
eco-7         vbf_partition  eco      -                      -               -         -         -           jumpers, 1 net left, stopped
eco-8         vbf_partition  eco      -0.066 (at grt)        -0.345          +0.060    -         0           diode beside the gate: 0 nets
final-18      vbf_partition  final    +0.703 (nominal)       0               +0.105    -         0           signed off: +0.462, +0.073
tree-16       vbf_top        cts      -0.504                 -1.240          +0.100    -         -           copy of place-14: as tree-15
tree-17       vbf_top        cts      -                      -               -         -         -           scratch: partition trunks, later
tree-18       vbf_top        cts      -0.119                 -0.168          +0.100    -         -           pins fed; 333 hold cells
grt-15        vbf_top        grt      -0.414                 -0.752          -0.076    5         -           -0.664 before repair
route-14      vbf_top        route    -                      -               -         5         0           1,723 s; 232 antenna nets
eco-9         vbf_top        eco      -0.114 (before route)  -0.147          +0.052    -         0           1,623 cells, 32,966 um2
eco2-5        vbf_top        eco2     +0.007 (read after)    0               +0.025    -         0           172 cells, 3,975 um2
trim-5        vbf_top        trim     +0.029 (read after)    0               +0.035    -         0           18 cells, 285 um2, 797 s DR
tree-19       vbf_top        cts      -0.130                 -0.189          +0.100    -         -           scratch: leaves moved, all fed
grt-16        vbf_top        grt      -0.101                 -0.101          -0.115    -         -           scratch
eco-10        vbf_top        eco      -0.014 (before route)  -0.014          +0.052    -         -           scratch: delays trimmed
trim-6        vbf_top        trim     +0.176 (read after)    0               +0.040    -         0           margin 0.12: 18 cells, 285 um2
final-20      vbf_top        final    +0.386 (nominal)       0               +0.029    -         0           sign-off stopped, slack passed
clocks-1      vbf_top        clocks   -                      -               -         -         -           stopped: GRT-0703, removal
clocks-2      vbf_top        clocks   -                      -               -         -         -           stopped: listed net swept
clocks-3      vbf_top        clocks   +0.027 (read after)    0               -0.202    -         -           26 clk_core leaves moved: late
clocks-4      vbf_top        clocks   -                      -               -         -         -           reach rule, stopped
clocks-5      vbf_top        clocks   +0.019 (read after)    0               +0.025    -         0           11 cells, 499 um2, in bound
trim-7        vbf_top        trim     +0.188 (read after)    0               +0.038    -         0           18 cells, 285 um2, 764 s DR
final-21      vbf_top        final    +0.397 (nominal)       0               +0.029    -         0           strict antenna: 24 gates
diodes-1      vbf_top        diodes   +0.180 (read after)    0               +0.033    -         18 shorts   973 diodes, 5,296 um2
diodes-2      vbf_top        diodes   -                      -               -         -         -           stopped: repair took no net
diodes-3      vbf_top        diodes   -                      -               -         -         16 shorts   barriers; stopped
diodes-4      vbf_top        diodes   -                      -               -         -         32 shorts   one net, left to nets-1
nets-1        vbf_top        nets     +0.181 (read after)    0               +0.033    -         0           net20191, 755 s DR
final-22      vbf_top        final    +0.391 (nominal)       0               +0.023    -         0           sign-off: 58 SRAM pins' slew
trim2-1       vbf_top        trim2    +0.182 (read after)    0               +0.033    -         0           12 cells, 229 um2, 918 s DR
final-23      vbf_top        final    +0.392 (nominal)       0               +0.024    -         0           sign-off passed; replaced
mend-1        vbf_top        mend     +0.182 (read after)    0               +0.033    -         0           tie, pin buffer; equiv failed
mend-2        vbf_top        mend     +0.182 (read after)    0               +0.033    -         0           3 cells, 25.4 um2, 250 s DR
final-24      vbf_top        final    +0.392 (nominal)       0               +0.024    -         0           layout of record
============  =============  =======  =====================  ==============  ========  ========  ==========  ==============================

Records: synthesis_sizing.rst (sizing), placement.rst (place-1 and
place-2), layout_partition.rst (the partition from tree-1 on) and
layout_top.rst (the top's tree and global routing), signoff_partition.rst
(sign-off of final-4). The rows from place-4 to tree-6
come from the flow at commits 7e95b30 to b864ba2, whose stage logs are in
build/pnr/LEVEL/logs. Place-7, place-8 and tree-8 were runs of the place and
tree stages outside the flow, with changes that are not committed
(layout_top.rst, section 7). Final-5 and final-6 come from the ECO of
commit 45efa08, final-5 before hold and delay cells were kept out of the
repair at global routing (layout_partition.rst, section 6). Final-7 and the
top's runs from place-9 on come from the flow of this commit (place-9 to
grt-9 with the views before their obstructions were clipped)
(layout_partition.rst, section 7, and layout_top.rst, section 8); grt-10
was stopped after its first route, and its region adjustments are not in
the flow. Final-10 and the top's route-11 and eco-1 come from the flow of
this commit (layout_partition.rst, section 9, and layout_top.rst, section
9); eco-1's figures are those of its global route, since its detailed
route had not ended when this table was written. Eco-2, hold-1 and final-13
come from the flow of this commit; final-11 and final-12 came from earlier
states of its patch stage, which first left the hold stage's diodes in and
then, at commit 24e15a6, took them out without fillers (layout_top.rst, section 10); eco-2's
setup and hold are those of the hold stage's first, fresh reading of its
database, and the finals' DRC count is the hold stage's last detailed route
(four shorts, each listed three times in its report). The top's runs from
place-11 on come from the flow of this commit on the seed engine's
changed RTL (layout_top.rst, section 12): eco-3 and eco-4 from earlier
states of its ECO script (hold margin 0.20 ns and incremental routing;
antenna repair without allowed congestion), and hold-2 from the second,
incremental round that the flow has since dropped. The rows from eco2-1 on
come from the flow of this commit (layout_top.rst, section 13): eco2-1
to eco2-3 from earlier states of its second round, trim-1 from a scratch
session of the trim stage on eco2-4's database before its antenna
rounds, and trim-3 from the trim stage before its fanout count left the
antenna diodes out. From eco2 on, setup and hold are read on the SPEF
scaled to the slow and the fast corner as sign-off scales it (section
13), not at nominal; final-16's own line is nominal. Eco-5's stage log
was overwritten by a restart of the ECO stage, which a change to the
shared script had made stale and which was stopped at once; its database
stands, and its figures are the ones recorded in section 12 of
layout_top.rst.

The rows from place-12 on come from the flow of commits `a33916a` to
`4ed1545` (runs/closure.rst): place-12 to route-13 and eco-8 to final-18
from the flow of `4ed1545`, whose changes to shared scripts after
place-12 and tree-12 touched the top's paths alone (their stamps were
carried over), eco-6 and final-17 from its ECO before the diodes beside
gates, and eco-7 from a version with jumpers. Place-13 hung in a loop that
found no spine row for the top's edge flops once the core was inset, and
was stopped; tree-14 measured the offsets against stale means and was
stopped; tree-16 ran the stage as it stands on a copy of place-14, and
tree-17, on another copy, a version with trunks that did not go into the
flow.

Tree-18 to eco-9 come from the flow of commit `12ec4ac`, and eco2-5 on from
the flow of this commit, whose scripts for those stages do the same. The
ECO stage of eco-9 wrote its database and then stopped in its report,
since its script had been edited while it ran; eco2-5 and the later stages
ran outside make, with the stage script of each. Tree-19 to eco-10 ran the
tree stage of commit `decf176` on a copy of place-14, in a scratch build
folder (runs/closure.rst, section 3).

Trim-6 and final-20 come from the trim stage with its setup margin raised
to 0.12 ns on eco2-5, and were overtaken by the clock trim before their
sign-off run had ended (its timing checks had passed). Clocks-1 to
clocks-5 ran the clock-trim stage in a scratch build folder on a copy of
eco2-5, from a worktree of the flow as it was being written: clocks-1 and
clocks-2 stopped in the stage's edits, clocks-3 moved 26 clk_core leaves
that then came out late and was not used, and clocks-4, with a rule on the
leaves' reach, was stopped (runs/closure.rst, section 8). Clocks-5, trim-7,
the patch and final-21 ran there with the scripts of commit `c291794`
(the trim stage's header comment was reworded after it ran), and their
databases and stamps were carried into the build.

Diodes-1 to diodes-4, nets-1, final-22, trim2-1 and final-23 ran in the
build with make
(runs/closure.rst, section 9). Diodes-1 to diodes-3 ran earlier forms of
the diode stage. Diodes-4 ran the stage as it stands, before its barriers
and report reading moved into reroute_procs.tcl and before its last
check became a report line, a check that then stopped it with an error
once it had written its database. Its stamp was written for the stage as
it stands, and its log ends in that error.

Mend-1, mend-2 and final-24 ran in the build with make, on a new machine
whose build folder was empty, at commits `5c27edc` and `3bac3cf`
(Run record: pass-result mend and strict antenna limit). That build ran
every stage of both levels from synthesis. The figures of place-14,
tree-18, eco-9, trim-7, diodes-4, nets-1 and trim2-1 came out as this
table gives them, and the partition's views equal the committed hand-off
views. Mend-1 tied the pass-result flop's
reset pin high and buffered one partition input, and sign-off's
equivalence check then failed on that flop; mend-2 adds the reset to the
flop's enable.
