# Ribes-VBF

Ribes-VBF is the volume beamformer of an intracardiac echo console. It stores
the RF traces of the transmit-receive pairs of a pass and sums them, delayed
to a sixteenth of a sample and weighted, into a cone of rays at one voxel per
core cycle, adding each pass to the partial voxel of the previous one. It is
implemented in IHP SG13G2 at 102.4 MHz as four hardened partitions of three
pair channels each under a top with ingest, sequencer, geometry table, APB
registers and the cross-partition sum. A synthesized sky130 build at 76.8 MHz
is kept as the reference.

![Routed partition](runs/vbf_partition_final.png)

The routed partition (final-10, the picture that the final stage writes,
scaled to 1,000 pixels): three trace banks in the corners, their read edges
on the central band, legs in the column and the pins on the south edge.

![Routed top](runs/vbf_top_final.png)

The routed top (final-16, the picture that the final stage writes, scaled
to 1,000 pixels): the four partitions, the spine between them with the
top's logic, the north channel (kept free of logic) and the east bay.

## Status

Both levels are being laid out again with the flow of this commit, which
changes every stage from the floorplan on: the cores stop one site and one
row inside their outlines, chain ends sit by their scan ports, the
partition's views are written at each corner from that corner's
parasitics without a driving cell, the top balances the partitions' clocks
against its own registers, and scan inputs are no longer timed for setup
in the functional mode (specification, sections 6.1 and 7). Until those
runs end, every figure below comes from the layouts final-10 and final-16
of commit `dc68c6f`, signed off as described.

Both levels were signed off at commit `dc68c6f`'s layout. `signoff run
signoff/vbf_partition.toml --record` on the partition's database final-10
ends in SIGNOFF PASS with 28 checks passed (run again on this commit's RTL
with the same figures), and `signoff run signoff/vbf_top.toml --record`
on the top's database final-16 ends in SIGNOFF PASS with 30 checks passed (frozen, rebuilt, faults and record not applicable); both wrote their
rows in runs/signoff.csv. The RTL was frozen at commit `3468353`; it has
changed three times since, each time for a line of a sign-off report
(below). The project's own checks of flat timing across the hierarchy
and of the clock spread at port registers still fail, and so do the kit's
metal density rules, which the sign-off configurations leave out (open
items). `make signoff` from a clean checkout rebuilt both layouts the same
as those signed off (runs/clean_build.rst).

Figures of the partition marked final-10 come from the layout flow of the
commit that carries this README (stage reports; its ECO database is
final-7's, the patch and final stages are of earlier commits whose changes
did not alter its output) and from that sign-off run. The top's figures
come from the runs place-11, tree-11, grt-12, route-12, eco-5, eco2-4,
trim-4 and final-16 of the flow of this commit (runs/layout_top.rst,
sections 12 and 13), from the sign-off run of final-16 (runs/signoff_top.rst,
sections 8 and 9), and from `make flat-timing` (with the platform's
Liberty, from the commit after final-16's), `make scan-sim-top` and `make
port-clocks` on final-16. Coverage and mutant scores of the top come from
that sign-off run; the partition's from its own.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run signoff/vbf_partition.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; the whole run repeated on this commit's RTL with the same figures (runs/signoff.csv unchanged) | sign-off of final-10 |
| partition setup, functional, slow / typical / fast | WNS >= 0 | +0.284 / +2.303 / +2.788 ns | sign-off of final-10 |
| partition hold, functional, slow / typical / fast | WNS >= 0 | +0.373 / +0.230 / +0.123 ns (shift the same) | sign-off of final-10 |
| partition slew and capacitance | Liberty limits | pass | sign-off of final-10 |
| partition routing and DRC | clean | clean (final-8: one Metal2 wire turn) | sign-off of final-10 |
| partition LVS, equivalence, antennas, crossings, clocks, rtl, gate simulation, grid | pass | pass | sign-off of final-10 |
| partition IR drop | 2.0% | 0.102% (VSS), 0.070% (VDD) | sign-off of final-10 |
| partition power | | 24.15 mW at typical, workload run | sign-off of final-10 |
| partition mutants, all and control | 85% and 70% | 29 of 30, 18 of 20 (the same with the run `distance`) | sign-off of final-10; `signoff run --only bench,coverage,mutants,gatesim` with `distance` |
| partition setup and hold, nominal extraction | WNS >= 0 | +0.542 ns, +0.123 ns | final-10 stage report (final-7's ECO) |
| partition port registers, clock arrival | within 300 ps of the mean | clk_core: 3 registers up to 504.3 ps off at the slow corner (fails); 213.9 ps at the fast corner; clk_ingest 19.8 ps | make port-clocks STAGE=final PORT_LEVELS=vbf_partition on final-10 |
| partition minimum-area pieces after routing | 0 | 44,844 found, all patched; 8 open wire turns filled | final-10 reports/patch.txt |
| partition utilization at global placement | 52% | 52.00% | make check-floorplan |
| top utilization at global placement | | 29.74% of the spine, channel and bay | place-11 |
| top setup after placement, after the tree, at global routing | WNS >= 0 | -0.027, -0.393, +0.083 ns | place-11, tree-11, grt-12 |
| top hold after the tree, at global routing | WNS >= 0 | +0.100 ns (339 hold cells, 5,536 um2), -0.143 ns | tree-11, grt-12 |
| top global routing | no overflow | 0 on the first route (435 for grt-11 before the channels were blocked); 2 on the ECO's fresh route, 3 on the second round's, 0 on the trim's incremental route | grt-12, eco-5, eco2-4, trim-4 |
| top detailed routing | clean | 0 violations (route-12, 2,690 s; eco-5, eco2-4 and trim-4, each antenna round too); sign-off's routing check passes | route-12, eco-5, eco2-4, trim-4; sign-off of final-16 |
| top setup and hold on routed wires, flow's extraction | WNS >= 0 | route-12 (nominal): -1.051 ns, -0.028 ns; eco-5 read scaled to the corners: -0.215 ns, -0.004 ns; eco2-4: -0.273 ns, +0.064 ns; trim-4: +0.059 ns, +0.063 ns | stage logs of eco2 and trim |
| top ECO's cells | | eco-5: 2,104 new (21,278 um2: 329 delay cells, 258 port buffers, 139 macro-output buffers), 445 antenna diodes; eco2-4: 861 new (15,716 um2, 541 of them x8 buffers), 190 antenna diodes; trim-4: 8 new (134 um2: 2 x8 drivers' buffers, 6 x4 fanout buffers), 4 buffers resized to x8 and 11 cells upsized for setup | eco-5, eco2-4, trim-4 |
| top sign-off (`signoff run signoff/vbf_top.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass; 15 figures written to runs/signoff.csv | sign-off of final-16 |
| top setup, functional, slow / typical / fast | WNS >= 0 | +0.190 / +2.111 / +3.092 ns (slow: `u_ingest_reset/stage[1]` to the port `ingest_tready`); shift +20.779 ns at slow | sign-off of final-16 |
| top hold, slow / typical / fast, both modes | WNS >= 0 | +0.360 / +0.190 / +0.063 ns (fast: `u_cross_sum/voxel_valid` to `u_sequencer/dty[1]`) | sign-off of final-16 |
| top slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) | sign-off of final-16 |
| metal density, kit's rules (not in the sign-off configurations) | Metal1 to Metal5 >= 35% | fails: partition 25.7% to 33.7%, top 25.6% to 32.9%; TopMetal2 0% (the chip's layer) | `signoff run --only drc` with `density = true` on final-10 and final-16 (runs/density.rst) |
| top drc, lvs, antenna | clean | drc clean (no marker, 4,230 s; density not judged), lvs 11 of 11, antenna clean (final-15 had passed drc and lvs too) | sign-off of final-16 |
| top IR drop, power | 2.0% | 0.153% (1.84 mV); 155.28 mW at typical with the four partitions | sign-off of final-16 |
| flat timing across the hierarchy | WNS >= 0 | setup -0.200 ns at slow (8 endpoints, all port paths: seven scan inputs through the partitions' scan-input pins, worst `scan_in[13]` at -0.134 ns, and `ingest_tready`), hold -0.020 ns at fast (7 endpoints, the top's registers behind input ports); across partition edges hold +0.391 ns, setup leaving the partitions +0.951 ns | make flat-timing on final-16 and final-10, platform Liberty (runs/signoff_top.rst, section 9) |
| top port registers, clock arrival | within 300 ps of the mean | fails at slow: clk_core 313.6 ps (22 registers outside), clk_ingest 350.0 ps; passes at fast (230.2 ps, 231.8 ps) | make port-clocks STAGE=final PORT_LEVELS=vbf_top on final-16 |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| floorplan check of both levels | pass | fails 1 of 41 items: `vbf_top:geometry_table` (table R0 with its middle 2.0 um south of the spine's) | make check-floorplan, on this build and in the clean-checkout run |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 35.5 minutes (2,131 s) beside a layout run of the top, 11 of 11 checks pass | `.ci/run` on a clone of `f01bdc1`, empty HOME |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `f01bdc1`; the top again in its sign-off run of final-16 |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18 (sign-off of final-16 and CI of `f01bdc1`; the same on the RTL before the seed engine's change); 27 and 19 in the draw `--seed 2` before that change | CI; `signoff run --only bench,mutants` with the run `distance` (runs/mutants.rst) |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass on the routed partition (final-10) and the routed top (final-16, 209 s) | make scan-sim-partition, make scan-sim-top |
| no unknown control output after reset | pass | pass, 1,495 samples | make reset-sim |
| sky130 reference, bench on its synthesized netlist | pass | 11 of 11 runs pass | signoff --only gatesim on vbf_sky130 |

RTL changes since the freeze, each for a line of a sign-off report:

- `7e95b30`: the legs' term registers became a packed array. Sign-off's rtl
  check on final-2: "186 of 3001 registers' next states differ from the
  RTL", since the unpacked array was read as a memory numbered from 1 in the
  RTL and from 0 in the netlist.
- `72683af`: only the upper term bits are registered, the lowest being the
  parity of k. Sign-off's rtl check on the placed netlist: "12 registers of
  the RTL have no partner: ...u_leg.term[34], ...u_leg.term[0]", bits that
  hold 1 for good and that synthesis swept. The check then passed on the
  next netlist (`signoff run --only rtl` on its global-route database).
- The seed engine's operand B keeps no select register of its own for Z0,
  the depth count, EX and EY, which always issue with operand A's Z0, DZ,
  TX and TY, and reads those four bits of operand A's select register.
  Sign-off's rtl check on final-13: "33 of 6,074 registers' next states
  differ (u_seed_engine.mul_a_q and mul_b_q)", since synthesis had merged
  each pair into one flop and the check pairs registers by name. The bench
  passes on the changed RTL (`signoff run --only bench`, 17 of 17).

## What is open

The project's own checks that still fail, and the weaknesses that are
known:

- Flat timing on the routed views misses (final-16 with final-10,
  runs/signoff_top.rst, section 9): setup -0.200 ns at slow (8 endpoints:
  seven scan inputs through the partitions' scan-input pins to the scan
  data pins of their first flops in the functional mode, and the output
  `ingest_tready`), hold -0.020 ns at fast (7 endpoints, the top's
  registers behind input ports, `u_ingest/wr_sample[*]` and
  `u_raw_west/out_data[*]`). All are port paths. The flat run counts the
  budgets from the mean clock arrival over every register, the
  partitions' included; the top's own registers are clocked 0.174 ns
  (clk_core) and 0.349 ns (clk_ingest) later than that mean at the slow
  corner and 0.043 and 0.170 ns later at the fast corner, which the top's
  sign-off, counting from the top's own registers, does not see. No path
  between registers misses.
- Until the commit after final-16 the flat run read the kit's cell
  Liberty (revision 0.1.4) where the flow and sign-off read the
  platform's (revision 0.1.3); with 0.1.4 it read -0.232 ns and -0.054
  ns, and paths between registers missed too (-0.109 ns in the top's seed
  multiplier, -0.042 ns in a partition's leg). The design is closed and
  signed off against revision 0.1.3 only.
- The partition's views are written from its nominal extraction at every
  corner, while sign-off scales capacitance by 1.12 at slow and 0.88 at
  fast. `make views-rc-probe` shows the views time the partition's
  outputs up to 0.164 ns early at slow and 0.068 ns late at fast
  (`sum_data[23]`), optimistic for setup and hold at the top; the flat
  run, which reads the scaled SPEF, has every path leaving a partition at
  +0.951 ns of setup and every edge path at +0.391 ns of hold or more.
  The views stay as they are, since new views would stale the top's ECO
  and later stages.
- The top's port registers spread up to 313.6 ps from the mean on clk_core
  and 350.0 ps on clk_ingest at the slow corner on final-16 (make
  port-clocks, bar 300 ps; 631.0 ps on final-13), and pass at the fast
  corner; sign-off's clocks check, with its own bar, passes.
- Port registers of clk_core in the partition spread 504.3 ps from the
  mean at the slow corner on final-10 (make port-clocks, bar 300 ps). The
  three outside the bar are the last flops of chains 0 to 2, whose only
  port is `scan_out[0..2]`; they sit among the legs, on leaves 340 to 500
  ps earlier than the registers at the pin edge. The tree has no target
  for them yet.
- The partition's abstract is clipped to its outline, while its layout
  reaches up to 0.63 um past it (TopMetal1, 0.31 um on Metal5, 0.145 um on
  Metal2 and Metal4). The top keeps Metal5 clear of the spine edges; the
  other layers and edges have no keep-out. Drc passes on final-15 and
  final-16 with that alone.
- The partition's ECO repairs functional timing with the shift budget of
  10 ns still on its scan inputs against every clock, since such delays
  cannot be removed in one session (runs/layout_top.rst, section 9). Its
  sign-off reads its own constraints and passes.
- The top's first ECO round repairs on the SPEF and so times the nets that
  it makes with no wire (runs/layout_top.rst, section 13); the second
  round and the trim stage mend what that leaves, and the second round
  adds 541 x8 buffers on placement estimates, more than the misses need.
  The first round was not changed, so that its database stands.
- `make check-floorplan` fails one of its 41 items on the top,
  `vbf_top:geometry_table` (found by the clean-checkout run, and the same
  on this build): the floorplan stage centres the table in the spine and
  snaps it down to a row, so its middle lies 2.0 um south of the spine's
  middle (at 1,179.36 um, spine 986.58 to 1,440.18 um), where the check
  wants an MX table, while the stage places it R0. CI runs the check on
  the partition alone. Neither the stage nor the check was changed.
- Metal density fails the kit's rules, which the sign-off configurations
  leave out (runs/density.rst: `signoff run --only drc` with `density =
  true` added, on final-10 and final-16). Global density of Metal1 to
  Metal5 is 25.7% to 33.7% in the partition and 25.6% to 32.9% over the
  top, against 35%, and some 800 um windows of Metal1, Metal2, Metal3 and
  Metal5 hold under 25%: the final stage fills with one shape size (2 x 5
  um), which leaves routed channels unfilled. TopMetal2 is 0%, against
  25%, since it belongs to the chip (specification, section 9, Power
  grid). Every other rule passes. Probes of a denser fill on the
  partition (runs/density.rst, section 3, not in the flow) lift Metal1
  and Metal3 to Metal5 over 35%, and Metal2 to 32.0% at most.
- Mutants that survive (runs/mutants.rst; in the top's sign-off run of final-16, 4 of 30 and 2 of 20) each
  have a reason why no legal input shows them, but those reasons come from
  reading the RTL, and only one was tried in simulation.
- `make signoff` ran from a clean clone of commit `86d80b5`
  (runs/clean_build.rst): its layout of both levels took 3 h 28 min and
  wrote every synthesis netlist, stage database, partition view and GDS
  the same as those signed off (`make compare-builds`; the top's databases
  from the ECO on differ in record numbers and are the same as DEF). So
  the stamps carried over where a shared script changed without changing
  a stage's output (of the partition: the ECO's route bound, the final
  stage's empty special wires and SRAM cell list, the ECO's procedures
  moved to eco_procs.tcl, the final stage writing the top before
  extraction, `extract_apart`; of the top: the ECO, eco-5) are borne out.
  Its sign-off runs ended in SIGNOFF PASS on both levels, their record
  checks matching runs/signoff.csv; of the project's checks, scan shift
  and reset passed, and the floorplan and port-clock checks failed as on
  this build (runs/clean_build.rst, section 2). Its flat-timing step
  passed on negative slack, since the make target then failed only when
  the script could not run; it now fails on a negative worst slack too.
- The trim stage (eco_trim.tcl) repeats the ECO round's session set-up
  (10 lines) and its legalization of changed cells alone (6 lines), which
  `duplicates` lists; they were left as they are, since moving them into
  shared procedures would change the scripts of stages whose databases
  were signed off.
- The cell counts are twice the plan (runs/synthesis_sizing.rst), which is
  why the top's spine grew from 83 to 120 rows and the outline by 13%.
- The scan shift patterns flip each input with a probability of 1/16 a
  cycle, so the longest chains see only 12 to 18 transitions.
- The reset simulation does not detect a reset shorter than its minimum,
  since every control output comes from a flop with an asynchronous reset.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner;
  it has no layout, so gate simulation covers its synthesized netlist only.

## Use

The project needs the installed tools: the `signoff` command (sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on both IHP levels and the bench on the reference, synthesis, macro check, partition placement, floorplan check and `signoff run --early` on every level |
| `make signoff` | both levels to GDS, the sign-off command on every level, and the project's own checks below; it takes hours |
| `make synth` | ORFS synthesis of the partition, the top and the sky130 reference |
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, patch, final; the top adds eco2, a second round of eco_round.tcl, and trim, eco_trim.tcl, between its ECO and patch stages), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions (fails where a corner's worst slack is negative), clock insertion delay and skew at port registers |
| `make compare-builds OTHER=ROOT` | whether the build of the checkout at ROOT wrote the same synthesis netlists, stage databases, views and GDS as this one, byte for byte but for the checkout's folder (a database that differs is compared again as DEF) |
| `make views-rc-probe` | the partition's views written again from its SPEF scaled to the slow and fast corners, compared with the flow's views |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
