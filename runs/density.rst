=======================================
Run record: metal density of the layouts
=======================================

The project's sign-off configurations leave the kit's density rules out
(sign-off judges them only with ``density = true`` under ``[decks]``), so
the drc check of each signed-off run notes that it did not judge density.
This record holds runs of the drc check with those rules on, from a
configuration that includes the level's own and adds only::

   [decks]
   density = true

(``signoff/scratch_density_LEVEL.toml``, not committed), each as
``signoff run signoff/scratch_density_LEVEL.toml --only drc -j 4 --out
DIR``, on the signed-off layouts. Figures come from the density deck's
report (``DIR/drc/density.log`` and ``density.lyrdb``).

1 Partition (final-10)
======================

The drc check failed with 9 rules broken (1,400 s); every other rule of
the main and extra decks passed. Global density after the flow's fill,
against the kit's limits::

   Activ      37.82%  [35, 55]      passes
   GatPoly    20.09%  [15, -]       passes
   Metal1     33.73%  [35, 60]      M1.j
   Metal2     25.67%  [35, 60]      M2.j
   Metal3     30.83%  [35, 60]      M3.j
   Metal4     33.27%  [35, 60]      M4.j
   Metal5     33.20%  [35, 60]      M5.j
   TopMetal1  41.39%  [25, 70]      passes
   TopMetal2   0.00%  [25, 70]      TM2.c

In 800 x 800 um windows, metal with its fill covers less than 25% in six
windows of Metal2 (16.4% to 24.5%, M2Fil.h), two of Metal3 (22.0% and
23.9%, M3Fil.h) and one of Metal5 (24.4%, M5Fil.h).

Causes, from the final stage's script and its fill rules: the stage fills
Metal1 to TopMetal1 with the platform's rules, which place one shape size
only (2 x 5 um, 1.2 um apart, 1.0 um from other metal), so a pitch holds
at most half its area in fill and a gap narrower than 4 um (the shape's
2 um and 1 um on each side) gets none,
which leaves the routed channels of Metal2 and Metal3 short. TopMetal2
belongs to the chip and is not used (specification, section 9, Power grid),
so TM2.c cannot be met inside either level.
A fill with smaller shapes as well is the change that these figures call
for; it changes the partition's extraction and views, and with them the
top's ECO and later stages, and was not made.

2 Top (final-16, with the partitions' layout)
=============================================

The drc check failed with 10 rules broken (4,301 s); every other rule
passed, as in the signed-off run. Global density of the whole outline,
the four partitions included::

   Activ      36.45%  [35, 55]      passes
   GatPoly    21.47%  [15, -]       passes
   Metal1     31.28%  [35, 60]      M1.j
   Metal2     25.56%  [35, 60]      M2.j
   Metal3     30.43%  [35, 60]      M3.j
   Metal4     32.80%  [35, 60]      M4.j
   Metal5     32.88%  [35, 60]      M5.j
   TopMetal1  47.28%  [25, 70]      passes
   TopMetal2   0.00%  [25, 70]      TM2.c

Windows of 800 x 800 um under 25% coverage: Metal1 one (23.8%, M1Fil.h),
Metal2 27 (16.4% to 24.8%, M2Fil.h), Metal3 nine (22.0% to 24.0%,
M3Fil.h), Metal5 three (24.4% to 24.6%, M5Fil.h). The top's final stage
fills with the same rules as the partition's, with the same causes.

3 Probes of a denser fill (partition)
=====================================

The partition's final stage was run again on its patch database (final-10's
input) in a scratch checkout whose final stage changed only the fill rules
of Metal1 to Metal5, and the kit's density deck (``density.drc``, as the
drc check calls it) was run on each GDS. The scratch change is not
committed. Global density, %, against 35:

=========================================================  ======  ======  ======  ======  ======
fill rules of Metal1 to Metal5                             Metal1  Metal2  Metal3  Metal4  Metal5
=========================================================  ======  ======  ======  ======  ======
the flow's: 2 x 5 um, 1.2 um apart, 1.0 um from metal       33.73   25.67   30.83   33.27   33.20
A: 2 x 5 and 2 x 2 um, 1.2 um apart, 1.0 um from metal      33.73   26.64   31.35   34.71   34.01
B: as A, 0.6 um apart                                       33.87   27.33   31.96   37.86   40.93
C: as B, 0.5 um from metal                                  39.88   30.25   34.14   41.40   45.50
D: as C, and 1 x 4 um shapes                                39.89   32.00   35.96   44.08   51.70
=========================================================  ======  ======  ======  ======  ======

The final stage's own timing of each (nominal extraction, which leaves fill
out) stayed at +0.542 ns setup and +0.123 ns hold. No variant reaches 35%
on Metal2, whose free area lies mostly in gaps between routed wires. The
spacings were chosen within the values of the kit's rule decks (fill to
metal 0.42 um, fill to fill 0.42 um in the deck's extra rules and 0.6 um
in its rule table), and no variant was run through the drc rules. Closing density needs more than the fill rules: Metal2
area in the partition, or fill that reaches narrower gaps.

4 Fill of Metal1 to TopMetal1
=============================

The final stage fills Metal1 to TopMetal1 of each level with its own fill
script (``flow/pnr/metal_fill.py``) in place of density_fill. The script
runs on the streamed GDS and takes the free area of each layer, which is the
die less other metal, blockages and the fill of blocks, each at its distance.
It cuts that area into pieces on a grid of cells, so a gap between wires gets
fill wherever a piece of the minimum width fits, and not only where a whole
2 x 5 um shape does. Pieces that the kit's deck would measure narrower than
the minimum width across a corner, or closer than the fill spacing where a
neck was cut, are dropped. No fill goes into a block's outline on a layer
that the block obstructs (the SRAMs on Metal1 to Metal4, and the partitions
in the top on Metal1 to Metal5), as with density_fill. TopMetal2 is not
filled. The fill is drawn into the level's fill cell (``vbf_partition_DEF_FILL``
and ``vbf_top_DEF_FILL``) and not into the database, since sign-off allows
fill in the GDS alone.

The script's rules are given in the following table, in um. The kit's decks
ask for fill 1 to 5 um wide and 0.42 um from fill and from metal on Metal1
to Metal5, and for TopMetal1 fill 5 to 10 um wide and 3 um from fill and
from metal.

=========  ==========  =======  ========  ===========  =========
layer      cell        to fill  to metal  to die edge  min width
=========  ==========  =======  ========  ===========  =========
Metal1     5 x 5       0.6      0.6       1.0          1.0
Metal2     5 x 5       0.6      0.6       1.0          1.0
Metal3     5 x 5       0.6      0.6       1.0          1.0
Metal4     5 x 5       1.2      1.0       1.0          1.0
Metal5     5 x 5       2.0      1.0       1.0          1.0
TopMetal1  10 x 5      3.0      4.9       4.9          5.0
=========  ==========  =======  ========  ===========  =========

Metal1 to Metal3 keep 0.6 um from metal because at the platform's 1.0 um the
same cutting left the partition's Metal2 at 31.7% and Metal3 at 34.3% (a
scratch trial on final-10's GDS). Metal4 and Metal5 have free area to spare,
and wider spacing keeps them near 40%. With 0.6 um between pieces and 1.0 um
from metal, Metal5 reached 51.9% in the same trial.
The distance to the die edge keeps a partition's fill clear of the top's
wires at its pins. TopMetal1 keeps the platform's shape and spacings.

4.1 Partition
-------------

The final stage was run on final-10's patch database in a scratch build
(150 s, of which the fill took 73 s), and the drc check with the density
rules on its layout failed TM2.c alone (1,847 s at ``-j 3``). Every other
rule of the main, extra and density decks passed. Global density comes from
the check's density log. Window coverage comes from the kit's density deck
run on the same GDS with MFil.h raised to 100% in a scratch copy of the
kit's rule values, so that every 800 x 800 um window is reported with its
coverage. The before figures are final-10's, from the same deck run on its
GDS. Density, %:

=========  ======  ======  ======  ======  =======
\          before          after
---------  --------------  -----------------------
layer      global  lowest  global  lowest  highest
           \       window  \       window  window
=========  ======  ======  ======  ======  =======
Metal1     33.73   32.17   40.02   39.61   41.36
Metal2     25.67   16.36   37.13   33.73   38.42
Metal3     30.83   21.95   38.53   32.27   41.49
Metal4     33.27   25.23   41.55   34.46   44.04
Metal5     33.20   24.44   38.81   30.18   43.17
TopMetal1  41.39   \       39.82   \       \
TopMetal2  0.00    \       0.00    \       \
=========  ======  ======  ======  ======  =======

The kit has no window rule for TopMetal1 and TopMetal2.

4.2 Top
-------

The top's final stage was run on final-16's patch database with the
partition's layout of section 4.1 (249 s, of which the fill took 147 s). In
the drc check with the density rules on its layout, the density deck failed
TM2.c alone. The check did not finish: the machine ran out of memory, which
it shared with other jobs, and ended three of the extra deck's runs, so the
top's other rules were not judged on the new fill. Global density comes from
the check's density log. The lowest windows come from the kit's
density deck run on the same GDS with MFil.h raised to 30%, so that every
window under 30% is reported with its coverage. The before figures are
final-16's, from section 2. Density, %:

=========  ======  ======  ======  ======
\          before          after
---------  --------------  --------------
layer      global  lowest  global  lowest
           \       window  \       window
=========  ======  ======  ======  ======
Metal1     31.28   23.8    42.01   ≥ 30
Metal2     25.56   16.4    40.24   ≥ 30
Metal3     30.43   22.0    40.03   ≥ 30
Metal4     32.80   ≥ 25    43.04   ≥ 30
Metal5     32.88   24.4    38.21   ≥ 30
TopMetal1  47.28   \       40.23   \
TopMetal2  0.00    \       0.00    \
=========  ======  ======  ======  ======

4.3 Timing
----------

The final stage's timing and parasitics did not change with the fill. Its
timing report and SPEF are the same as final-10's and final-16's but for
the date: setup +0.542 ns and hold +0.123 ns on the partition, +0.244 ns
and +0.058 ns on the top (slow and fast corner). The flow's extraction
reads no fill, neither density_fill's nor the new fill, so the coupling of
wires to fill is in no timing figure of the flow. The new fill stands
closer to the wires on Metal1 to Metal3 (0.6 um against 1.0 um) and covers
more area than the old, and its effect on delay was not estimated.

4.4 Density configuration
-------------------------

The density runs of a level can use a configuration that includes the
level's own and adds the density rules. Sign-off reads included files and
refuses a key that an included file has set, so such a configuration reads
exactly the level's files. The partition's would hold (proposed as
``signoff/vbf_partition.density.toml``, not committed)::

   include = "signoff/vbf_partition.toml"

   [decks]
   density = true

and the top's is alike. ``signoff validate`` accepted both. The runs of
this section read a scratch layout, so they used scratch copies of the
level's configuration with the files of the scratch build and the same
``[decks]`` table.

4.5 Open
--------

TM2.c (TopMetal2 global density, 0% against 25%) still fails on both levels,
since TopMetal2 belongs to the chip (specification, section 9, Power grid).
Every other density rule passes on both levels. The top's rules other than
density (section 4.2), LVS and the sign-off timing were not run to the end
on the filled layouts.

5 Partition final-18
====================

``signoff run signoff/vbf_partition.density.toml --only drc -j 3`` on
final-18, the partition laid out with the tiled fill, failed TM2.c alone
(2,048 s); every other rule of the main, extra and density decks passed,
window rules included. Global density from the deck's report::

   Metal1     39.91%    Metal4     41.47%    TopMetal1  40.07%
   Metal2     36.84%    Metal5     37.81%    TopMetal2   0.00%
   Metal3     37.61%

6 Top final-21
==============

``signoff run signoff/vbf_top.density.toml --only drc -j 4`` on final-21,
the top laid out with the tiled fill around four copies of final-18,
failed TM2.c alone (3,941 s, beside the top's sign-off run). Every other
rule of the main, extra and density decks passed, window rules included.
Global density of the whole outline from the deck's report::

   Activ      36.38%    Metal3     39.91%    TopMetal1  40.56%
   GatPoly    21.37%    Metal4     42.98%    TopMetal2   0.00%
   Metal1     41.94%    Metal5     37.03%
   Metal2     40.05%

With the top's sign-off of final-21 (drc, lvs and timing on the filled
layout, section 8 of runs/closure.rst), the open item of section 4.5 is
closed but for TM2.c, which the chip meets.
