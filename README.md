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

The routed partition (final-18, the picture that the final stage writes,
scaled to 1,000 pixels, without the metal fill, which goes into the GDS
alone): three trace banks in the corners, their read edges on the central
band, legs in the column and the pins on the south edge.

![Routed top](runs/vbf_top_final.png)

The routed top (final-16 of commit `dc68c6f`'s flow, the picture that the
final stage writes, scaled to 1,000 pixels): the four partitions, the spine between them with the
top's logic, the north channel (kept free of logic) and the east bay.

## Status

The partition is signed off at this commit's layout; the top is not yet
laid out to the end with this commit's flow.

This commit's flow keeps every shape of a level inside its outline (the
core stops one site and one row inside it, checked by `make
check-outline`), ends each scan chain on the flops nearest its scan ports,
writes the partition's views at each corner from that corner's
parasitics as sign-off derives them and without the constraints' driving
cells (checked against sign-off's own parasitics by `make views-check`),
repairs the partition's functional timing before its shift hold, fills
metal in tiles layer by layer, and leaves scan inputs untimed for setup in
the functional mode (specification, section 7). runs/closure.rst records
the causes and the figures.

`signoff run signoff/vbf_partition.toml --record` on the partition's
database final-18, laid out from the floorplan on with this commit's flow,
ends in SIGNOFF PASS with 29 checks passed; its rows are in
runs/signoff.csv. Of the project's checks on final-18, `make views-check`
(three corners, 806 tables each, within 1 ps), `make port-clocks` (160.2
ps at the slow corner), `scripts/check_outline.py` and `make
check-floorplan` (41 of 41 with the top's place-14) pass.

The top is laid out with this commit's flow up to placement (place-14),
and to global routing with an earlier state of its tree stage (tree-15,
grt-14; the stage now also tries delay buffers at each level, with the
same offsets on a copy of place-14). Its tree leaves three partitions' clk_core registers
0.29 to 0.39 ns after the top's own, against the specification's 150 ps
(section 6.1), so it is to be built again before the routed stages, the
ECO, the final stage and sign-off run (What is open). Until then the top's
figures below come from final-16 of commit `dc68c6f`, which was signed off
there on the partition's final-10 and is not consistent with this commit's
partition. The RTL was frozen at commit `3468353`; it has changed three
times since, each time for a line of a sign-off report (below).

Figures of the partition marked final-18 come from the layout flow of this
commit (stage reports) and from its sign-off run; place-12, tree-12,
grt-13, route-13 and eco-8 are its stages (runs/runs.rst). The top's
figures come from the runs place-11, tree-11, grt-12, route-12, eco-5,
eco2-4, trim-4 and final-16 of commit `dc68c6f` (runs/layout_top.rst,
sections 12 and 13), from the sign-off run of final-16 (runs/signoff_top.rst,
sections 8 and 9), and from `make flat-timing`, `make scan-sim-top` and
`make port-clocks` on final-16. Coverage and mutant scores of the top come
from that sign-off run; the partition's from its own.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run signoff/vbf_partition.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | sign-off of final-18 |
| partition setup, functional, slow / typical / fast | WNS >= 0 | +0.462 / +2.095 / +2.669 ns; shift +24.709 ns at slow | sign-off of final-18 |
| partition hold, slow / typical / fast | WNS >= 0 | functional +0.334 / +0.198 / +0.108 ns, shift +0.299 / +0.145 / +0.073 ns | sign-off of final-18 |
| partition slew and capacitance | Liberty limits | pass (19 of 19 items) | sign-off of final-18 |
| partition routing and DRC | clean | clean (density not judged there) | sign-off of final-18 |
| partition LVS, equivalence, antennas, crossings, clocks, rtl, gate simulation, grid | pass | pass (antenna: one net of eco-6 mended by a diode beside its gate in eco-8) | sign-off of final-18 |
| partition IR drop | 2.0% | 0.0715% (0.858 mV) | sign-off of final-18 |
| partition power | | 23.93 mW at typical, workload run | sign-off of final-18 |
| partition mutants, all and control | 85% and 70% | 29 of 30, 18 of 20 (survivors 27, 93, 101) | sign-off of final-18 |
| partition setup and hold, nominal extraction | WNS >= 0 | +0.703 ns, +0.105 ns | final-18 stage report |
| partition port registers, clock arrival | within 300 ps of the mean | clk_core 160.2 ps at slow, 71.5 ps at fast; clk_ingest 25.8 ps | make port-clocks PORT_LEVELS=vbf_partition on final-18 |
| partition minimum-area pieces after routing | 0 | 46,155 found, all patched | final-18 reports/patch.txt |
| partition utilization at global placement | 52% | 52.33% (core one site and one row inside the outline) | place-12, make check-floorplan |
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
| metal density, kit's rules (not in the locked configurations) | every rule of Metal1 to TopMetal1 | partition final-18: every rule passes but TM2.c (TopMetal2, the chip's layer); global Metal1 to Metal5 36.8% to 41.5%, TopMetal1 40.1%; top: the density deck fails TM2.c alone on a scratch final stage of final-16 with the new fill, the top's other rules not judged with it | `signoff run signoff/vbf_partition.density.toml --only drc` on final-18 (2,048 s); runs/density.rst, section 4 |
| top drc, lvs, antenna | clean | drc clean (no marker, 4,230 s; density not judged), lvs 11 of 11, antenna clean (final-15 had passed drc and lvs too) | sign-off of final-16 |
| top IR drop, power | 2.0% | 0.153% (1.84 mV); 155.28 mW at typical with the four partitions | sign-off of final-16 |
| flat timing across the hierarchy, slow / typical / fast, setup and hold, both modes | WNS >= 0 | 10 of 12 lines pass on final-16 with final-10; func setup at slow -0.200 ns (`ingest_tready`), hold at fast -0.020 ns in both modes (7 endpoints, the top's registers behind input ports); the seven scan-input misses are gone with the functional mode's setup exception; kit Liberty 0.1.4: -0.226 ns and -0.054 ns (information) | make flat-timing and make flat-timing-kit-liberty on final-16 with final-10 |
| top port registers, clock arrival | within 300 ps of the mean | fails at slow: clk_core 313.6 ps (22 registers outside), clk_ingest 350.0 ps; passes at fast (230.2 ps, 231.8 ps) | make port-clocks STAGE=final PORT_LEVELS=vbf_top on final-16 |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| floorplan check of both levels | pass | 41 of 41 items (the table R0 with its middle 1.78 um north of the spine's) | make check-floorplan on place-12 and place-14 |
| layouts inside their outlines | every shape | partition final-18: every shape inside (final-10: 17 layers past it, up to 0.63 um on TopMetal1); top: not yet laid out | scripts/check_outline.py (make check-outline) |
| partition views against sign-off's parasitics | within 1 ps | slow, typical and fast: 806 tables each, largest difference 0.000 ns (a view from the nominal SPEF fails at +0.127 ns) | make views-check on final-18 |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone, empty build folder) | about 20 minutes | 12 of 12 checks pass in about 40 minutes beside the partition's sign-off run (synthesis and the partition's placement from nothing, and the top's floorplan) | `.ci/run` on a clone of `4ed1545`, empty HOME |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `f01bdc1`; the top again in its sign-off run of final-16 |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18 (sign-off of final-16 and CI of `f01bdc1`; the same on the RTL before the seed engine's change); 27 and 19 in the draw `--seed 2` before that change | CI; `signoff run --only bench,mutants` with the run `distance` (runs/mutants.rst) |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain, every flop toggled at least 32 times each way | pass | pass on final-18 (fewest edges 69, 38 s) and on the routed top final-16 (fewest 71); a held flop and two swapped flops fail, as they must | make scan-sim-partition, make scan-sim-top |
| no unknown control output after reset | pass | pass, 1,586 samples; a reset of 3 ns, under the 200 ns minimum, fails as it must (`apb_pready` unknown) | make reset-sim |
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

- The top has not been laid out to the end with this commit's flow. Its
  tree is to be built again: the tree builder balances a partition's
  clock pin against the early clock tree path that the view states, so
  tree-13 put the partitions' clk_core registers 0.395 to 0.678 ns after
  the top's own at the slow corner. The tree stage now moves a late
  partition's pin up the buffer chain that drives it, with delay buffers
  before it; tree-15 brought u_part_ne to +0.017 / +0.068 ns (slow /
  fast) and left the other three 0.285 to 0.388 ns late, against the
  specification's 150 ps (section 6.1). clk_ingest is within 0.071 ns.
  A trunk of the partitions' own left them later still, and buffers
  before the top's register tree move its mean by 0.094 ns at slow but
  0.042 ns at fast, while the partition's own clk_core tree, on long
  wires, slows by 1.5 from fast to slow against the top's 2.2; the
  partition's tree is to be built with shorter wires between buffers so
  that both scale alike (runs/closure.rst, section 3). Global routing of that tree
  (grt-14) read +0.025 ns of setup, -0.149 ns of hold and an overflow of 3.
  The ECO rounds, now one procedure on extracted wires with no buffer below
  x4, the top's final stage with the new fill, its sign-off, flat timing
  and port clocks on it have not run.
- Flat timing on the last top laid out, final-16 with final-10 (make
  flat-timing, which now times setup and hold at slow, typical and fast
  in both modes; runs/closure.rst): setup -0.200 ns at slow in func mode
  (`ingest_tready`), hold -0.020 ns at fast in both modes (7 endpoints,
  the top's registers behind input ports); the other ten lines pass. The
  seven scan-input misses of that layout are gone with the setup
  exception on scan inputs in the functional mode (specification,
  section 7). With the kit's cell Liberty 0.1.4 (make
  flat-timing-kit-liberty, information only) setup reads -0.226 ns at
  slow and hold -0.054 ns at fast, with register paths missing too
  (-0.109 ns in the top's seed multiplier, -0.042 ns in a partition leg).
  The design is closed against revision 0.1.3 only.
- The top's port registers spread up to 313.6 ps from the mean on clk_core
  and 350.0 ps on clk_ingest at the slow corner on final-16 (make
  port-clocks, bar 300 ps).
- Metal density of the top with the new fill: the density deck reports
  TM2.c alone on a scratch final stage of final-16's database, but the
  top's other drc rules have not been judged with that fill (the scratch
  drc ran out of memory at -j 3; each extra-deck run needs 18 to 20 GB).
  TopMetal2 fails TM2.c on both levels since it belongs to the chip
  (specification, section 9).
- Mutants: 10 survivors stay open (partition 27, 93, 101; top 3, 15, 22,
  29, 93; `--seed 2` 25 and 94), with reasons from reading; 3 are proven
  equivalent under legal inputs (make mutant-proofs). The bench already
  holds the 12 runs that sign-off accepts (runs/mutants.rst).
- Hand-off and release: `make handoff` builds the package and its
  manifest, tried on final-16 and final-10 only; the package of record
  waits for the top's sign-off, and `signoff run --release` cannot pass
  while signoff/pending has rows.
- The cell counts are twice the plan (runs/synthesis_sizing.rst), which is
  why the top's spine grew from 83 to 120 rows and the outline by 13%.
- `duplicates` lists repeats that were left: the trim stage (eco_trim.tcl)
  repeats the ECO round's session set-up and its legalization of changed
  cells; balance.tcl's sweep of unloaded buffers repeats the place stage's
  sweep of scan-output drivers (6 lines), left since the place stage's
  script is shared with the signed-off partition; scripts/handoff.py
  repeats the opening text of scripts/memory_mapping.py's table.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner;
  it has no layout, so gate simulation covers its synthesized netlist only.

## Use

The project needs the installed tools: the `signoff` command (sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on both IHP levels and the bench on the reference, synthesis, macro check, partition placement, the top's floorplan, floorplan check of both levels and `signoff run --early` on every level |
| `make signoff` | both levels to GDS, the sign-off command on every level, and the project's own checks below; it takes hours |
| `make synth` | ORFS synthesis of the partition, the top and the sky130 reference |
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, patch, final; the top adds eco2, a second round of eco_round.tcl, and trim, eco_trim.tcl, between its ECO and patch stages), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions at three corners, both modes, setup and hold (fails where a worst slack is negative; `make flat-timing-kit-liberty` repeats it with the kit's later cell Liberty as information), clock insertion delay and skew at port registers |
| `make compare-builds OTHER=ROOT` | whether the build of the checkout at ROOT wrote the same synthesis netlists, stage databases, views and GDS as this one, byte for byte but for the checkout's folder (a database that differs is compared again as DEF) |
| `make views-check`, `make check-outline` | the partition's views written again from the layout and parasitics of its last sign-off run and compared with the flow's (fails above 1 ps); every shape of each level's GDS inside its outline |
| `make handoff`, `make mutant-proofs` | the hand-off package and its manifest from the signed-off build (handoff/README.rst); equivalence proofs of surviving mutants under legal inputs |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping), with the integration notes for the console chip, whose
figures come from final-16 and final-10 until the top is signed off again. runs/ holds the table of runs and a record of each run that
decided something.
