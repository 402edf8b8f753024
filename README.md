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

The routed top (final-24, the picture that the final stage writes, scaled
to 1,000 pixels): the four partitions, the spine between them with the
top's logic, the north channel (kept free of logic) and the east bay.

## Status

Release 1.0 is not made (What is open). Both levels are signed off at this
commit's layouts, the partition at final-18 and the top at final-24, with
the testbench of commit `3ea38c5`. `make signoff` ran at commit `3ea38c5`
on a machine whose build folder was empty (runs/make_signoff.rst): the
layout of both levels came out as final-18 and final-24, and the
partition's run gave SIGNOFF PASS, 31 checks, record 17 of 17 figures
within 2%. The top's run in it passed 31 checks and failed the rebuilt
check on handoff/manifest.tsv, whose GDS and SPEF sums held the previous
build's dates of writing. The package's GDS and SPEF files are now written
without dates (commit `1f1abc5`), and the manifest was written again from
this build. The top's second run on the same build (`signoff run
signoff/vbf_top.toml --record -j 8`, out folder build/signoff/vbf_top.handoff)
gives SIGNOFF PASS, 31 checks (rebuilt 13 of 13; frozen, faults and record
not applicable), with the figures of the run before it; runs/signoff.csv
holds its figures. A full `make signoff`
after that change has not run, and whether another build repeats the
manifest's sums is not shown. The partition passes `signoff run --release`
with its hand-off views named under `[[rebuilt]]`, and so did the top at
final-21 (runs/signoff_release.rst); the top's release run on final-24
has not been made. Flat timing across the hierarchy passes at every corner
in both modes, the registers of every port lie within 300 ps of their
clock's mean, and the partitions' registers lie within 150 ps of the top's
own at the slow and the fast corner (specification, section 6.1).

The testbench reads every register at its reset value after the bring-up
reset and after each APB reset that it applies, and accesses each unlisted
address one address bit (2 to 11) away from a listed one, which must end
with `apb_pslverr`, read zero and change nothing. On copies of the RTL
with bit 11 left out of TANGENT_Y's decode and with COLS_M1 reset to all
ones, which the earlier bench passed, the run `queue` and every run fail
(`signoff run --only lock,design,bench`). `make check-signoff-inputs` (in
`make ci`) reads make's rule database and fails where a step of `make
signoff` reads a build file that no earlier step makes; it fails on the
script before `3ea38c5`, whose first step left the top's and the
reference's synthesized netlists unbuilt.

Final-24 is final-23 with one more stage on its routed database, the mend
stage (runs/mend.rst). The sequencer's pass-result flop has no reset in
the RTL, since a core reset asserted in the last two clk_apb cycles before
the APB side read it at the end of a rejected START cleared it, and STATUS
then read DONE (specification, section 6.2). The top's layout is built
from the RTL without that change (`make synth-top-base` takes
eco/pass_result.patch out of a copy of the sequencer, and its netlist is
that of commit `fa5e496`), so every stage up to trim2 is that of final-23.
The mend stage ties the flop's reset pin high and gates its enable with
the reset, as the synthesis of the mended RTL does, and sign-off's
equivalence check compares the two. The stage also gives u_part_sw's
`seed_data[53]` pin a buffer of its own for the strict antenna check. Every
ECO stage of final-23 stays in the flow.

Final-23 added a diode on the top's side of each partition input pin
(diodes-4), routed in a session of its own the one net that the router
left in violation (nets-1), and mended by the trim stage again the table
SRAM's inputs whose wires the diode stage sent round the macro (trim2-1)
(runs/closure.rst, section 9). The kit's antenna deck with its credit taken
away for diffusion that only a higher metal joins (`make antenna-strict`,
held to the kit's own values, Ant_b 200) had found 24 gates of the
partitions' copies over a ratio of 220 in final-21, at up to 825, behind the
partitions' input pins, where the partition's own diodes lie up to 110 um
away and join through Metal4 and Metal5. Sign-off's antenna check does not
see them (signoff/pending). On final-24 the strict check finds no gate
over the kit's ratio (no marker, 1,530 s at four threads). On final-23 its
one marker, at 206.9, lay on u_part_sw's input delay cell of
`seed_data[53]`, whose diode on the top's side joined the pin only through
Metal5, over 4.3 um2 of the top's Metal4 (`scripts/antenna_joins.py` on
nets-1). The mend stage's buffer beside that pin joins it through Metal4,
over 3.8 um2 of Metal2 and Metal3.

Final-21 comes from the flow of commit `12ec4ac` (tree
stage tree-18, grt-15, route-14, the ECO's first round eco-9) and of this
commit, whose scripts do the same for eco2-5 and run the later stages:
the clock trim (clocks-5), the trim of the last violations (trim-7), the
patch and the final stage. The tree stage feeds each partition's clk_core
pin through eight buf_16 repeaters along the spine, and puts buf_16 cells
before the top's own register tree (runs/closure.rst, section 3). The clock
trim reads the routed database of the second ECO round with its wires
extracted, moves clk_ingest's stray leaf buffers onto the west tree, and
sets the count of buf_16 cells before the register trees and before single
partition pins from the measured offsets (runs/closure.rst, section 8). On
its rerouted wires the partitions sit -0.121 to +0.033 ns from the top's
own registers at the slow corner and -0.091 to +0.044 ns at the fast one,
against -0.177 to +0.164 ns on eco2-5. The trim repairs setup to a margin
of 0.12 ns, since its session with two corners picks another budget
reference register than sign-off does with one (0.042 ns apart on final-19,
where sign-off read -0.014 ns behind `partial_tvalid`).

The partition's flow keeps every shape inside its outline, ends each scan
chain on the flops nearest its scan ports, writes the partition's views
at each corner from that corner's parasitics as sign-off derives them
and without the constraints' driving cells (checked against sign-off's
own parasitics by `make views-check`), repairs functional timing before
shift hold, fills metal in tiles layer by layer, and leaves scan inputs
untimed for setup in the functional mode (specification, section 7).

Figures of the partition marked final-18 come from its layout flow (stage
reports), its `--record` run, and its `--release` runs on the RTL and bench
of commit `d6fa3c9` (the bench then caught survivor 27) and of commit
`96d9253` (with `[[rebuilt]]`). Figures of the top marked final-21 come
from the stage logs of tree-18 to final-21 and from its sign-off run
(`signoff run signoff/vbf_top.toml --record -j 10`), `make flat-timing`,
`make port-clocks`, `make clock-reference`, `make scan-sim-top`, `make
check-outline`, `make handoff` and the density configuration on final-21, at commit `c291794`
and after it. Figures marked final-23 come from the stage logs of diodes-1
to final-23, its sign-off run (`signoff run signoff/vbf_top.toml --record
-j 10`), `make antenna-strict`, `make flat-timing`, `make port-clocks`,
`make clock-reference`, `make scan-sim-top`, `make check-outline` and
`make handoff` on final-23, at commit `3003dad` and after it; the density
configuration was not run on final-23. Figures marked final-24 come from
the build of commits `5c27edc` to `3bac3cf` on a new machine, whose build
folder was empty (stage logs of synthesis to final-24), its sign-off run
(`signoff run signoff/vbf_top.toml --record -j 8`), `make
antenna-strict`, `make flat-timing`, `make port-clocks`, `make
clock-reference`, `make scan-sim-top`, `make check-outline`, `make
mend-frozen`, `make reset-sim`, `make mutant-proofs` and `make handoff` on
final-24, and the sky130 reference's `signoff run --only
lock,design,bench,gatesim`, at commit `3bac3cf` and after it. The runs
of `make signoff` at commit `3ea38c5`, the top's second run and the
project's checks on that build (runs/make_signoff.rst) repeated those
figures but for power (154.45 mW, the partitions' own run 23.91 mW), which
follows the testbench's workload run. The RTL was
frozen at commit `3468353`; it has changed four times since, three times
for a line of a sign-off report and once for the pass-result fault (below).

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run signoff/vbf_partition.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | sign-off of final-18 |
| partition release (`signoff run signoff/vbf_partition.toml --release`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass (record: 17 of 17 figures within 2%; rebuilt: 10 of 10 views equal to the build) | release run of final-18 at commit `96d9253` |
| partition setup, functional, slow / typical / fast | WNS >= 0 | +0.462 / +2.095 / +2.669 ns; shift +24.709 ns at slow | sign-off of final-18 |
| partition hold, slow / typical / fast | WNS >= 0 | functional +0.334 / +0.198 / +0.108 ns, shift +0.299 / +0.145 / +0.073 ns | sign-off of final-18 |
| partition slew and capacitance | Liberty limits | pass (19 of 19 items) | sign-off of final-18 |
| partition routing and DRC | clean | clean (density not judged there) | sign-off of final-18 |
| partition LVS, equivalence, antennas, crossings, clocks, rtl, gate simulation, grid | pass | pass (antenna: one net of eco-6 mended by a diode beside its gate in eco-8) | sign-off of final-18 |
| partition IR drop | 2.0% | 0.0715% (0.858 mV) | sign-off of final-18 |
| partition power | | 23.93 mW at typical, workload run | sign-off of final-18 |
| partition mutants, all and control | 85% and 70% | 30 of 30, 18 of 20 (survivors 93 and 101); 29 of 30 in the run of record, before the run `distance` caught 27 | release runs of final-18; sign-off of final-18 |
| partition setup and hold, nominal extraction | WNS >= 0 | +0.703 ns, +0.105 ns | final-18 stage report |
| partition port registers, clock arrival | within 300 ps of the mean | clk_core 160.2 ps at slow, 71.5 ps at fast; clk_ingest 25.8 ps | make port-clocks PORT_LEVELS=vbf_partition on final-18 |
| partition minimum-area pieces after routing | 0 | 46,155 found, all patched | final-18 reports/patch.txt |
| partition utilization at global placement | 52% | 52.33% (core one site and one row inside the outline) | place-12, make check-floorplan |
| top utilization at global placement | | 29.79% of the spine, channel and bay (core one site and one row inside the outline) | place-14 |
| top setup after placement, after the tree, at global routing | WNS >= 0 | -0.021, -0.119, -0.414 ns | place-14, tree-18, grt-15 |
| top hold after the tree, at global routing | WNS >= 0 | +0.100 ns (333 hold cells, 5,438 um2), -0.076 ns | tree-18, grt-15 |
| top global routing | no overflow | 5 on the first route (Metal3 3, Metal5 2), left to the detailed router | grt-15 |
| top detailed routing | clean | 0 violations (route-14, 1,723 s, 232 antenna nets; eco-9, 1,869 s, antenna rounds 156, 11 and 0 nets; eco2-5, 2,249 s; clocks-5, 402 s, antenna rounds 0; trim-7, 764 s; diodes-4, 1,124 s, 32 shorts on one net left; nets-1, 755 s; trim2-1, 918 s; mend-2, 250 s) | route-14, eco-9, eco2-5, clocks-5, trim-7, diodes-4, nets-1, trim2-1, mend-2 |
| top setup and hold on routed wires, flow's extraction scaled to the corners | WNS >= 0 | eco-9 read: -2.207 ns, -0.076 ns; after its repair (before rerouting): -0.114 ns, +0.052 ns; eco2-5 read: +0.251 ns, -0.010 ns; clocks-5 read after: +0.019 ns, +0.025 ns; trim-7 read after: +0.188 ns, +0.038 ns; nets-1 read after: +0.181 ns, +0.033 ns; trim2-1 read after: +0.182 ns, +0.033 ns; mend-2 read after: +0.182 ns, +0.033 ns | stage logs of eco, eco2, clocks, trim, nets, trim2 and mend |
| top ECO's cells | | eco-9: 1,623 new (32,966 um2: 811 x8, 420 x4, 107 x16 and 240 port buffers (x2), 45 delay cells), 300 antenna diodes; eco2-5: 172 new (3,975 um2: 131 x8, 9 x4, 8 x16, 24 delay cells); clocks-5: 11 buf_16 new (499 um2), one tree-stage delay and five unloaded clk_ingest buffers removed, six leaves moved; trim-7: 18 new (285 um2: 2 x8 drivers' buffers, 13 x4 fanout buffers, 3 delay cells), 3 buffers resized to x8, further cells sized for setup; diodes-4: 973 antenna diodes beside the partitions' inputs (5,296 um2) and one beside net20191's driver; nets-1: one diode; trim2-1: 12 new (229 um2: 6 x8 drivers' buffers, 6 fanout buffers), 8 buffers resized to x8; mend-2: 3 new (25.4 um2: the pass-result flop's tie, a nand3 for its enable, a buf_2 at u_part_sw's seed_data[53]) | eco-9, eco2-5, clocks-5, trim-7, diodes-4, nets-1, trim2-1, mend-2 |
| top sign-off (`signoff run signoff/vbf_top.toml --record`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass (final-24); figures in runs/signoff.csv (final-23 passed 31 checks; final-22 failed 58 SRAM pins' slew; final-21 passed 30 checks) | sign-off of final-24 |
| top release (`signoff run signoff/vbf_top.toml --release`) | SIGNOFF PASS | final-21: SIGNOFF PASS, 32 checks pass (record: 17 of 17 figures within 2%; rebuilt: 13 of 13 views equal to the build), runs/signoff_release.rst; final-23 and final-24: not run | release run of final-21 |
| top setup, functional, slow / typical / fast | WNS >= 0 | +0.144 / +2.220 / +3.341 ns, shift +22.155 ns at slow, as on final-23 (the run's timing reports) (final-23: +0.144 / +2.220 / +3.341 ns) | sign-off of final-24 |
| top hold, slow / typical / fast, both modes | WNS >= 0 | +0.251 / +0.110 / +0.033 ns in both modes, as on final-23 (the run's timing reports) (final-23: +0.251 / +0.110 / +0.033 ns) | sign-off of final-24 |
| top slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) (final-22: 58 table SRAM inputs over their slew limit, up to 1.198 ns against 0.595 ns) | sign-off of final-24 |
| metal density, kit's rules (not in the locked configurations) | every rule of Metal1 to TopMetal1 | partition final-18: every rule passes but TM2.c (TopMetal2, the chip's layer); global Metal1 to Metal5 36.8% to 41.5%, TopMetal1 40.1%; top final-21: every rule passes but TM2.c; global Metal1 to Metal5 37.0% to 43.0%, TopMetal1 40.6% | `signoff run signoff/LEVEL.density.toml --only drc` on final-18 (2,048 s) and final-21 (3,941 s); runs/density.rst, sections 5 and 6 |
| top drc, lvs, antenna, equivalence | clean | drc clean (no marker, 2,866 s; density not judged), lvs 11 of 11, antenna clean, equivalence with the synthesis of the mended RTL 6 of 6 (mend-1: 5 of 6, u_sequencer.pass_rejected) | sign-off of final-24 |
| antenna, kit's deck without credit for diffusion that only a higher metal joins (project's check) | the kit's values, Ant_b 200, read from the kit | final-24: no marker (1,530 s); partition final-18: no marker (428 s); final-23: one gate at 206.9 (u_part_sw's input delay cell of seed_data[53]); final-21: 24 gates over 220, up to 825 | make antenna-strict on final-24 and final-18 at this commit, on final-23 and final-21 earlier |
| top IR drop, power | 1.0% | 0.126% (1.51 mV), the larger of VDD and VSS; 154.45 mW at typical with the four partitions (154.60 mW with the testbench before `3ea38c5`) | sign-off of final-24 in `make signoff` at `3ea38c5` |
| flat timing across the hierarchy, slow / typical / fast, setup and hold, both modes | WNS >= 0 | 12 of 12 lines pass on final-24 with final-18: func setup +0.170 / +2.210 / +3.326 ns, func hold +0.222 / +0.110 / +0.033 ns, shift setup +21.527 ns at slow, shift hold as func (final-23 the same; final-21: 12 of 12, func setup +0.164 ns and hold +0.038 ns at their worst); kit Liberty 0.1.4 (information, final-21): func setup -0.109 ns at slow on one endpoint (`u_seed_engine/u_multiplier/low_q[26]`), hold +0.016 ns at fast; not run on final-23 or final-24 | make flat-timing on final-24, make flat-timing-kit-liberty on final-21, with final-18 (sign-off's netlists and parasitics) |
| top's own registers against all registers of the clock, mean arrival (flat) | | final-24: clk_core +0.024 / -0.010 / -0.014 ns, clk_ingest +0.062 / +0.037 / +0.028 ns, as on final-23 (final-21: +0.017 and +0.065 ns at slow) | make flat-timing on final-24 |
| partitions' registers against the top's own, mean arrival | within 150 ps, slow and fast | final-24: clk_core -0.061 to +0.025 ns slow, +0.004 to +0.041 ns fast; clk_ingest -0.136 to -0.041 ns slow, -0.100 to +0.021 ns fast, worst 136.3 ps (u_part_sw, clk_ingest, slow), as on final-23; final-21: worst 131.9 ps | make clock-reference on final-24 (its final SPEF scaled to the corners; a bar of 10 ps and a missing SPEF fail, as they must, make clock-reference-cases) |
| top port registers, clock arrival | within 300 ps of the mean | pass: clk_core 151.5 ps, clk_ingest 166.6 ps at slow, 106.4 ps and 74.7 ps at fast, as on final-23 (final-21: 154.5 ps and 157.2 ps at slow) | make port-clocks STAGE=final PORT_LEVELS=vbf_top on final-24 |
| outline | 1.6:1 | 3,882.72 x 2,426.76 um (1.6000), 9,422,430 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| floorplan check of both levels | pass | 41 of 41 items (the table R0 with its middle 1.94 um north of the spine's) | make check-floorplan on place-12 and place-14 |
| layouts inside their outlines | every shape | partition final-18 and top final-24: every shape inside (final-10 and final-16: 17 layers past it, up to 0.63 um on TopMetal1) | make check-outline on final-18 and final-24 |
| partition views against sign-off's parasitics | within 1 ps | slow, typical and fast: 806 tables each, largest difference 0.000 ns (a view from the nominal SPEF fails at +0.127 ns) | make views-check on final-18 |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone, empty build folder) | about 20 minutes | 12 of 12 checks pass in 2,466 s with the machine otherwise idle, twice the aim (synthesis and the partition's placement from nothing, and the top's floorplan); 2,291 s on `925bf34` beside other runs; CI of the landing of `fa5e496` passed in 3,147 s | `.ci/run` on a clone of `8d417db`, empty HOME; CI record of `fa5e496` |
| coverage, lines and branches | 90% | 100% and 100%, both levels (top: 5 of 5 items) | sign-off of final-24; release runs of final-18 |
| mutants, all and control, top | 26 of 30, 14 of 20 | 26 and 18 (86.7% and 90%) in the sign-off of final-24 and on the first form of the mend (commit `8e62f1c`) (survivors 3, 15, 22, 29; control 93, 99), as on final-16 to final-23; survivors 3, 15, 22, 29, 93 and 99 are proved equal under legal inputs (make mutant-proofs, 33 cases, at this commit) | sign-off of final-24; make mutant-proofs |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain, every flop toggled at least 32 times each way | pass | pass on final-18 (fewest edges 69, 38 s) and on the routed top final-24 (fewest 71, 337 s; final-23: 71, 796 s); a held flop and two swapped flops fail, as they must | make scan-sim-partition, make scan-sim-top |
| no unknown control output after reset | pass | pass, 1,586 samples, on the synthesized netlists of this commit; a reset of 3 ns, under the 200 ns minimum, fails as it must (`apb_pready` unknown) | make reset-sim |
| sky130 reference, bench on its synthesized netlist | pass | 11 of 11 runs pass from three random starts and from all ones, the run `reset_core` with 25 points of the rejected-START sweep | signoff --only lock,design,bench,gatesim on vbf_sky130 in `make signoff` at `3ea38c5` |

RTL changes since the freeze:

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
- `3bac3cf` (first as `593d608`): the sequencer's `pass_rejected` left its
  reset branch, so that a core reset cannot clear it while clk_apb reads it
  (runs/mend.rst). The run `reset_core` of the testbench sweeps a core
  reset over the end of a rejected START and fails on the RTL before the
  change with 16 of 33 points in DONE.

## What is open

The project's own checks that still fail, and the weaknesses that are
known:

- Release 1.0 is not made. The top's `signoff run --release` has not run
  on final-24. `make signoff` from an empty build at `3ea38c5` rebuilt
  both layouts and passed every step up to the top's sign-off, which
  failed only its rebuilt check on the manifest's dated sums; after the
  fix (`1f1abc5`) the top's run was repeated on that build, but a full
  `make signoff` and `make compare-builds` against a second build have not
  run on these layouts (each takes most of a day).
  A clean clone of `b87efc0`, the flow before the diode stages, rebuilt the
  synthesis netlists, the partition to its final views and GDS and the top
  up to the trim (trim.odb) equal to this build, byte for byte or, for a
  database, as DEF (`scripts/compare_builds.py --def`, 27 outputs); its
  own patch and final stages follow the flow before the diode stages. The
  release notes (doc/release_notes.rst) describe the candidate package of
  final-23 and final-18, and the integration notes still give final-21's
  figures. The build of final-24 on a new machine, from an empty build
  folder, repeated every stage of final-23 that the run records give figures
  for, and its partition views equal the committed ones, but
  `make compare-builds` had no other build to compare with.
- Sign-off's antenna check does not see a gate whose protecting diffusion
  only a higher metal joins (signoff/pending, a 'tool:' row): `make
  antenna-strict` stands in. It passes on final-24 (no marker at the kit's
  Ant_b of 200) and on final-18 (no marker, 428 s at four threads beside the top's sign-off). The partition's own input
  diodes lie up to 110 um from their pins, so every input relies on the
  top's diode beside its pin.
- Sign-off's frozen check of the mend stage (signoff/vbf_top.mend.toml)
  stops with a TypeError on the start database's special nets, whose DEF
  holds empty `+ ROUTED` entries (signoff/pending, a 'tool:' row). `make
  mend-frozen` stands in: the ports, pin shapes, outline and clock nets of
  final-24 equal those of trim2, and the same comparison fails, as it must,
  on eco2 against final-24 (`make mend-frozen-cases`).
- The partitions' clock reference has 14 ps left at the slow corner
  (u_part_sw, clk_ingest, 136.3 ps, make clock-reference on final-23;
  18 ps on final-21): the pins of
  u_part_nw and u_part_sw for clk_ingest came out 0.13 to 0.14 ns earlier
  than the clock trim predicted for their three buf_16 cells.
- clk_core's stray leaf buffers (0.20 to 0.59 ns after the clock's mean at
  the slow corner on eco2-5) stay where the tree stage hung them: they
  clock no port register, and moving them onto the nearest nets with free
  loads made them later (clocks-3, runs/closure.rst, section 8). The tree
  stage is where they can be mended.
- TopMetal2 fails the kit's density rule TM2.c on both levels, since it
  belongs to the chip (specification, section 9); every other density
  rule passes on final-18 and final-21.
- Mutants: survivor 93 of the partition's draw stays open. The leg is
  proved to differ only once both of its distances reach 1,535 units, and
  that such a pair is out of range in both copies was read from the RTL
  and not proved. Eleven survivors are proved equal under legal inputs
  (`make mutant-proofs`, 33 cases with their controls, 1,836 s at four
  side by side, runs/mutants.rst): survivors 101 of the partition's draw
  and 25 of the draw with seed 2 under the bank ownership of the
  specification's section 2.3 taken as an assumption and not proved at
  the top, survivor 29 with a control on the partition alone, and
  survivors 22 and 93 of the top's draw with the clock gate modelled at the
  cycle level, which holds since its enable comes from clk_core flops
  (read from the RTL). Survivor 27 of the partition is caught by a table
  write during a pass of the run `distance`, which the interface allows.
- The top's own TopMetal1 stripes over the spine and the bay lie one site
  (0.48 um) east of the partitions' stripes, so each overlaps the
  full-height stripe beside it by 1.72 um (final-21's DEF). lvs and IR
  drop pass; the grid stage probably counts its offset from the core, which
  now starts one site inside the outline, and the offset was left.
- CI took 41 minutes on `8d417db` (2,466 s), twice its aim of about 20,
  within its limit of 180. The top's function run, whose mutants took
  longest at two jobs, now has five and the partition's three. A run of
  `.ci/run` on a clean clone of `9e52cd8` (empty HOME) passed the top's and
  the partition's function runs in 883 s and 1,030 s and synthesis in
  1,054 s beside them, and was cut off by the machine's stop before the
  placement, so CI's time at this commit is not known.
- The cell counts are twice the plan (runs/synthesis_sizing.rst), which is
  why the top's spine grew from 83 to 120 rows and the outline by 13%.
- `duplicates` lists repeats that were left: the clock trim
  (eco_clocks.tcl), the trim stage (eco_trim.tcl), the diode stage
  (eco_diodes.tcl), the nets stage (eco_nets.tcl) and the mend stage
  (eco_mend.tcl) repeat the ECO round's session set-up, the mend stage
  also the diode stage's place beside a partition pin and the nets stage's
  ending, and their shared rerouting (eco_reroute.tcl)
  repeats the ECO round's legalization of changed cells, since a change to
  the ECO round's script would run the routed top's stages again;
  balance.tcl's sweep of unloaded buffers repeats the place stage's sweep
  of scan-output drivers (6 lines), left since the place stage's
  script is shared with the signed-off partition; scripts/handoff.py
  repeats the opening text of scripts/memory_mapping.py's table; the proof
  models in tests/proofs repeat the port lists of the macros and of the
  table they stand for, and the run `distance` sets up its last pass as
  the one before it, as the run `queue` sets up its address-decode pass; the proof cases of scripts/mutant_proof.py repeat
  each other's entries where a control differs from its case in one line.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner;
  it has no layout, so gate simulation covers its synthesized netlist only.

## Use

The project needs the installed tools: the `signoff` command (sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` on both IHP levels and the bench on the reference, synthesis, macro check, partition placement, the top's floorplan, floorplan check of both levels, the strict antenna check's cases, the sign-off inputs check and its cases, and `signoff run --early` on every level |
| `make signoff` | both levels to GDS, the sign-off command on every level, and the project's own checks below; it takes hours |
| `make check-signoff-inputs`, `make check-signoff-inputs-cases` | every build file that a sign-off configuration or the hand-off step names is made by a make target of an earlier step of `make signoff` (read from make's rule database, without building); the two cases that must fail (the first step without the synthesized netlists, a file no target makes) |
| `make synth` | ORFS synthesis of the partition, the top and the sky130 reference |
| `make synth-top-base` | the top's layout base: its synthesis on a copy of the RTL with eco/pass_result.patch taken out |
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, patch, final; the top adds eco2, a second round of eco_round.tcl, clocks, eco_clocks.tcl, trim, eco_trim.tcl, diodes, eco_diodes.tcl, nets, eco_nets.tcl, trim2, eco_trim.tcl again, and mend, eco_mend.tcl, between its ECO and patch stages; the top starts from the layout base), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks`, `make clock-reference` | flat timing of the top with its partitions at three corners, both modes, setup and hold (fails where a worst slack is negative; `make flat-timing-kit-liberty` repeats it with the kit's later cell Liberty as information), clock insertion delay and skew at port registers, each partition's registers against the top's own (fails beyond 150 ps) |
| `make compare-builds OTHER=ROOT` | whether the build of the checkout at ROOT wrote the same synthesis netlists, stage databases, views and GDS as this one, byte for byte but for the checkout's folder (a database that differs is compared again as DEF) |
| `make views-check`, `make check-outline` | the partition's views written again from the layout and parasitics of its last sign-off run and compared with the flow's (fails above 1 ps); every shape of each level's GDS inside its outline |
| `make antenna-strict`, `make antenna-strict-cases` | the kit's antenna deck on each level's final GDS without credit for diffusion that only a higher metal joins (fails above the kit's own values, Ant_b 200, read from the kit), which sign-off's antenna check does not see; its four one-gate cases (ratios 770 and 210 must fail, 190 and 70 pass) |
| `openroad -python -no_init scripts/antenna_joins.py DATABASE [PIN ...]` | for each partition input pin of the top, the lowest layer through which a diode or driver on the top joins it, and the top's metal below that layer (a reading of the routed wires, not a check) |
| `make mend-frozen`, `make mend-frozen-cases` | the top's ports, pin shapes, outline and clock nets after the mend stage against its start, in place of sign-off's frozen check; the case that must fail |
| `make handoff`, `make mutant-proofs` | the hand-off package and its manifest from the signed-off build (handoff/README.rst); equivalence proofs of surviving mutants under legal inputs |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping), with the integration notes for the console chip and the
release notes. runs/ holds the table of runs and a record of each run that
decided something.
