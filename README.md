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

The routed partition: three trace banks in the corners, their read edges on
the central band, legs in the column and the pins on the south edge.

## Status

The design is **not signed off**. The partition is routed to GDS and has had
two whole sign-off runs. On the second, on database final-2, 22 checks
pass and seven stay open. The top is placed with its
clock trees, but its global routing overflowed, so it has no routed database
and no GDS. The RTL is frozen at commit `3468353`: from there on an RTL change
needs a reason from a report, a review or a failing test.

The partition figures come from the layout flow at commit `909f663`
(database final-2 in runs/runs.rst) and from
`signoff run signoff/vbf_partition.toml` on it. The top's figures come from
the flow at `93f397f` (runs/layout_top.rst, grt-2). Function figures
(bench, coverage and mutants) come from CI of `9f7ec43`.

| target | specification | measured | run |
|---|---|---|---|
| partition setup, slow corner, functional | WNS >= 0 | -0.457 ns (2 endpoints, scan_in[1] into scan data pins) | sign-off of final-2 |
| partition hold, every corner, both modes | WNS >= 0 | met | sign-off of final-2 |
| partition slew and capacitance | Liberty limits | up to 459 reset pins over in slew, 13 pins in capacitance | sign-off of final-2 |
| partition routing and DRC | clean | 0 router violations; sign-off: 5 pin shorts with VSS, 43,933 minimum-area, 4 spacing | sign-off of final-2 |
| partition LVS | clean | 1 short (VSS with two pin nets) | sign-off of final-2 |
| partition gate simulation, antennas, grid, crossings, equivalence, clocks | pass | pass | sign-off of final-2 |
| partition cell area after routing | | 607,827 um2 (final-1), of which 53,022 um2 hold cells from the tree stage | final-1 |
| partition utilization at global placement | 52% | 52.00% | make check-floorplan |
| top global routing | no overflow | 65,347 (92,021 before the raw-capture fix) | runs/layout_top.rst |
| outline | 1.6:1 | 3,656.16 x 2,286.90 um (1.599), 8,361,272 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 30.9 minutes, 11 of 11 checks pass, with a sign-off run beside it on the machine | CI of `9f7ec43` |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI |
| mutants, all and control | 26 of 30, 14 of 20 | top 26 and 18, partition 29 and 19 | CI |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass, placed netlists of both levels | make scan-sim |
| no unknown control output after reset | pass | pass, 1,495 samples | make reset-sim |

## What is open

- The top: global routing overflowed 65,347 times, mostly in tiles over the
  partitions, whose abstracts block every routing layer, on the seed bus and
  the raw-capture hop. Fixing the raw-capture stages at their edges took it
  down from 92,021. The spine is 58% full against the 35% of the plan. Next
  is to leave Metal5 over the partitions to the top, or a taller spine. No routed database, GDS or sign-off
  run of the top exists, and flat timing has not been run on routed views.
- The partition's failed sign-off checks, each listed in signoff/pending
  with its figure: rtl (186 leg registers unmatched), routing and DRC (pin shorts with VSS at the south
  edge, minimum area), LVS (one short), slack (a scan input that shift-mode
  hold repair delayed) and electrical (reset nets behind x1 fanout buffers).
- `make signoff` has not yet run end to end from a clean checkout. The
  partition's databases were built stage by stage while the stage scripts
  changed; changes that could not alter the partition (settings for the top
  alone, thread-count plumbing) were not rebuilt for it.
- The cell counts are twice the plan (runs/synthesis_sizing.rst).
- The scan shift simulation has run on the placed netlists, not yet on the
  routed one. Its patterns flip each input with a probability of 1/16 a
  cycle, so the longest chains see only 12 to 18 transitions.
- The reset simulation does not detect a reset shorter than its minimum,
  since every control output comes from a flop with an asynchronous reset.
- A second draw of mutants (`--seed 2`) on vbf_top catches 25 of 30, below
  the bar of 26; the survivors are listed in that run's mutants.csv.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner,
  and its gate simulation has not been run.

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
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, final), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels, four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions, clock insertion delay and skew at port registers |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
