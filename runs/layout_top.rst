======================================================
Run record: layout of the top
======================================================

1 Setting
=========

The top is built on the partition's views from its global-route stage
(``build/pnr/vbf_partition/views-grt``), so that it can start while the
partition is routed in detail. The partition's clock pins carry the
insertion delay of its own trees in those views (``min_clock_tree_path``
2.48 ns and ``max_clock_tree_path`` 3.05 ns on ``clk_core`` at the slow
corner), and the top's tree builder reached the partitions' clock pins about
that much earlier than the top's own registers.

2 Clock tree
============

The first tree run repaired hold with the partition's margin of 0.25 ns.
It inserted 5,946 hold buffers, and detailed placement then failed in the
voxel and partial FIFOs (DPL-0036, 398 cells unplaced). The top now keeps a
margin of 0.1 ns, which took 412 cells (6,728 um2), and leaves the rest to
the routed database. The resizer counts the partitions as used area, so its
limit for the top is the whole core.

The next table gives the top's timing at each step, from the stage logs.

====================  ==========  ==========  =========  ============
step                  setup WNS   setup TNS   hold WNS   parasitics
====================  ==========  ==========  =========  ============
place                 -0.014 ns   -0.014 ns   not timed  placement
tree, after repair    -0.340 ns   -0.659 ns   +0.100 ns  placement
global route          -1.884 ns   -6.321 ns   -0.396 ns  global route
====================  ==========  ==========  =========  ============

The worst path before repair at the tree stage ran from ``voxel_tready``
through the voxel FIFO's pop logic to its head register, with 4.0 ns of the
period given to the outside::

   voxel_tready (in) ... u_voxel_fifo/head_data[1]$_DFFE_PP_/D    -1.294   slack (VIOLATED)

3 Global routing
================

With the partition's layer adjustments, global routing of the top did not
converge. Each overflow iteration took more than a minute, so the run was
stopped after 15 iterations with congestion allowed
(``build/pnr/vbf_top/logs/grt.log``)::

   Metal2          107903         98561           91.34%             2 /  4 / 20540
   Metal3          188924        213738          113.13%             6 /  1 / 53460
   Metal4          263299        124880           47.43%             2 /  6 / 7368
   Metal5          316065        250221           79.17%             5 /  1 / 10653
   Total           876191        687400           78.45%            15 / 12 / 92021

Most of the overflow lies in tiles of no capacity over the partitions,
which their abstracts block on Metal1 to Metal5, so the spine and the
channel could not hold the top's wires. Of the nets that the congestion
report names, ``raw_out_data`` is by far the most frequent. The raw-capture
bus should have its second flop stage at the east edge, but timing-driven
placement had put both stages in the west half of the spine (the east
stage's flops near x = 780 to 1,230 um), so all 128 output nets crossed the
3.6 mm spine. The top's own logic also fills 58% of the spine, against the
35% of the plan.

4 Raw-capture stages at their edges
===================================

The place stage now fixes both raw-capture stages in columns along their
own edges before global placement. Placement timing improved from -0.014 ns
to +0.187 ns, and the tree stage ended at -0.364 ns setup and +0.100 ns hold
with 588 hold cells. Global routing, again stopped after 15 iterations,
overflowed less but still far too much::

   Metal2          107903         88407           81.93%             1 /  3 / 13026
   Metal3          188924        197330          104.45%             6 /  2 / 40276
   Metal4          263299        112723           42.81%             1 /  6 / 3580
   Metal5          316065        243054           76.90%             5 /  1 / 8465
   Total           876191        641514           73.22%            13 / 12 / 65347

Of the overflow listed in the congestion report, 85% lies in tiles of no
capacity over the partitions. The nets named most often are now the seed
bus to the four partitions (``seed_data``) and the raw-capture hop between
the two stages (``raw_mid_data``), which the plan runs along the spine.

5 Global-route capacity and the table
======================================

Global routing of the same tree (``cts.odb`` of grt-2) was run again with
the top's own layer cuts: Metal2 50%, Metal3 15%, Metal4 15% and Metal5 10%,
in place of the partition's 65%, 50%, 15% and 15%. It stopped after the same
15 iterations with 9,317 overflows in place of 65,347 (experiment outside
the flow, ``/var/cache/ribes-vbf/exp/top_grt``)::

   Metal2          153758         92265           60.01%             1 /  3 / 1390
   Metal3          325204        238569           73.36%             6 /  1 / 5434
   Metal4          263299         67804           25.75%             1 /  4 / 843
   Metal5          338818        204780           60.44%             5 /  1 / 1650
   Total          1081079        603418           55.82%            13 /  9 / 9317

Of those overflows, 7,081 were horizontal and 6,187 lay in tiles of no
capacity; 96% lay between x = 1,200 and 2,000 um, where the geometry table
(784 x 64 um, halo 10 um) stands in the middle of the spine's height and the
seed engine, sequencer and APB registers crowd round it. The nets named most
were the seed bus (4,659 times) and the raw-capture hop (2,227). The top's
global-route and ECO stages now use those cuts.

Three placements were then tried on the partition's new views, each judged
at global routing (15 iterations, congestion allowed); the committed one
stopped in the tree stage (section 6):

========================================================  ===========  =========  ========
placement                                                 tree setup   demand     overflow
========================================================  ===========  =========  ========
table south (MX), routability only, density 0.85          -2.732 ns    636,018    19,696
the same at density 0.80, one free site beside each cell  -1.688 ns    861,629    100,379
table in the middle, timing-driven, 0.85 (committed)      stopped      -          -
========================================================  ===========  =========  ========

The first moved table also made the second timing-driven pass of global
placement diverge (wire length from 3 m to over 100 m, overflow back up from
0.19 to 0.96 within 6,000 iterations), so those two runs were placed for
routability alone. With the free sites, the top's logic spread along the
whole spine and down the channel, and the demand rose by a third. The
worst path after the tree in both runs ran through the cross-partition sum
into ``u_cross_sum/west[12]``: repair strung up to 30 x1 rebuffer cells on
it, and the tree stage now removes chains of them and repairs again (the
second run, -1.688 ns, where repair built a shorter chain again). The rest of that path is the hop of
the west partitions' sums to the east end of the spine (three wire buffers,
about 0.9 ns) behind an adder, which the RTL does not register on the way.

6 What is open
==============

The committed flow places the top with the table in the middle and
timing-driven placement at a density of 0.85 (place-6, -0.007 ns at
placement). Its tree stage stopped with DPL-0036: the tree's buffers could
not be legalized among the voxel FIFO's flops at the east end, which that
density packs tight. So no global route of the committed flow exists on the
partition's current views; the best one measured is the 9,317 of section 5,
on the earlier placement. The spine carries about twice the logic of the
plan, and the routes that overflow are the long buses through its middle.
Left to try: registering the west partitions' sums on their way east, a
placement region that keeps the FIFOs below the density that the tree
needs, and a taller spine, which moves the outline off the 1.6:1 ratio. The
top is not routed in detail and has no GDS, so it was not signed off.

7 The spine's capacity
======================

Two changes to the place stage were tried on the same partition views
(global-route views of final-4), outside the committed flow.

With one free site on each side of every FIFO cell (11,153 cells of the voxel
and partial FIFOs) to leave room for the tree, detailed placement already
failed in the place stage (DPL-0036, voxel FIFO flops and one raw-capture
flop at the east edge). Global placement's own figures show why
(``place.log`` of that run)::

   Placed Cell Area            999438.9293
   Available Free Area         1039507.8624
   Minimum Feasible Density        0.6400 (cell_area / free_area)
   Total routability artificial inflation: 312847.29 (+47.53%)

The top's cells take 64% of the free area of the spine and the channel
(59.21% at global placement without the padding), and the routability
mode then inflates them by 48%, to 96% of the free area, so the density
target of 0.85 cannot hold and the cells pile up where timing pulls them:
at the east edge, where the FIFOs meet the voxel and partial ports. The
padding is not in the flow.

The second change fixes the cross-partition sum's west and east registers
(27 flops each) in blocks between their two partitions' sum pins, at
(912.0, 1,141.56) um and (2,769.12, 1,141.56) um, so that the adder sits at
the pins and the register's output has a full cycle to the east end. With it, the place stage ended at -0.021 ns (worst path in the seed
engine's multiplier, none through the sum), but the tree stage stopped
again with DPL-0036 on 18 voxel-FIFO flops, right after the tree and before
any repair. Neither change is in the flow.

Both runs point at one cause: the spine and channel are too small for the
top's logic. Of the two ways out, a taller spine moves the outline off the
1.6:1 ratio that the specification (section 8.2) derives it from, and less
logic in the spine needs RTL changes to the FIFOs, which the specification
makes 32 entries of flops. Neither was made in this pass.

8 A spine of 120 rows and the east bay
======================================

The spine now has 120 rows (453.60 um) in place of 83, and the 1.6:1 ratio
gives the width, which leaves a bay of 228.48 um at the east end beside the
east partitions (specification, section 8.2). The outline is 3,882.72 x
2,426.76 um. The east column's TopMetal1 stripes continue over the bay at
their pitch (27 in place of 24), the raw-capture columns are kept to the
spine's rows, and global placement runs at a density of 0.65.

The next table compares the runs on the partition's global-route views.

=====================================  =====================  ==========================
figure                                 spine of 83 rows       spine of 120 rows
=====================================  =====================  ==========================
utilization at global placement        58.42%                 29.77%
setup after placement                  -0.007 ns (place-6)    +0.080 ns (place-9)
tree stage                             DPL-0036               -0.365 ns, 289 hold cells
global-route overflow, before repair   9,317 at best          295
global-route overflow, after repair    -                      303
=====================================  =====================  ==========================

The worst paths after the tree were the partitions' scan outputs to the
top's scan_out ports in functional mode (-0.365 ns); after repair at global
routing they were voxel_tready to the voxel FIFO (-0.201 ns). Hold at global
routing was -0.718 ns on scan hops inside the APB registers, which the ECO
repairs on extracted wires.

Of the 303 overflows, 179 lie on tiles of no capacity, and all but a few lie
where the north channel meets the spine (x from 1,600 to 2,000 um, y from
1,400 to 1,600 um), on APB and clock nets. Three changes were needed on the
way:

- The repair at global routing used an incremental route, which could not
  end with those overflows and stopped with GRT-0232 after 35 minutes. The
  top now repairs on the first route's wires and is routed again from the
  start (four minutes).
- Antenna repair routes its nets incrementally as well, and in the top that
  route had not ended after 25 minutes, with two congestion iterations as
  with fifteen. The top's global-route stage now leaves diodes out, and its
  ECO puts one beside each gate that breaks the rule on the routed database
  before it routes again.
- Full capacity in the channel and its mouth by region adjustments
  (grt-10) made the router's totals meaningless and raised the overflow to
  1,952, so it was dropped.

Detailed routing then stopped in pin access: "No access point for
u_part_ne/clk_core" and the same on u_part_se (DRT-0073). Moving the east
partitions by -5.76 to +0.96 um, disconnecting their clock pins (the error
moved to clk_ingest) or via access inside the pins did not help, and with
the east partitions mirrored the west ones failed too. The cause is the
partition's abstract: ``write_abstract_lef -bloat_occupied_layers`` draws
each layer's obstruction 0.63 um past the outline, over the pins. With the
obstructions clipped to the outline, pin access passed on all four
partitions (floorplan of the same top, scratch run). The abstract stage now
clips them, which changes the views and reruns the top from its floorplan.

On the clipped views the top was built again from its floorplan. The next
table gives the stages (place-10, tree-10, grt-11).

=====================================  ====================
figure                                 value
=====================================  ====================
setup after placement                  +0.000 ns
tree stage setup, hold                 -0.353 ns, +0.100 ns
hold cells                             322 (5,258 um2)
global routing, setup after repair     -0.013 ns
global routing, hold                   -0.522 ns
overflow before and after repair       435, 441
=====================================  ====================

Pin access then passed on all four partitions, and detailed routing ran:
6,822 violations after the first iteration, 159 after the fifth and 84 after
the tenth (route-10, stopped at the end of its session).

9 The top's first ECO (route-11, eco-1)
=======================================

The route stage after grt-11 ended after 6,127 s of detailed routing with
16 violations (route-11). Extracted, it read -1.422 ns of setup and
-0.286 ns of hold. The ECO then put 250 diodes beside gates that break the
antenna rule, buffered 167 ports and 143 macro outputs with far loads,
repaired setup and hold on the extracted wires, and routed every signal net
again from a fresh global route.

Three faults of the ECO script showed in the top only, and each was fixed
in its top branch:

- insert_buffer refused a table input whose net also fed a hold cell kept
  as dont-touch (RSZ-3006). The kept cells are released before those delay
  cells are placed.
- repair_design stopped the same way on a port net into a kept hold cell.
  The nets into kept cells are kept as well.
- After the shift-mode repair, the scan inputs kept the shift budget of
  10 ns against every clock, since unset_input_delay without -clock
  removes only unclocked delays and a delay with a reference pin cannot be
  removed. They read -7.458 ns at global routing. Their functional setup is
  now left out of the later repairs. The partition's ECO carries the same
  stale delays, which its sign-off did not see, since it reads its own
  constraints.

The next table gives the ECO's steps.

=====================================  ================================
figure                                 value
=====================================  ================================
route-11, extracted                    setup -1.422 ns, hold -0.286 ns
fresh global route, before repair      setup -0.119 ns, hold -0.620 ns
after repair at global routing         setup +0.184 ns, hold -0.687 ns
overflow, first and second route       582, 598
delay cells before the table           1
=====================================  ================================

The ECO's detailed route went from 22,257 violations after its first
iteration to 30 by its 18th and was still in its last iteration (the 64th,
stubborn tiles), which had stood at 40% of its tiles for over 35 minutes,
when this record was written, so the ECO, patch and final stages of the top
have not ended and no sign-off run of the top exists. Hold at global
routing (-0.687 ns) is read with global-route wires; at grt-11 that reading
was 0.24 ns worse than the extracted one, but the ECO has no hold repair
after its reroute, so hold misses on the extracted top are likely.

10 The top's second ECO and the hold stage (eco-2, hold-1)
==========================================================

The ECO's detailed route now stops after its 24th iteration, since eco-1
reached 26 violations by its 21st and then swung between 26 and 47 until
its 64th. Eco-2 ran the same ECO to that bound (5,029 s, 68 minutes of it
in detailed routing) and ended with 26 violations, all of them shorts with the
obstruction of ``u_part_ne`` where the north channel meets the spine (x from
1,857 to 1,938 um, y from 1,440 to 1,570 um): ``u_sequencer/net20174`` (8),
``delaynet_2_clk_core`` (8), ``u_sequencer/net20187`` (6) and ``irq`` (4).
These are the tiles of no capacity that the global route overflows
(section 8); the router sends those nets across the partition's corner.

The ECO's closing report read setup +0.391 ns and hold -0.206 ns. That
session had read the shift constraints before the functional ones (section
9), and the same database, read fresh with the functional constraints
alone, missed setup by 0.350 ns (28 endpoints, the worst at
``u_apb_regs/weight[70]``), with the same hold.

Eco-2's database went through the patch and final stages outside the flow
(scratch, no hold stage) and through ``signoff run --only`` with all
layout, logic and timing checks but drc (scratch configuration naming that
database). Fourteen checks passed: placement, structure, grid, crossings,
equiv, macros, parasitics, corners, constrained, clocks, exceptions, sdc,
power and ir. Six failed:

- routing: 31 shorts with ``u_part_ne`` on Metal2 to Metal5, from the four
  nets above.
- antenna: 143 nets over the rule, the worst a port net into a hold cell
  of ``u_apb_regs`` at a ratio of 1,027 (limit 200). The ECO's diodes were
  placed for the wires of route-11, and its reroute left other nets over
  the rule.
- electrical: 96 ports met flops with no buffer between (``ingest_tdata``,
  ``raw_out_data`` and others), since the ECO had let a flop pass as a
  port's load; slew at the slow corner on ten pins of the ingest reset
  synchronizer (2.858 ns, limit 2.507); one wire buffer at 319.1 fF (limit
  300); and the table's ``A_DIN[17]`` at 0.506 ns (typical, limit 0.476).
- slack: setup -0.098 ns at slow (``apb_paddr[5]`` to
  ``u_apb_regs/weight[70]``, 15 endpoints) and hold -0.186 ns at fast (34
  endpoints, the worst a scan hop from the table's read register into the
  seed engine), in both modes.
- lvs: every TopMetal1 stripe of the top's grid was missing from the GDS
  (96 pieces), so VDD and VSS read in three pieces each; and 596 faults at
  the edge of ``u_part_ne``, from the same shorts. The top's database held
  four empty special wires, which the DEF carries as a bare ``+ ROUTED``;
  KLayout's reader then left out the wires that followed, the stripes
  among them. With those lines removed from the same DEF, the stripes were
  in the GDS (scratch stream). The final stage now drops empty special
  wires before it writes the database and the DEF.
- rtl: 33 of 6,074 registers' next states differ from the RTL, all of them
  ``u_seed_engine.mul_a_q`` and ``mul_b_q``, with two bits of
  ``u_multiplier.low_q`` undecided. Synthesis merged four pairs of operand
  select registers whose next states are equal by construction:
  ``select_b_q[B_Z0]`` into ``select_a_q[A_Z0]``, ``select_b_q[B_DEPTHS]``
  into ``select_a_q[A_DZ]``, ``select_a_q[A_TX]`` into
  ``select_b_q[B_EX]`` and ``select_a_q[A_TY]`` into ``select_b_q[B_EY]``
  (build/synth/vbf_top/netlist.v has no flop for the four). The check pairs
  registers by name, so the operand registers' next states read the four
  as free inputs. The netlist itself is sound (equiv passes against the
  synthesized netlist, and the bench passes on it), but the check fails
  until the RTL keeps one register for each pair, which needs a new
  synthesis and layout of the top.

The scan shift simulation passed on that routed netlist (``make
scan-sim-top`` with its final netlist, every chain, 309 s).

The hold stage (``flow/pnr/hold.tcl``), between the ECO and the patch,
answers the timing, port and antenna faults. On the ECO's database, read
fresh and extracted, it repairs slew, capacitance and setup (margin
0.15 ns) as the ECO does, buffers every port whose net meets a flop or
logic, repairs hold with a margin of 0.10 ns, and routes every net again.
After the detailed route it puts diodes beside the gates that break the
antenna rule and routes them in the same session, in up to two rounds.
Three findings of scratch runs on route-11 and eco-2 shaped it:

- Global-route wires read hold far worse than extracted ones: route-11,
  repaired to +0.102 ns on its extracted wires, read -0.752 ns on a fresh
  global route. Hold is therefore judged and repaired only on extracted
  wires.
- The detailed router cannot read back every wire that it wrote. Asked to
  route only the nets on changed cells, it stopped on 18 untouched nets
  with "unsupported non-orthogonal wire" (DRT-1010), each a net whose wire
  ends a path at an extended point and goes on with another path; the
  database holds no such segment. With every such net cleared as well, its
  first iteration counted 169,169 violations by half of its tiles. From
  the same database written as DEF and read again the wires stood (1,758
  violations after the first iteration with 636 nets cleared, 55 after the
  third), but the SPEF extracted from that copy matched no hierarchical
  name (``u_apb_regs/_3970_``: STA-1648, STA-1650), and setup read
  +0.350 ns in place of -1.422 ns. The stage therefore routes every net
  again, as the ECO does, and its antenna diodes are routed in the session
  that routed the rest.
- repair_timing crashed in the global router's callback on its first
  resize (signal 11 in ``GlobalRouter::addDirtyNet``) unless repair_design
  had run before it in the session.

Hold-1 ran the stage on eco-2 (8 threads). Read fresh, eco-2 gave setup
-0.350 ns and hold -0.206 ns. Repair of slew and capacitance added 116
buffers on 351 nets (487 slew misses), setup repair reached +0.291 ns, and
hold repair added 169 delay cells; with the 96 port buffers the stage added
381 cells (4,625 um2). The detailed route took 4,472 s and ended with 4
violations, all shorts with ``u_part_ne`` at the channel mouth (``irq`` and
``u_sequencer/net20174``), against 26 for eco-2. Extracted with the flow's
nominal rules, the routed stage read setup -0.205 ns and hold -0.006 ns;
the final stage, after metal fill, read setup -0.544 ns (final-11 to
final-13 alike).

The antenna rounds did not work. Each round put 147 diodes beside the gates
of 142 nets and routed in the same session, but the router wired none of
them: the ratios stood unchanged to the second decimal, and the stage's own
violation count rose from 4 to 12 (the same four shorts, reported once per
route). Sign-off of that final database (final-11) found the 142 nets open
at their diodes (partial parasitics). The patch stage then took the hold
stage's diodes out again, and the nets were whole (final-12); but where two
of the bare gaps met across a row, the drc run found an NWell notch of
0.48 um (NW.b at 1,808.4 um, 2,407.5 um, in the first of its decks, after
which that run was stopped). The patch stage now puts fillers in the
diodes' sites (588 fillers for 294 diodes), which gives final-13. The
antenna rounds are still in the hold stage and cost two short routes. Repairing the antenna rule on the
top is open: the global router's incremental mode does not end in the top,
a later session's detailed router cannot read the wires, and diodes placed
before the reroute (the ECO's 250) leave other nets over the rule after it.

11 Sign-off of the top (final-13)
=================================

``signoff run signoff/vbf_top.toml --only`` with every layout, logic and
timing check but drc (``build/signoff/vbf_top``), and drc alone
(``build/signoff/vbf_top_drc``), on final-13. The same run on final-12 gave
the same result in every check (runs/signoff_top.rst gives the excerpts):

=============  ====================================================================
check          result on final-13
=============  ====================================================================
pass           size, placement, structure, grid, crossings, equiv, macros,
               parasitics, corners, clocks, constrained, exceptions, sdc,
               gatesim (final netlist too), power (154.28 mW at typical, the four
               partitions at 24.15 mW each from their own run), ir, levels
routing        4 shorts of ``irq`` (Metal2) and ``u_sequencer/net20174``
               (Metal3) with the obstruction of ``u_part_ne`` at the channel mouth
lvs            231 faults at the edge of ``u_part_ne`` from the same wires;
               the GDS's wires, the supply nets and the ports pass
antenna        142 nets over the rule, the worst at a ratio of 1,020
slack          setup -0.659 ns (slow, func, ``scan_in[5]`` into
               ``u_part_ne/scan_in[1]``, 3 endpoints) and -0.532 ns on outputs
               (``u_part_sw/scan_out[2]`` to ``scan_out[10]``, 4 endpoints);
               hold -0.105 ns at fast in both modes (``apb_pwdata[30]`` to
               ``u_apb_regs/table_wdata[30]``, 12 endpoints)
electrical     slew on 10 pins at slow (the table's ``A_DIN[15]`` at 0.968 ns,
               limit 0.595; the ingest reset synchronizer at 2.712 ns, limit
               2.507); capacitance on 7 pins (341.2 fF, limit 300)
rtl            33 registers differ, from the four merged select registers above
drc            in a run of its own; see the README
=============  ====================================================================

Of the setup misses at slow, all but one are the scan ports' functional
paths; the other is ``voxel_tready`` into the voxel FIFO at -0.007 ns
(``build/signoff/vbf_top/timing/func/slow_1p08V_125C/setup.rpt``). Setup
from the scan inputs was
left out of the repairs after the ECO's first (section 9), and the scan
outputs met +0.291 ns in the hold stage before its reroute and the final
stage's metal fill.

Flat timing (``make flat-timing`` on the netlists and SPEF files of the two
sign-off runs, final-13 and final-10) reads setup -1.192 ns at the slow
corner (50 endpoints; the worst the same functional scan path into
``u_part_ne``, through two wire buffers with 1.07 ns of slew) and hold
-0.215 ns at the fast corner (139 endpoints); across partition edges, the
worst hold is +0.113 ns and the worst setup the same scan path. The
sign-off run times the partitions by their views and read -0.659 ns on
that path.

The project's port-register script on final-13 (``make port-clocks
STAGE=final PORT_LEVELS=vbf_top``) fails at both corners: 129 port
registers of clk_core lie outside 300 ps of the mean, the farthest 631.0 ps
at slow and 466.0 ps at fast (clk_ingest 327.1 ps, clk_apb 461.3 ps at
slow), and the table's read clock arrives up to 2,210 ps before its first
capture register at slow. Sign-off's clocks check passes on the same
database; why the two differ was not examined. The scan shift simulation
passes on final-13's netlist (``make scan-sim-top``, every chain, 366 s).

12 Channels kept free, ECO rounds (place-11 onwards)
=====================================================

Three findings on final-13 set the next layout of the top:

- The drc run of final-13 (``signoff run --only drc``, its own ``--out``,
  5,809 s) ended with 3 of 7 items passed. Metal2 and Metal3 spacing (14
  M2.b, 1 M3.b) failed at the four shorts of the channel mouth. Metal5
  spacing (13 M5.b, 13 M5.e) failed along the edges of the partitions that
  face the spine: the partition's layout has supply vias that stand 0.31 um
  past its outline on Metal5 (its GDS reaches 0.145 um past it on Metal2 and
  Metal4, 0.63 um on TopMetal1), which the abstract, clipped to the outline
  (section 8), does not show, and the top's Metal5 wires ran 0.01 um from
  them.
- The rtl check failed on four operand-select registers of the seed engine
  that synthesis had merged (section 10). The RTL now keeps one register
  for each pair, and the check passes on the new netlist (``signoff run
  --only rtl`` on the database of grt-12, a scratch configuration: 19,288
  compare points, two of them over 20,000 random cycles).
- Global placement had filled the north channel with 189 cells of the APB
  registers and the sequencer (place-10), and the global route overflowed
  where the channel meets the spine. A soft placement blockage now covers
  each channel (floorplan stage).

The next table gives the stages from the new synthesis.

=====================================  ====================================
figure                                 value
=====================================  ====================================
cells in the north channel             9 (189 in place-10)
utilization at global placement        29.74% (place-11)
setup after placement                  -0.027 ns (place-11)
tree stage setup, hold                 -0.393 ns, +0.100 ns (tree-11)
hold cells of the tree stage           339 (5,536 um2)
first global route, overflow           0 (435 in grt-11)
global routing after repair            setup +0.083 ns, hold -0.143 ns
detailed routing                       0 violations, 2,690 s (route-12)
antenna nets after detailed routing    263
route-12 extracted (nominal)           setup -1.051 ns, hold -0.028 ns
=====================================  ====================================

With the mouth clear, the two faults that had shaped the ECO and hold
stages went away (scratch sessions):

- On grt-12, an incremental round of the global router (repair_design and
  setup repair between ``-start_incremental`` and ``-end_incremental``)
  ended in 344 s, and ``repair_antennas`` ended in 164 s, leaving 4 of 242
  nets over the rule on global-route wires.
- On route-12 read in a new session, 40 buffers on random nets (149 nets
  cleared, with the cells that legalization moved) routed in 510 s of
  detailed routing, to no violation in its third iteration, with no
  DRT-1010. The router's failure to read back the top's wires (section 10)
  came with the wires through the corner of ``u_part_ne``.

Route-12 also holds the router's own RECT patches, which the patch stage
could not read through the Python binding; it now reads their offsets from
the wire's raw encoding, and on the partition its output is the same
database byte for byte.

The ECO and hold stages of the top are now two rounds of one script
(``flow/pnr/eco_round.tcl``). Each reads the routed wires, extracts them,
buffers every port that meets logic and each far macro output, repairs
slew and capacitance (with the test-mode net's case lifted, since its
slew had gone unseen), setup with a margin of 0.30 ns (scan inputs
included) and hold with a margin of 0.15 ns, puts a delay cell at each
endpoint left under that margin, and routes again: the first round every
net from a fresh global route, the second only the nets on changed cells.
Each then repairs the antenna rule with ``repair_antennas`` in its own
session. A Metal5 obstruction of 0.35 um along each partition edge that
faces the spine keeps the top's wires clear of the partitions' vias.

- Eco-3 (hold margin 0.20 ns, both rounds incremental) added 3,052 delay
  cells and 4,827 cells in all and moved 9,164 more; the incremental global
  route of their 17,989 nets had not ended after 15 minutes, and the run
  was stopped. The first round now routes afresh, with a margin of
  0.15 ns.
- Eco-4 (margin 0.15 ns): 329 delay cells, 2,104 new cells (21,278 um2);
  setup +0.170 ns and hold +0.150 ns before the reroute. The fresh global
  route overflowed twice, and detailed routing reached no violation in
  2,027 s. Then ``repair_antennas`` put 445 diodes on 234 nets, and the
  detailed router refused its guides as congested (DRT-0352), which ended
  the stage. Antenna repair now allows congestion, and the stage writes
  the routed database before it.

Eco-5 ran the same stage with that change (8 threads, 4,701 s). The first
reading and repair were eco-4's (the runs repeat exactly): 258 port
buffers, 139 macro outputs buffered, setup +0.170 ns and hold +0.150 ns
before the reroute, and no violation after 1,955 s of detailed routing.
Antenna repair took three rounds: 234 nets (445 diodes, 1,091 s), 17 (855
s) and 1 (519 s), leaving none; each round costs a full pass of the
detailed router over the top. Read fresh in the next stage, eco-5 gave
setup +0.100 ns and hold -0.015 ns (one endpoint) at nominal extraction.

The second round (hold-2, incremental, on eco-5) repaired setup to
+0.305 ns and hold to +0.150 ns with 310 new cells (62 delay cells,
3,032 um2) and 1,923 changed cells, cleared 3,193 nets, and then stopped
in the detailed router: it could not read back 17 wires that eco-5's
router had written, each a segment that changes both coordinates at a
port on the die's edge (``raw_out_data[48]``, ``voxel_tdata[17]``,
``apb_prdata[13]``) or at a partition pin on the spine edge
(``net23392``, ``net20386``), "unsupported non-orthogonal wire"
(DRT-1010). Route-12 had held no such wire; the ports of eco-5 have buffers
of their own beside them. The top's chain therefore goes from the ECO to
the patch stage, and hold-2's repair is not in the layout.

The patch stage on eco-5 found no piece under the minimum area (the
router's own patches, 72,462 of them, now stand in the wires) and filled
17 open corners and 4 notches; the final stage then gave final-14 (setup
+0.100 ns, hold -0.015 ns at nominal extraction, no metal-fill change to
timing). Sign-off of final-14 (runs/signoff_top.rst) passes 20 checks:
the channel mouth's shorts, the LVS faults at ``u_part_ne``, the antenna
nets and the rtl check's merged registers are gone. Open are:

- slack: setup -0.215 ns at slow inside the seed engine (two wire
  buffers of x1 on the way, 2 endpoints) and hold -0.004 ns at fast on
  one scan input, both moved by the ECO's reroute after its repair;
- electrical: slew on 16 pins (worst 3.528 ns, limit 2.507),
  capacitance on 18 (a port buffer at 773.8 fF, limit 600) and one
  fanout of 10; sign-off counts the 445 antenna diodes as capacitance,
  and the repair came before them;
- routing: 9,860 pieces under the minimum area on Metal2 to Metal4. The
  final stage's extraction took every RECT patch out of the top's wires
  (72,462 in patch.odb, none in final.odb), while the partition's patches,
  which the patch stage writes, stood through it (44,854 before and
  after). The final stage now writes the top before extraction.

Flat timing on final-14 with final-10 reads setup -1.088 ns at slow (the
worst ``scan_in[4]`` into the reset synchronizer at the head of a chain
of ``u_part_ne``) and hold -0.042 ns at fast (17 endpoints); across
partition edges hold is +0.301 ns. The scan shift simulation passes on
final-14's netlist (every chain, 411 s).

The final stage now writes the top before extraction (final-15): its
database holds all 72,462 patches, and sign-off's routing check passes on
it with no fault left.

13 Second ECO round and trim (eco2, trim, final-16)
===================================================

Final-15 passed routing, drc and lvs (runs/signoff_top.rst, sections 6
and 7); slack and electrical stayed open. The top's chain is now ECO
(eco-5, unchanged) -> second round (``eco_round.tcl`` with ECO_SOURCE
eco, ECO_TARGET eco2) -> trim (``eco_trim.tcl``) -> patch -> final.

Three causes were found on the way, each from a run's own figures:

- Extraction in the session that routes. OpenRCX orders each net's wires
  into one path. The final stage's extraction had dropped all 72,462
  RECT patches this way, and hold-2, which extracted in its session
  before routing, stopped on DRT-1010. The later rounds now extract in an
  OpenROAD session of their own (``extract_apart``) and read the SPEF
  back; no later round stopped on DRT-1010 (eco2-1 to eco2-4, trim).
- Corner scaling. The flow read one nominal SPEF at every corner. Read
  at the slow corner with 12% more capacitance and at the fast corner
  with 12% less (the SPEF's C_UNIT), as sign-off times, eco-5's database
  gave setup -0.215 ns and hold -0.004 ns, sign-off's figures on final-14
  to the picosecond, where the nominal reading had given +0.100 and
  -0.015 ns.
- New nets without wires. A repair on SPEF parasitics times each net it
  makes with no wire at all ("EST-0027 no estimated parasitics. Using
  wire load models."). It therefore put x1 wire buffers on long nets:
  eco2-3 routed such buffers on the scan-input nets and read setup
  -1.844 ns (``scan_in[12]`` into ``u_part_se``, two x1 buffers driving
  0.29 and 0.33 pF with 1.8 to 2.1 ns of slew). Eco-5's repair ran the
  same way, which fits final-14's capacitance misses on the ECO's
  ``wire*`` buffers; they were not traced one by one.

Runs (8 threads each unless noted):

- eco2-1: repair on the scaled SPEF (repair_design, then setup margin
  0.10 ns and hold margin 0.05 ns): setup +0.106 ns, hold +0.054 ns, 326
  new cells and 1,123 changed (unchanged cells locked during
  legalization). Incremental routing of the 1,871 nets on changed cells,
  the rest keeping their wires: the detailed router had 27,163
  violations after its first pass and 3,297 after its sixth, falling by
  4% a pass. Stopped.
- eco2-2: the same repair; the incremental global route reported a total
  overflow of 12,687 (10,367 on Metal3) for its 1,037 rerouted nets.
  Stopped before detailed routing.
- eco2-3: every signal net routed afresh (global overflow 3; detailed
  routing to no violation in 1,903 s; antenna round 1: 114 nets). Read
  in a scratch session on its routed database: setup -1.844 ns, hold
  +0.032 ns, with the new x1 buffers overloaded. Stopped.
- eco2-4 (the flow's eco2): after the SPEF repair, every net is held to
  slew, capacitance and fanout once more on placement estimates, which
  give the new nets wires. 861 new cells (15,716 um2: 541 x8, 28 x4, 232
  x2 and 59 x1 buffers, one delay cell) and 1,699 changed. Fresh route:
  overflow 3, no violation after 1,827 s of detailed routing, antenna
  rounds of 105 and 7 nets (576 s, 426 s) to none. Read on its database:
  setup -0.273 ns (scan inputs into the partitions, through the x8
  buffers that the second repair added), hold +0.064 ns; over the
  Liberty limits were 13 slew, 2 capacitance and 10 fanout pins (the
  last counted with antenna diodes).
- trim: mends the last violations on eco2's database without any repair
  that times a new net: each driver of a pin over its slew or
  capacitance limit becomes an x8 buffer or gets one at its output, each
  driver over the fanout limit (diodes aside) hands its farthest loads to
  an x4 buffer, setup is repaired by sizing and pin swaps alone, and hold
  endpoints under 0.03 ns get a delay cell. Only the nets on changed
  cells are routed again (incremental global and detailed routing).
  Trim-1 (scratch, on eco2's database before its antenna rounds, 4
  threads): 17 cells changed, 31 nets rerouted, global overflow 0,
  detailed routing to no violation in 691 s. Trim-2 stopped on a fanout
  line of report_check_types with no slack, which the parser did not
  know. Trim-3: 27 cells changed (12 new, 192 um2), 42 nets rerouted, no
  violation after 504 s, no antenna net; read on its database: setup
  +0.059 ns, hold +0.065 ns, and one fanout of 10 on the buffer that
  took a net's loads with seven antenna diodes among them. The fanout
  count now leaves the diodes out (trim-4).

Trim-4 (the flow's trim): 13 slew, 2 capacitance and 10 fanout pins over
their limits on eco2's database; 4 buffers resized to x8, 2 x8 buffers
added at drivers, 6 drivers split (the other 4 fanout pins were over the
limit only with their antenna diodes), 11 cells upsized and 2 pin swaps
for setup, no hold endpoint under 0.03 ns: 23 cells changed (8 new,
134 um2), 38 nets rerouted. Incremental global route without overflow,
no violation after 420 s of detailed routing, no antenna net. Read on its
database: setup +0.059 ns, hold +0.063 ns, and no pin over the slew or
capacitance limit; the six fanout lines left each count antenna diodes.

The patch stage on trim-4 found no piece under the minimum area and
filled 19 open corners on Metal2; the final stage gave final-16 (setup
+0.244 ns and hold +0.058 ns at nominal extraction). Its sign-off is in
runs/signoff_top.rst, section 8. On final-16, ``make scan-sim-top``
passes (every chain, 209 s), ``make port-clocks`` fails at the slow
corner (clk_core 313.6 ps from the mean, 22 registers outside the bar of
300 ps; clk_ingest 350.0 ps) and passes at the fast one, and ``make
flat-timing`` with final-10 reads setup -0.232 ns at slow (50 endpoints,
scan inputs through the partitions' scan-input pins) and hold -0.054 ns
at fast (38 endpoints); across partition edges hold is +0.345 ns.
