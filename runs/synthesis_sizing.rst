======================================
Run record: first synthesis and sizing
======================================

1 Cause
=======

The plan sets ``PAIR_CHANNELS`` once, at the first synthesis, to the value
whose cell count comes nearest the planned 17,000 cells a partition and
81,000 in all. Both values were synthesized through OpenROAD-flow-scripts
with the project's settings (``ABC_AREA = 1``, ``SYNTH_HIERARCHICAL = 1``,
IHP slow corner, 9.765625 ns).

2 Result
========

The next table gives the partition counts of both values, as the flow's
``synth_stat.txt`` reports them (all instances, macros included).

=================  ===========  ===================  ======================
PAIR_CHANNELS      instances    chip area            standard-cell area
=================  ===========  ===================  ======================
4                  47,530       1.652 mm2            0.595 mm2
3                  35,620       1.240 mm2            0.448 mm2
=================  ===========  ===================  ======================

``PAIR_CHANNELS`` was set to 3, the nearer value. Its standard-cell area is
the 0.45 mm2 that the plan estimated for a partition, but at 12.6 um2 a cell
the count is twice the plan's, which assumed 26 um2 a cell.

The next table gives the counts of ``make counts`` at ``PAIR_CHANNELS = 3``,
buffers, ties and macros aside.

=================  =======  ======  ==========  ==================
level              cells    flops   plan        locked size bar
=================  =======  ======  ==========  ==================
vbf_partition      33,967   3,136   17,000      51,000
vbf_top (own)      30,831   5,699   13,000      39,000
all levels         166,699          81,000
vbf_sky130 (flat)  111,867  17,551
=================  =======  ======  ==========  ==================

3 What is open
==============

The counts stay about twice the plan. Eight legs of about 2,900 cells each
make up two thirds of a partition, because every leg keeps all 24 fraction
bits of d^2 in its residual and first difference. In the top, the seed engine
takes about 9,400 cells, the two 32-entry FIFOs about 6,500 and the APB
registers with their snapshot about 3,400. No logic was added or removed to
reach a size. The sky130 reference misses 76.8 MHz at its slow corner by
about 27 ns after a trial ``repair_design``, on the leg recursion; the
reference carries no timing target.
