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

The routed top (final-13, the picture that the final stage writes, scaled
to 1,000 pixels): the four partitions, the spine between them with the
top's logic, the north channel and the east bay.

## Status

The design is **not signed off**: the partition is, and the top is not.
`signoff run signoff/vbf_partition.toml --record` on the partition's
database final-10 ends in SIGNOFF PASS with 28 checks passed, and wrote
runs/signoff.csv. The top now has a GDS (final-13). `signoff run
signoff/vbf_top.toml --only` with every check but drc and the RTL-level
ones (bench, coverage, mutants, run on the RTL in CI) passes 17 checks on
it and leaves six open: routing (4 shorts at the channel mouth), lvs (the
same wires at the edge of `u_part_ne`), antenna (142 nets), slack (setup
-0.659 ns on a functional scan path, hold -0.105 ns at an APB port),
electrical (10 slew and 7 capacitance misses) and rtl (four registers that
synthesis merged). Each is a row of signoff/pending with its figure and
cause. The drc check of the top ran in a run of its own; see the open
items for its end. The RTL was frozen at commit `3468353`; it has changed
twice since, each time for a line of a sign-off report (below).

Figures of the partition marked final-10 come from the layout flow of the
commit that carries this README (stage reports; its ECO database is
final-7's, the patch and final stages are of earlier commits whose changes
did not alter its output) and from that sign-off run. The top's figures
come from the runs place-10, tree-10, grt-11, route-11, eco-2, hold-1 and
final-13 of the flow of this commit (runs/layout_top.rst, sections 8 to
11), from the sign-off runs named above on final-13, and from `make
flat-timing`, `make port-clocks` and `make scan-sim-top` on final-13.
Coverage of the top comes from CI of `b864ba2`, and its mutant scores from
`signoff run --only bench,mutants` with the bench run `distance`; the RTL
has not changed since `b864ba2`.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run signoff/vbf_partition.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | sign-off of final-10 |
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
| top utilization at global placement | | 29.77% of the spine, channel and bay | place-10 |
| top setup after placement, after the tree, at global routing | WNS >= 0 | +0.000, -0.353, -0.013 ns | place-10, tree-10, grt-11 |
| top hold after the tree, at global routing | WNS >= 0 | +0.100 ns (322 hold cells, 5,258 um2), -0.522 ns | tree-10, grt-11 |
| top global routing | no overflow | 441 (9,317 at best with the 83-row spine) | grt-11 |
| top detailed routing | clean | 4 shorts with `u_part_ne` at the channel mouth (26 for eco-2, 16 for route-11) | hold-1 (final-13) |
| top setup and hold after the ECO, extracted | WNS >= 0 | -0.350 ns, -0.206 ns (read fresh) | eco-2 (hold stage log) |
| top setup and hold after the hold stage, nominal extraction | WNS >= 0 | -0.205 ns, -0.006 ns; -0.544 ns setup after metal fill | hold-1, final-13 |
| top hold stage's cells | | 381 (4,625 um2): 169 delay cells, 96 port buffers, the rest slew and setup buffers | hold-1 |
| top sign-off (`signoff run --only`, all but drc and the RTL checks) | SIGNOFF PASS | 17 pass; open: routing, lvs, antenna, slack, electrical, rtl | sign-off of final-13 |
| top setup, functional, slow / typical / fast | WNS >= 0 | -0.659 / +1.552 / +2.762 ns (slow: scan_in[5] into `u_part_ne`, 3 endpoints; -0.532 ns on scan outputs); shift +19.861 ns at slow | sign-off of final-13 |
| top hold, slow / typical / fast, both modes | WNS >= 0 | +0.320 / +0.083 / -0.105 ns (fast: apb_pwdata[30], 12 endpoints) | sign-off of final-13 |
| top antenna | clean | 142 nets, worst ratio 1,020 (limit 200) | sign-off of final-13 |
| top IR drop, power | 2.0% | pass; 154.28 mW at typical with the four partitions | sign-off of final-13 |
| flat timing across the hierarchy | WNS >= 0 | setup -1.192 ns at slow (50 endpoints, the same scan path), hold -0.215 ns at fast (139 endpoints); across partition edges hold +0.113 ns | make flat-timing on final-13 and final-10 |
| top port registers, clock arrival | within 300 ps of the mean | fails: clk_core 631.0 ps at slow, 466.0 ps at fast (129 registers outside) | make port-clocks STAGE=final PORT_LEVELS=vbf_top on final-13 |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 41.8 minutes beside layout and sign-off runs, 10 of 11 checks pass; the eleventh (`function_vbf_top`) was ended from outside in that run, along with other sign-off runs of the top, and passed alone in the same clone (14.8 minutes at -j 4) | `.ci/run` on a clone of `d92ae8b` |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `b864ba2` |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18; 27 and 19 in the draw `--seed 2` | `signoff run --only bench,mutants` with the run `distance` (runs/mutants.rst) |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass on the routed partition (final-10) and the routed top (final-13) | make scan-sim-partition, make scan-sim-top |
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

- The top's sign-off (final-13). Six checks are open, each a row of
  signoff/pending: routing and lvs (four shorts of `irq` and
  `u_sequencer/net20174` through the corner of `u_part_ne`, where the
  north channel meets the spine and the global route overflows on tiles
  of no capacity: a floorplan cause); antenna (142 nets: each reroute
  leaves other nets over the rule than the diodes were placed for, and the
  hold stage's in-session diodes were never wired, so the patch stage
  removes them again and fills their sites); slack (functional setup on
  scan ports, which the repairs after the ECO's first leave out or which
  the reroute and metal fill moved, -0.007 ns on `voxel_tready`, and hold
  -0.105 ns at `apb_pwdata[30]`); electrical (slew at the table's `A_DIN[15]` and the
  ingest reset synchronizer, 7 capacitance misses, all after the hold
  stage's reroute); and rtl (below).
- The drc check of the top (`signoff run --only drc`, its own run on
  final-13) had not ended when this README was written; its pending row
  stays.
- rtl on the top: synthesis merged four pairs of operand-select registers
  of the seed engine that are equal by construction, and the check pairs
  registers by name, so 33 operand registers read as different. The
  netlist is sound (equiv and the bench pass), but the RTL is to keep one
  register for each pair, which needs a new synthesis and layout of the
  top.
- Flat timing on the routed views misses: setup -1.192 ns at slow on the
  same functional scan path, hold -0.215 ns at fast (139 endpoints).
- The top's port registers spread up to 631.0 ps from the mean on clk_core
  at slow (make port-clocks, bar 300 ps), while sign-off's clocks check
  passes; why the two differ was not examined.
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
  and SRAM cell list, the patch stage's diode removal and refill), and
  those of both ECO stages and the top's hold stage where their port
  buffers, diodes and reroute moved into one shared script unchanged.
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
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, patch, final; the top has a hold stage between eco and patch), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones, which the top needs until it is routed), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions, clock insertion delay and skew at port registers |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
