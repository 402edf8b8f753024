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

## Status

The design is **not signed off**: the partition is, and the top is not.
`signoff run signoff/vbf_partition.toml --record` on the partition's
database final-10 ends in SIGNOFF PASS with 28 checks passed, and wrote
runs/signoff.csv. The top has a spine of 120 rows and an east bay at the
1.6:1 ratio; it places, builds its tree, routes globally with 441
overflows and routes in detail with 16 violations, but its ECO had not
ended for this commit, so it has no GDS and no sign-off run, and flat
timing has not run on routed views. The
RTL was frozen at commit `3468353`; it has changed twice since, each time
for a line of a sign-off report (below).

Figures of the partition marked final-10 come from the layout flow of the
commit that carries this README (stage reports; its ECO database is
final-7's, the patch and final stages are this commit's) and from that
sign-off run, which used the bench of this commit. The top's figures come
from the runs place-10, tree-10, grt-11, route-11 and eco-1 of the same
flow (runs/layout_top.rst, sections 8 and 9). Coverage of the top comes from CI of `b864ba2`, and its mutant
scores from `signoff run --only bench,mutants` with the bench run
`distance` added in this commit; the RTL has not changed since `b864ba2`.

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
| top detailed routing | clean | 16 violations (route-11); the ECO's reroute at 30 in its last iteration when this README was written | route-11, eco-1 |
| top setup and hold, extracted before the ECO | WNS >= 0 | -1.422 ns, -0.286 ns | route-11 (ECO log) |
| top setup and hold after the ECO's repair, global-route wires | WNS >= 0 | +0.184 ns, -0.687 ns (598 overflows) | eco-1 |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 28.4 minutes, 11 of 11 checks pass | CI of `00e0ab2` |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `b864ba2` |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18; 27 and 19 in the draw `--seed 2` | `signoff run --only bench,mutants` with the run `distance` (runs/mutants.rst) |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass on the routed partition (final-10, make scan-sim-partition) and the placed top (place-6) | make scan-sim |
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

## What is open

- The top. Its route stage ends with 16 violations (route-11), and its
  ECO (repair on extracted wires, 250 antenna diodes, a fresh global route
  with 598 overflows and a full detailed route) had not ended for this
  commit, so it has no GDS and no sign-off run. The ECO has no hold repair
  after its reroute, and hold read -0.687 ns on its global-route wires.
  Flat timing has run only on synthesized netlists, and every layout check
  of the top is a pending row.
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
  only in the top's branch.
- The cell counts are twice the plan (runs/synthesis_sizing.rst), which is
  why the top's spine grew from 83 to 120 rows and the outline by 13%.
- The scan shift patterns flip each input with a probability of 1/16 a
  cycle, so the longest chains see only 12 to 18 transitions. The top's
  chains were shifted on its placed netlist (place-6), which has no tree.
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
