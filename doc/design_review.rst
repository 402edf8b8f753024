==========================================
Ribes-VBF volume beamformer: design review
==========================================

1 Result
========

The architecture plan was reviewed before design work began, and a second
set of cases was found later by reading the plan and the requirements. Each
finding below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument. No requirement was eased.

2 First review
==============

The next table lists the findings of the first review.

====  ==========================================================  ========  ==========================================================  ==================================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ==================================================
R1    A gated idle channel keeps a stale product, and the         serious   Ungated ACTIVE bit clears the contribution. The gate opens  bench ``idle`` (a pass with idle channels after
      ungated sum adds it to every voxel. A gate that closes at             before the first seed and closes 16 cycles after the last   one with all active)
      the last issue freezes the voxels still in flight.                    issue.
R2    With PAIR_CHANNELS = 3 the fixed counts of the plan (four   serious   Every count and map is an expression of the parameter, and  synthesis of both values
      pairs a partition, 32 legs, 16 banks) no longer hold.                 pair p is in partition p div PAIR_CHANNELS.                 (runs/synthesis_sizing.rst); bench at the chosen
                                                                                                                                        value 3; the partition RTL elaborates at 4
R3    The seed engine needs about 150 cycles a ray, not 60, so    minor     Seed time stated as 119 cycles a ray at three pair          bench ``workload`` (256 depths) and ``settings``
      short rays stall.                                                     channels, with full throughput from 119 depths a ray.       (short rays)
R4    Flooring each leg to 1/16 and adding gives up to 2/16 of    minor     Six fraction bits a leg, added, then rounded to 1/16. The   model test of the delay bound; bench voxels
      error and a bias of -1/16.                                            bound is (-3/64, 1/32] sample, see section 4.               against its own model
R5    The volume time of about 4.7 M cycles leaves out the bank   minor     About 6.52 M cycles for eleven passes, derived in the       model test of the volume arithmetic
      reload.                                                               specification (section 2.2).
R6    Word 1,023 would need a second write on the last beat.      minor     Valid index 0 to 1,022, and word 1,023 is never written or  bench ``settings`` (delays on 1,022, 1,023 and
                                                                            read.                                                       below zero)
R7    A beat after the last group overwrites a bank, and an       serious   Levels ``loaded`` and ``busy`` own the banks, and ingest    bench ``queue`` (beats after the last group),
      ingest reset in a pass lets the next group overwrite a                holds ``ingest_tready`` low until a pass has consumed the   ``reset_ingest`` and ``reset_core``
      bank that is being read.                                              load.
R8    An APB reset clears crossing data that the core still       serious   Crossing data in flops without reset, and ``rst_apb_n``     bench ``reset_apb`` (reset in each clk_apb cycle
      samples, so a table write lands as zero at word 0.                    clears only the request and the software registers.         of a table write and of a START)
R9    Scan shift through a reset synchronizer resets its whole    serious   ``test_mode`` selects the raw reset port in place of each   ``make scan-sim`` (every chain of the routed partition,
      domain, so every pattern fails.                                       synchronizer's output.                                      final-18, and the routed top, final-21, both flops of
                                                                                                                                        every reset synchronizer on a chain)
R10   A core reset after DONE loses the completion, and a table   minor     Sticky DONE in clk_apb drives ``irq``, a CORE_RESET status  bench ``reset_core``
      read during a core reset holds ``apb_pready`` low.                    bit, and table accesses in a core reset end with
                                                                            ``apb_pslverr``.
R11   The latency test fails on correct RTL, and the pipeline     serious   15-cycle pipeline with the address straight to ``B_ADDR``,  bench ``latency`` (17 cycles)
      was one cycle short.                                                  ``partial_tready`` low until the first seeds are loaded,
                                                                            and the run starves partials in mid-pass.
R12   SRAM input hold is worst at the slow corner, so delay       serious   Hold repaired at both corners, about two delay cells a      the tree and ECO stages with both corners loaded;
      cells sized at the fast corner fall short.                            pin, counted in the utilization.                            partition sign-off of final-18 meets hold at every
                                                                                                                                        corner in both modes (+0.073 ns at fast), with a
                                                                                                                                        delay cell at each SRAM input left near hold by
                                                                                                                                        the ECO's repair at global routing
R13   The planned outline does not give 52% with 10 um halos.     minor     Outline derived from banks, halos, band and column          ``make check-floorplan`` at global placement
                                                                            (specification section 8.1).
R14   The outline is off the site, row and track grids.           minor     Widths in whole sites, heights in whole rows, and the east  ``make check-floorplan``
                                                                            offset in whole Metal2 and Metal4 pitches.
====  ==========================================================  ========  ==========================================================  ==================================================

3 Second review
===============

The next table lists the cases of the second review. Each held for the plan
and is fixed in the specification and the RTL.

====  ==========================================================  ========  ==========================================================  ==================================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ==================================================
S1    A START written during a pass overwrites the settings that  serious   The core copies the snapshot and acknowledges only when     bench ``queue`` (queued and refused STARTs)
      the running pass still uses, so the rest of the pass is               the pass begins, and a START during a pass is queued.
      computed with the next pass's elements.
S2    The core-in-reset bit reaches the APB state machine         serious   The asynchronously set flop only catches the reset, and     bench ``reset_core`` (table read in the first
      unsynchronized, so a waiting table access can end on one              two ordinary clk_apb flops follow it before any logic uses  cycle of a core reset)
      side and not the other.                                               it.
S3    An asynchronous core reset changes the geometry table's     serious   Flops that drive the table have no asynchronous reset, and  bench ``reset_table`` (core reset in each cycle of
      pins inside the macro's hold window and can corrupt stored            accesses stop on a copy of the reset that is synchronous    a table access, other words checked)
      words.                                                                on assertion too.
S4    ``busy`` resets to idle, so a core reset with a complete    serious   ``busy`` is high in a core reset and 8 cycles after it,     bench ``reset_core`` (load and no pass) and
      load leaves ingest stalled, and an ingest reset in a pass             and the ingest side's synchronizer resets to 1.             ``reset_ingest`` (reset in a pass)
      lets ingest accept beats while the banks are read.
S5    A core reset with voxels still in the voxel FIFO loses      serious   DONE follows the last voxel transfer, and a pass is         bench ``reset_core`` (voxels held by backpressure)
      them without ABORTED, and a reset just after a START                  outstanding from START to DONE, REJECTED or ABORTED.
      leaves it clear.
====  ==========================================================  ========  ==========================================================  ==================================================

4 Delay bound
=============

The first review stated a delay error within 1/32 sample. The rounding to
1/16 alone keeps that bound, but each leg's six fraction bits are floored, and
the two floors together lose up to 1/32 sample before the rounding, which
itself moves the sum by -1/64 to +1/32. The delay therefore lies within
(-3/64, 1/32] sample of the exact value. The model test that asserts the
tighter bound of 1/32 is kept and fails as expected.
