=================================================
Run record: make signoff from a clean checkout
=================================================

``make signoff`` on a fresh clone of commit ``86d80b5`` (the signed-off
layouts' flow, with ``make signoff`` running two layout stages side by
side), in its own folder with an empty build folder, started at 00:42.
Stage times below are those that the run printed; the layout stages run at
eight threads, as the flow fixes them, and the two levels' stages and other
work shared the machine's 15 cores. ``make compare-builds
OTHER=CLONE_ROOT`` compared each output with the build of this repository
that made final-10 and final-16, byte for byte but for the checkout's
folder (which a database records with the extraction rules' path) and the
time of writing (a SPEF's date line, a GDS file's dates).

1 Layout
========

======================  ========  ==============================================================
stage                   time (s)  compared with this repository's build
======================  ========  ==============================================================
synthesis, both levels  98        netlists identical
partition floorplan     3         identical
partition pdn           2         identical
partition place         502       identical
partition cts           111       identical
partition grt           77        identical
partition views, grt    33        three Liberty views and LEF identical
partition route         731       identical
partition eco           1254      identical
partition patch         118       identical
partition final         74        database, GDS, netlist, DEF and SPEF identical (final-10)
partition views, final  81        three Liberty views and LEF identical
top floorplan and pdn   5         identical
top place               1783      identical (place-11)
top cts                 103       identical (tree-11)
top grt                 247       identical (grt-12)
top route               1599      identical (route-12)
top eco                 3980      database bytes differ, DEF identical (eco-5)
top eco2                3130      database bytes differ, DEF identical (eco2-4)
top trim                582       database bytes differ, DEF identical (trim-4)
top patch               119       database bytes differ, DEF identical
top final               107       GDS identical, database bytes differ, DEF identical (final-16)
======================  ========  ==============================================================

The layout ended at 04:10, 3 hours 28 minutes after the start. Every
output is the same as the one that was signed off, although stage stamps
had been carried over where a shared script changed without changing a
stage's output (listed in the README): the rebuild bears out each of those
carry-overs. The top's databases from the ECO on differ in their bytes
and not as DEF: a database also holds record numbers that follow the order
of its edits, which were not examined further. The figures
that the ECO stages print match their runs' records: eco 2,104 new cells
(21,277.5 um2) and antenna rounds of 234, 17 and 1 nets; eco2 861 new
cells (15,716.3 um2), and -0.273 ns setup and +0.064 ns hold read after
it.

``make compare-builds OTHER=/var/cache/ribes-vbf/clean/ribes`` (all
outputs above, 29 files) ends with every output the same. The comparison
was seen to fail on a copy of a database with one bit changed, on a
missing file, and, as DEF, on two different databases.

2 Sign-off and the project's checks
===================================

After the layout, the run calls ``signoff run`` on the partition, the top
and the reference, then the project's checks (floorplan, scan shift, reset,
flat timing, port clocks). Verdict lines from its logs
(``build/signoff_logs/signoff_LEVEL.log`` of the clone)::

   SIGNOFF PASS vbf_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS vbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable there, since the clone has no lock
folder beside it. Each run's record check compared its 17 figures with
runs/signoff.csv and passed, so the figures are those of final-10 and
final-16 (setup +0.284 ns and +0.190 ns, hold +0.123 ns and +0.063 ns,
24.145 mW and 155.28 mW). The partition's run took 24 minutes (drc 1,466
s) and the top's 76 minutes (drc 4,548 s).

The project's checks that follow, with their step verdicts
(``build/signoff_logs/*.result``), ended at 06:08:

=================  =======  ===================================================================
step               verdict  what it read
=================  =======  ===================================================================
check_floorplan    fail     40 of 41 items; ``vbf_top:geometry_table`` fails (README, open items)
scan_sim           pass     every chain of both routed netlists (the top in 260 s)
reset_sim          pass     no control output unknown after reset; the tied-reset case fails
flat_timing        pass     -0.232 ns at slow and -0.054 ns at fast, read with the kit's Liberty
port_clocks        fail     the top's and the partition's port registers at slow, as on final-16
=================  =======  ===================================================================

The ``flat_timing`` step passed although both corners missed: at commit
``86d80b5`` the make target failed only where the script could not run.
Since then it also fails where a corner's worst slack is negative or a
summary line does not read (seen to fail on final-16 with final-10), and
it reads the platform's Liberty (runs/signoff_top.rst, section 9). The
reference's sign-off step (``--only lock,design,bench,gatesim``) ended
SIGNOFF PARTIAL with gatesim open, as listed in signoff/pending.
