# Ribes-VBF

Ribes-VBF is the volume beamformer of an intracardiac echo console. It stores
the RF traces of the transmit-receive pairs of a pass and sums them, delayed
to a sixteenth of a sample and weighted, into a cone of rays at one voxel per
core cycle, adding each pass to the partial voxel of the previous one. It is
implemented in IHP SG13G2 at 102.4 MHz as four hardened partitions of three
pair channels each under a top with ingest, sequencer, geometry table, APB
registers and the cross-partition sum. A synthesized sky130 build at 76.8 MHz
is kept as the reference.

![Placed partition](runs/vbf_partition_place.png)

The placed partition: three trace banks in the corners, their read edges on
the central band, legs in the column and the pins on the south edge.

## Status

The design is **not signed off**. Function, synthesis and placement of both
levels are done; clock trees, routing, GDS and sign-off are not started. The
figures below come from commit `59d7787` (RTL, constraints and layout
stages of the placement runs; the bench figures were confirmed by CI at
`f7c3e41`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, placed partition | 9.766 ns, WNS >= 0 | WNS +0.472 ns, TNS 0 (ideal clocks) | runs/placement.rst |
| core clock, slow corner, placed top | 9.766 ns, WNS >= 0 | WNS -0.126 ns, TNS -0.359 ns (ideal clocks) | runs/placement.rst |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| partition utilization at global placement | 52% | 52.00% | make check-floorplan |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| outline | 1.6:1 | 3,656.16 x 2,286.90 um (1.599) | make check-floorplan |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| SRAM macros | 13 with three pair channels | 12 trace banks + 1 table | make check-macros |
| top utilization in the spine | about 35% planned | 58.42% | runs/placement.rst |
| bench on RTL, both kits (`signoff --only lock,design,bench`) | pass | pass, 11 runs, every level | CI |
| setup and hold at every corner, IR drop, DRC, LVS | sign-off | not run | |

## What is open

- Clock trees, routing, GDS, hold repair at both corners and the whole
  sign-off run of both levels are not started.
- The cell counts are twice the plan (runs/synthesis_sizing.rst).
- Mutants and coverage are not yet in CI. The bench builds in about ten
  minutes at this size, so each sign-off bench check takes that long.
- The scan shift simulation and the four-state reset simulation are not
  written yet.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner.
- signoff/pending lists each open sign-off item.

## Use

The project needs the installed tools: the `signoff` command (sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Python 3 with pytest, and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench` on every level, synthesis, macro check, partition placement, floorplan check and `signoff run --early` on every level |
| `make synth` | ORFS synthesis of the partition, the top and the sky130 reference |
| `make place-partition`, `make place-top` | floorplan, power grid and placement stages |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
