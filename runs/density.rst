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
