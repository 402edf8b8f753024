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

The routed top (final-14, the picture that the final stage writes, scaled
to 1,000 pixels): the four partitions, the spine between them with the
top's logic, the north channel (kept free of logic) and the east bay.

## Status

The design is **not signed off**: the partition is, and the top is not.
`signoff run signoff/vbf_partition.toml --record` on the partition's
database final-10 ends in SIGNOFF PASS with 28 checks passed, and wrote
runs/signoff.csv; it was run again on this commit's RTL (the seed
engine's change is among the partition's sources) with the same figures.
The top was laid out again from a new synthesis (the RTL change below)
with its channels kept free of logic, and now routes clean (final-15).
`signoff run signoff/vbf_top.toml --only` with every check but drc and
the RTL-level ones (bench, coverage, mutants, which CI runs on the RTL)
passes all but slack and electrical on final-14 and final-15 (table and
open items). The drc check of the top runs in a run of its own. The RTL was frozen at commit
`3468353`; it has changed three times since, each time for a line of a
sign-off report (below).

Figures of the partition marked final-10 come from the layout flow of the
commit that carries this README (stage reports; its ECO database is
final-7's, the patch and final stages are of earlier commits whose changes
did not alter its output) and from that sign-off run. The top's figures
come from the runs place-11, tree-11, grt-12, route-12, eco-5, final-14
and final-15 of the flow of this commit (final-15 is final-14 written
before extraction, with its patches) (runs/layout_top.rst, section 12), from the
sign-off runs named in the table on final-14, and from `make
flat-timing` and `make scan-sim-top` on final-14. Coverage and mutant
scores come from CI of `f01bdc1`, whose RTL is this commit's.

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
| top global routing | no overflow | 0 on the first route (435 for grt-11 before the channels were blocked); 2 on the ECO's fresh route | grt-12, eco-5 |
| top detailed routing | clean | 0 violations (route-12, 2,690 s; the ECO's reroute and each antenna round too); sign-off's routing check passes on final-15 | route-12, eco-5, final-15 |
| top setup and hold on routed wires, nominal extraction | WNS >= 0 | route-12: -1.051 ns, -0.028 ns; eco-5, read fresh: +0.100 ns, -0.015 ns (one endpoint) | eco-5 and final-14 stage logs |
| top ECO's cells | | 2,104 new (21,278 um2): 329 delay cells, 258 port buffers, 139 macro-output buffers, the rest slew and setup buffers; 445 antenna diodes in three rounds | eco-5 |
| top sign-off (`signoff run --only`, all but drc and the RTL checks) | SIGNOFF PASS | on final-14, 20 pass (lock, size, placement, structure, grid, antenna, parasitics, crossings, equiv, corners, macros, constrained, clocks, exceptions, sdc, power, gatesim, rtl, ir, lvs); open: slack, electrical; routing passes on final-15; levels passes once the partition's whole run was redone on this RTL | sign-off of final-14; `--only routing` and `--only levels` on final-15 |
| top setup, functional, slow / typical / fast | WNS >= 0 | -0.215 / +1.902 / +2.902 ns (slow: `u_multiplier/product[5]` to `f0_q[40]` in the seed engine, 2 endpoints); shift +19.903 ns at slow | sign-off of final-14 |
| top hold, slow / typical / fast, both modes | WNS >= 0 | +0.291 / +0.096 / -0.004 ns (fast: `partial_tready` to the scan input of `u_cross_sum/east[21]`, 1 endpoint) | sign-off of final-14 |
| top antenna | clean | clean (final-13: 142 nets) | sign-off of final-14 |
| top IR drop, power | 2.0% | pass; 154.1 mW at typical with the four partitions | sign-off of final-14 |
| flat timing across the hierarchy | WNS >= 0 | setup -1.088 ns at slow (53 endpoints; the worst `scan_in[4]` into the reset synchronizer at the head of a chain of `u_part_ne`), hold -0.042 ns at fast (17 endpoints); across partition edges hold +0.301 ns | make flat-timing on final-14 and final-10 |
| top port registers, clock arrival | within 300 ps of the mean | fails: clk_core 631.0 ps at slow, 466.0 ps at fast (129 registers outside) | make port-clocks STAGE=final PORT_LEVELS=vbf_top on final-13 (not run on final-14) |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 35.5 minutes (2,131 s) beside a layout run of the top, 11 of 11 checks pass | `.ci/run` on a clone of `f01bdc1`, empty HOME |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `f01bdc1` |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18 (CI of `f01bdc1`, the same on the RTL before the seed engine's change); 27 and 19 in the draw `--seed 2` before that change | CI; `signoff run --only bench,mutants` with the run `distance` (runs/mutants.rst) |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass on the routed partition (final-10) and the routed top (final-14, 411 s) | make scan-sim-partition, make scan-sim-top |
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

- The top's sign-off (final-14). The open checks are rows of
  signoff/pending with their figures and causes: slack (setup -0.215 ns at
  slow inside the seed engine, 2 endpoints; hold -0.004 ns at fast, one
  scan input) and electrical (slew on 16 pins, worst 3.528 ns against
  2.507; capacitance on 18, worst a port buffer at 773.8 fF against 600;
  one fanout of 10). Both come after the ECO's fresh reroute and its 445
  antenna diodes, which sign-off counts as capacitance: the ECO repaired
  with margins before that reroute, and its second, incremental round,
  which was to repair what the reroute moved, stopped in the detailed
  router (DRT-1010 on 17 wires at port and partition pins that the ECO's
  router had written). Repairing after the last route, in a session that
  can read those wires or by diodes chosen before the repair, is open.
- Routing of the top: final-14 had 9,860 pieces under the minimum area,
  because the final stage's extraction took the router's RECT patches out
  of the top's wires before the database was written. The final stage now
  writes the top before extraction: final-15, the same layout with its
  72,462 patches, passes the routing check (`signoff run --only routing`,
  no fault left, the 2 spacing and 4 non-default-spacing faults of
  final-14 gone too). Lvs passes on final-15 too (`signoff run --only
  lvs`, 1,273 s); the other checks ran on final-14.
- Drc of the top passes on final-15 (`signoff run --only drc`, 4,177 s,
  runs/signoff_top.rst, section 7): no deck found a marker, so the channel
  mouth's shorts and the Metal5 spacing faults of final-13 along the
  partitions' spine edges are gone. The check did not judge density.
- The partition's abstract is clipped to its outline, while its layout
  reaches up to 0.63 um past it (TopMetal1, 0.31 um on Metal5, 0.145 um on
  Metal2 and Metal4). The top keeps Metal5 clear of the spine edges; the
  other layers and edges have no keep-out, and only the drc run shows
  whether they need one.
- Flat timing on the routed views misses (final-14 with final-10): setup
  -1.088 ns at slow on `scan_in[4]` into the reset synchronizer at the head
  of a chain of `u_part_ne`, which the top's sign-off times through the
  partition's view, and hold -0.042 ns at fast (17 endpoints).
- The top's port registers spread up to 631.0 ps from the mean on clk_core
  at slow on final-13 (make port-clocks, bar 300 ps), while sign-off's
  clocks check passes; why the two differ was not examined, and the script
  has not run on final-14.
- The partition's ECO repairs functional timing with the shift budget of
  10 ns still on its scan inputs against every clock, since such delays
  cannot be removed in one session (runs/layout_top.rst, section 9). Its
  sign-off reads its own constraints and passes.
- Thirteen mutants survive over the three draws (three in the partition,
  six in the top, four in the top's draw `--seed 2`). The bars pass, and
  each has a reason why no legal input shows it (runs/mutants.rst), but
  those reasons come from reading the RTL, and only one was tried in
  simulation.
- Port registers of clk_core spread 504.3 ps from the mean at the slow
  corner on final-10 (make port-clocks, bar 300 ps). The three outside the
  bar are the last flops of chains 0 to 2, whose only port is
  `scan_out[0..2]`; they sit among the legs, on leaves 340 to 500 ps
  earlier than the registers at the pin edge. The tree has no target for
  them yet.
- `make signoff` has not yet run end to end from a clean checkout. Stage
  stamps of the partition were carried over where a shared script changed
  only in the top's branch or in a way that leaves the partition's output
  as it was (the ECO's route bound, the final stage's empty special wires
  and SRAM cell list; this commit: the ECO's procedures for extraction,
  shift-mode hold and macro-input delays moved to eco_procs.tcl and its
  top branches removed, and the final stage writes the top, not the
  partition, before extraction), and the top's ECO stamp where only the
  comments of eco_round.tcl changed after eco-5 and the same procedures
  moved. The
  partition's patch stage ran again on this commit's script (its RECT
  reading and the removed diode code) and wrote the same database byte
  for byte.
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
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, patch, final; the top's ECO runs eco_round.tcl), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions, clock insertion delay and skew at port registers |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
