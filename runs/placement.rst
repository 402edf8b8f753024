====================================
Run record: placement of both levels
====================================

1 First placement
=================

Both levels were placed on the synthesized netlists with three pair channels,
through the project's floorplan, grid and place stages (``make
place-partition``, ``make place-top``), with ``repair_design`` after global
placement and no setup repair. Timing is at the slow corner with placement
parasitics and ideal clocks.

The partition's worst path was a scan output of the clk_ingest chain timed
against clk_core, because the functional SDC put every scan port on
clk_core::

   u_word_builder/bank_data[67]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1) ... scan_out[3] (out)
   -6.998   slack (VIOLATED)

Its worst real path, from a leg's residual into the first fraction stage,
missed by 0.729 ns on unsized cells.

The top's worst path ran from the seed engine's mode register through about
20 levels of x1 cells (the ``now`` multiplexer, a subtraction of the frame
start, the frame and slot compares and the operand case) into the multiplier
operand flops::

   u_seed_engine/mode_q[0]$_DFF_P_/CLK ... u_seed_engine/mul_b_q[6]$_DFF_P_/D
   15.369   data arrival time
   -6.613   slack (VIOLATED)

2 Fixes
=======

The scan ports are now timed on their own chains' clocks, as the place stage
stitches them (interface specification, section 1). The seed engine keeps a
registered frame counter and registers its operand selects and strobes one
cycle ahead, which takes the operand path from 20 levels to 3 with the same
cycle counts. The place stage runs ``repair_timing -setup`` after
``repair_design``, so that the placed figures judge the RTL and the
floorplan. The top's repair limit is the whole core, because the resizer
counts the partitions in its utilization.

3 Result
========

The next table gives the figures before and after, from the place stage's
reports (``build/pnr/LEVEL/reports/place.timing.rpt`` and
``global_place.util``).

=================  ==================  ==================  ==============
level              WNS / TNS before    WNS / TNS after     utilization
=================  ==================  ==================  ==============
vbf_partition      -6.998 / -16.52 ns  +0.472 / 0 ns       52.00%
vbf_top            -6.613 / -228.4 ns  -0.126 / -0.359 ns  58.42% (spine)
=================  ==================  ==================  ==============

The partition's worst path is now the leg recursion itself, from a first
difference bit into the next term (+0.472 ns). The top's worst paths are
scan inputs on the west edge that reach the north-east and south-east
partitions over a 0.57 pF wire with no buffer (-0.126 ns), and the seed
engine's product into the C0 register (-0.125 ns). Both are within the
0.49 ns allowed at placement.

4 Not checked
=============

Clock trees, hold, the fast corner, routing and extracted parasitics were not
run. The top was timed against the partition's placed abstract, whose clock
latency is that of an ideal clock.
