==========================================
Ribes-VBF volume beamformer: release notes
==========================================

1 Status
========

The package below is the candidate for release 1.0. It is built from the
top's layout final-24 with four copies of the partition's layout final-18.
Final-24 is final-23 with the sequencer's pass-result flop taken off the
core reset, made on the routed database, and one partition input buffered
for the strict antenna check. Final-23 added antenna diodes beside the
partitions' inputs to final-21. The partition passes ``signoff run
--release`` with its hand-off views named under ``[[rebuilt]]``, and the
top passed it at final-21. Release 1.0 is made once the top's release run
passes on final-24 and ``make signoff`` from a clean checkout has rebuilt
both levels and ``make compare-builds`` finds them equal to this build.
Neither run has been made on final-24.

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
vbf_top        final-23  ``signoff run --record``                     SIGNOFF PASS, 31 checks
vbf_top        final-24  ``signoff run --record``                     SIGNOFF PASS, 31 checks
=============  ========  =========================================  ==========================

The kit's density rules, which the locked configurations leave out, pass
on both levels but for TM2.c, since TopMetal2 belongs to the chip.

3 Deliverables
==============

``make handoff`` writes the package into ``build/handoff/package``. The
text views are committed under handoff/, and handoff/manifest.tsv gives
every file of the package with its size and SHA-256. The package's GDS
and SPEF files carry no date of writing, so that a rebuild of the same
layout repeats them byte for byte. The hand-off
package's own notes list the views, and the integration notes give what
the chip needs to place the block. The next table gives the layouts'
checksums from the manifest.

===============================  ================================================================
file                             SHA-256
===============================  ================================================================
vbf_top/vbf_top.gds              394967fb120db8dbab0a43c2cd6cdffdd926511c47e01e68e160e956d6153ba8
vbf_partition/vbf_partition.gds  96d218c08c4c549ac33f89de8dfe08801daa1f39baebc503660675346d1e2d12
===============================  ================================================================

4 Open items
============

- The top's release run on final-24, and the rebuild from a clean
  checkout and its comparison (section 1). A clean checkout of the flow
  before the diode stages rebuilt the partition and the top up to its
  trim stage equal to this build.
- Survivor 93 of the partition's draw, proved at the leg with its last
  step, that the pair is then out of range, read from the RTL. Sign-off's
  bars of 85% and 70% are met on both levels.
- The integration notes give final-21's figures and are not yet written
  again from final-24.
- Sign-off's antenna check does not see a gate whose protecting diffusion
  only a higher metal joins. ``make antenna-strict``, the kit's deck
  without that credit at the kit's ratio of 200, stands in and passes on
  final-24 and final-18.
- The sky130 reference synthesizes but misses 76.8 MHz at its slow corner,
  and has no layout.
