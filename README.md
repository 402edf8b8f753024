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

The routed partition (final-6, the picture that the final stage writes,
scaled to 1,000 pixels): three trace banks in the corners, their read edges
on the central band, legs in the column and the pins on the south edge.

## Status

The design is **not signed off**. The partition is routed to GDS. Its last
whole sign-off run was on database final-4; the ECO has since been corrected
to repair on extracted wires, and its database final-6 was checked with
`signoff run --only` (below). The top is placed, but no placement of it has
yet routed globally without overflow, and its tree stage stops with DPL-0036
in the voxel FIFO, so the top has no routed database, no GDS and no sign-off
run, and flat timing has not run on routed views. The RTL was frozen at
commit `3468353`; it has changed twice since, each time for a line of a
sign-off report (below).

Figures of the partition marked final-6 come from the layout flow of the
commit that carries this README (stage reports) and from `signoff run
signoff/vbf_partition.toml --only
slack,electrical,routing,lvs,antenna,equiv,clocks,structure,placement,parasitics,corners,crossings`
on its database; drc, IR drop, power, gate simulation and the other checks
were not run on final-6, and their figures come from final-4 (flow at
`b864ba2`, `signoff run signoff/vbf_partition.toml --record`, which wrote
runs/signoff.csv) or final-5 (runs/layout_partition.rst, section 6). The
top's placements are recorded in runs/layout_top.rst. Function figures
(bench, coverage, mutants) come from CI of `b864ba2`; the RTL and bench have
not changed since.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off, whole run (`signoff run signoff/vbf_partition.toml --record`) | SIGNOFF PASS | 22 checks pass, 4 open (routing, drc, slack, electrical) | sign-off of final-4 |
| partition sign-off, layout and timing checks (`--only`, list above) | pass | SIGNOFF PARTIAL: 9 pass (placement, structure, antenna, crossings, equiv, parasitics, corners, clocks, lvs), 3 open: slack (hold), electrical (one pin), routing (one piece) | sign-off of final-6 |
| partition setup, functional, slow / typical / fast | WNS >= 0 | +0.285 / +2.316 / +2.794 ns (final-4: -0.948 ns at slow) | sign-off of final-6 |
| partition hold, functional and shift, slow / typical / fast | WNS >= 0 | -0.051 / -0.066 / -0.078 ns, at most 4 endpoints, all SRAM address pins behind a wire buffer that the repair at global routing added | sign-off of final-6 |
| partition slew and capacitance | Liberty limits | slew met; capacitance over on one pin, SRAM B_DOUT[9] at 67.63 fF against 64 (17 pins on final-4) | sign-off of final-6 |
| partition routing and DRC | clean | routing: 1 Metal2 piece below the minimum area; DRC not run on final-6 (final-5: the one M2.d piece, nothing else) | sign-off of final-6 and final-5 |
| partition LVS, equivalence, antennas, crossings, clocks | pass | pass | sign-off of final-6 |
| partition IR drop, power, rtl, gate simulation, grid | pass | pass; IR drop 0.099% (limit 2%), power 24.1 mW (final-5: 24.119 mW, IR pass) | sign-off of final-4 |
| partition setup, nominal extraction, slow corner | WNS >= 0 | +0.336 ns | final-6 stage report |
| partition hold, nominal extraction | WNS >= 0 | -0.087 ns, SRAM address pins | final-6 stage report |
| partition port registers, clock arrival | within 300 ps of the mean | clk_core: 3 registers up to 500.8 ps off at the slow corner (fails); 215.2 ps at the fast corner; clk_ingest 20.3 ps | make port-clocks STAGE=final PORT_LEVELS=vbf_partition on final-6 |
| partition minimum-area pieces after routing | 0 | 44,975 found, 1 left after the patch stage | final-6 reports/patch.txt |
| partition hold cells | | 3,190 cells, 52,091 um2 in the tree stage; 147 more in the ECO of final-4 (final-6's not counted) | tree-3, final-4 |
| partition utilization at global placement | 52% | 52.00% | make check-floorplan |
| top global routing | no overflow | 9,317 at best (table in the middle, timing-driven placement, the top's layer cuts); 19,696 and 100,379 with other placements | runs/layout_top.rst |
| outline | 1.6:1 | 3,656.16 x 2,286.90 um (1.599), 8,361,272 um2 | specification section 8.2 |
| channel between partitions | <= 60 um | 60.00 um | make check-floorplan |
| throughput | >= 999 voxels per 1,000 cycles | 1000 | bench `workload` |
| partial acceptance to voxel out | <= 20 cycles | 17 | bench `latency` |
| CI (`.ci/run` on a clean clone) | about 20 minutes | 33.1 minutes, 11 of 11 checks pass, with the partition's ECO running beside it | CI of `b864ba2` |
| coverage, lines and branches | 90% | 100% and 100%, both levels | CI of `b864ba2` |
| mutants, all and control | 26 of 30, 14 of 20 | top 26 and 18, partition 29 and 18 | CI of `b864ba2` |
| cells a partition (synthesis, buffers and ties aside) | 17,000 planned | 33,967 | runs/synthesis_sizing.rst |
| cells of the top's own logic | 13,000 planned | 30,831 | runs/synthesis_sizing.rst |
| scan shift, every chain | pass | pass on the routed partition (final-6, make scan-sim-partition) and the placed top (place-6) | make scan-sim |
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

- The top. Its global routing overflowed 9,317 times at best, in the middle
  of the spine round the geometry table, on the seed bus and the raw-capture
  hop (runs/layout_top.rst). Its tree stage stops with DPL-0036 in the voxel
  FIFO, also with the cross-partition sum's registers fixed at their
  partitions' pins (place-8 and tree-8, outside the flow); with one free
  site beside each FIFO cell the place stage itself failed. Global
  placement reports the top's cells at 64% of the free area of the spine
  and channel, 96% with its routability inflation, so the spine is too
  small for a top of twice the planned cells; a taller spine moves the
  outline off the 1.6:1 ratio, and a smaller top means RTL changes to the
  FIFOs. No routed database, GDS or sign-off run of the top exists, so flat
  timing has run only on synthesized netlists, and every layout check of
  the top is a pending row.
- The partition's open sign-off checks on final-6, each in signoff/pending
  with its figure: hold at up to 4 SRAM address pins (up to -0.078 ns at the
  fast corner), where the repair at global routing put a wire buffer on the
  path after hold was repaired; one SRAM output pin over its capacitance
  limit; one Metal2 minimum-area piece. A hold repair after the repair at
  global routing is next. A whole sign-off run of final-6 (drc, IR drop,
  power, gate simulation, mutants and --record) has not been made.
- Port registers of clk_core spread 500.8 ps from the mean at the slow
  corner on final-6 (make port-clocks, bar 300 ps).
- `make signoff` has not yet run end to end from a clean checkout. The
  partition was rebuilt from synthesis in this pass, but stage stamps were
  carried over where a script changed only in the top's branch.
- The cell counts are twice the plan (runs/synthesis_sizing.rst).
- The scan shift patterns flip each input with a probability of 1/16 a
  cycle, so the longest chains see only 12 to 18 transitions. The top's
  chains were shifted on its placed netlist (place-6), which has no tree.
- The reset simulation does not detect a reset shorter than its minimum,
  since every control output comes from a flop with an asynchronous reset.
- A second draw of mutants (`--seed 2`) on vbf_top catches 25 of 30, below
  the bar of 26; the survivors are listed in that run's mutants.csv.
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
| `make place-partition`, `make final-partition`, `make final-top` | layout stages (floorplan, grid, place, cts, grt, route, eco, final), each redone only when its inputs' content changes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain of both levels (routed netlists; `SCAN_NETLIST_STAGE=place` for the placed ones, which the top needs until it is routed), four-state reset simulation in Icarus |
| `make flat-timing`, `make port-clocks` | flat timing of the top with its partitions, clock insertion delay and skew at port registers |
| `make check-macros`, `make counts`, `make mapping` | macro check, cell counts, memory mapping table |

The specification is in doc/ (specification, interface, design review,
memory mapping). runs/ holds the table of runs and a record of each run that
decided something.
