==========================================
Ribes-VBF volume beamformer: release notes
==========================================

1 Status
========

The package below is the candidate for release 1.0. It is built from the
top's layout final-21 with four copies of the partition's layout final-18.
Both levels pass ``signoff run --release``, with their hand-off views
named under ``[[rebuilt]]``. Release 1.0 is made once ``make signoff`` from
a clean checkout has rebuilt both levels and ``make compare-builds``
finds them equal to this build. That run has not been made.

2 Sign-off
==========

The next table gives the verdict of each level.

=============  ========  =========================================  ==========================
level          layout    run                                        result
=============  ========  =========================================  ==========================
vbf_partition  final-18  ``signoff run --record``                     SIGNOFF PASS, 29 checks
vbf_partition  final-18  ``signoff run --release``                    SIGNOFF PASS, 31 checks
vbf_top        final-21  ``signoff run --record``                     SIGNOFF PASS, 30 checks
vbf_top        final-21  ``signoff run --release``                    SIGNOFF PASS, 32 checks
=============  ========  =========================================  ==========================

The kit's density rules, which the locked configurations leave out, pass
on both levels but for TM2.c, since TopMetal2 belongs to the chip.

3 Deliverables
==============

``make handoff`` writes the package into ``build/handoff/package``. The
text views are committed under handoff/, and handoff/manifest.tsv gives
every file of the package with its size and SHA-256. The hand-off
package's own notes list the views, and the integration notes give what
the chip needs to place the block. The next table gives the layouts'
checksums from the manifest.

===============================  ================================================================
file                             SHA-256
===============================  ================================================================
vbf_top/vbf_top.gds              8e597928daa26f7bb625c14e9119fe5976a135e03718b4ab8a57d2ce71ccbb08
vbf_partition/vbf_partition.gds  6b3ce6a67212b561ba0dbea3fcd500bfa0f6ead43ff528ded47cfcad864d9b7b
===============================  ================================================================

4 Open items
============

- The rebuild from a clean checkout and its comparison (section 1).
- Mutant survivors without a catching test or proof: partition 93 and 101,
  top 22, 29 and 93, and 25 of the draw with seed 2. Sign-off's bars
  of 85% and 70% are met on both levels.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner,
  and has no layout.
