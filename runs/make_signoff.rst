==============================================
Run record: make signoff from an empty build
==============================================

``make signoff`` ran at commit ``3ea38c5`` on a machine with an empty build
folder, started at 14:43. Its first step is the make target
``signoff-inputs`` (layout, the partition's views and ``make synth``), so
that every netlist named by a configuration's ``files.synth`` is built. The
step times and verdicts below are those in ``build/signoff_logs``.

1 Steps
=======

The next table lists the steps that ran before the script was stopped.

=========================  ========  ======================================================
step                       time (s)  verdict
=========================  ========  ======================================================
layout (signoff-inputs)    12,009    pass, every stage of final-24 (mend-2: 0 violations,
                                     setup +0.182 ns and hold +0.033 ns read after)
handoff                    253       pass
partition sign-off         1,220     SIGNOFF PASS, 31 checks, record 17 of 17
top sign-off               3,044     SIGNOFF FAIL, 31 checks pass, rebuilt 12 of 13
reference                  460       bench 16 of 16, gatesim 11 of 12 (pending row)
mend frozen                26        stops with a TypeError (pending row, 'tool:')
check-floorplan            9         pass
check-outline              5         pass
=========================  ========  ======================================================

The top's size, equiv and gatesim checks, which had found no
``build/synth/vbf_top/netlist.v`` when the first step built only the
layout, passed: size 2 of 2, equiv 6 of 6, gatesim 24 of 24.

The top's rebuilt check failed on one item::

    FAIL  rebuilt      12 of 13 items passed, 1 s
            fail handoff/manifest.tsv: differs from build/handoff/package/manifest.tsv

The manifest held SHA-256 sums of the package's GDS and SPEF files, and
those files carried the time at which they were written (the GDS library
and structure dates, the SPEF ``*DATE`` line), so a rebuild of the same
layout gave other sums. Every text view equalled the committed one. The
script was stopped during its strict antenna check, since each of its
later steps had already run on this build (section 2) and the top's
sign-off had to run again.

2 Fix and second run of the top
===============================

The hand-off step now writes the package's GDS files with those dates
blanked and its SPEF files with an empty ``*DATE``, and the manifest step
fails on a dated GDS or SPEF file (commit ``1f1abc5``). ``make handoff`` on
this build changed only the eight GDS and SPEF lines of
handoff/manifest.tsv. Whether a second build from an empty folder repeats
those sums was not run. ``make compare-builds``, which blanks the same
dates, found two builds of an earlier flow equal (runs/clean_build.rst).

The project's checks ran beside the sign-off steps, on this build, at
commit ``3ea38c5``:

========================  ======  ==========================================================
check                     result  figures
========================  ======  ==========================================================
antenna-strict            pass    no marker on either level (2,427 s at four threads)
flat-timing               pass    12 of 12, func setup +0.170 / +2.210 / +3.326 ns, hold
                                  +0.222 / +0.110 / +0.033 ns, shift setup +21.527 ns
port-clocks               pass    clk_core 151.5 ps, clk_ingest 166.6 ps (top, slow)
clock-reference           pass    worst 136.3 ps (u_part_sw, clk_ingest, slow)
views-check               pass    every entry within 0.001 ns
scan-sim                  pass    fewest rises and falls 71 (chain 18 of the top)
reset-sim                 pass    1,586 samples; the short reset fails as it must
mend-frozen               pass    its case fails as it must
mutant-proofs             pass    33 cases as expected (983 s)
check-macros              pass    both cases with a macro removed fail
check-signoff-inputs      pass    54 build files; both cases fail as they must
========================  ======  ==========================================================

The top's second run on this build, after the fix (``signoff run
signoff/vbf_top.toml --record -j 8``), gives SIGNOFF PASS, 31 checks (frozen, faults and record not applicable):
rebuilt 13 of 13, drc clean (3,366 s), lvs 11 of 11, equiv 6 of 6, gatesim
24 of 24, setup +0.144 ns, hold +0.033 ns, IR 0.126% (1.51 mV), 154.45 mW.
Its figures are in runs/signoff.csv. Rebuilt compares the manifest with
one written from this same build, so it shows the fix only once another
build is compared.
