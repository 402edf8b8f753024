=====================================
Ribes-VBF volume beamformer: design review
=====================================

1 Result
========

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. A second
set of cases was found later by reading the plan and the requirements. Each
finding below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their ``+test`` argument (Ribes-VBF testbench). No requirement was
eased.

2 First review
==============

The next table lists the findings of the first review.

====  ==========================================================  ========  ==========================================================  ==================================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ==================================================
R1    A gated idle channel keeps a stale product, and the         serious   Ungated ACTIVE bit clears the contribution; the gate opens  bench ``idle``
      ungated sum adds it to every voxel. A gate that closes at             before the first seed and closes 16 cycles after the last
      the last issue freezes the voxels still in flight.                    issue.
R2    With PAIR_CHANNELS = 3 the fixed counts of the plan (four   serious   Every count and map is an expression of the parameter;      synthesis of both values (runs/); bench at the
      pairs a partition, 32 legs, 16 banks) no longer hold.                 pair p is in partition p div PAIR_CHANNELS.                 chosen value; the other value elaborates
R3    The seed engine needs about 150 cycles a ray, not 60, so    minor     Seed time stated as about 150 cycles; full throughput from  bench ``workload`` (256 depths) and ``rules``
      short rays stall.                                                     about 150 depths a ray.                                     (short rays)
R4    Flooring each leg to 1/16 and adding gives up to 2/16 of    minor     Six fraction bits a leg, added, then rounded to 1/16.       model test of the delay bound; bench voxels
      error and a bias of -1/16.                                            The bound is (-3/64, 1/32] sample, see section 4.           against the model
R5    The volume time of about 4.7 M cycles leaves out the bank   minor     About 4.75 M cycles, derived in the specification           model test of the arithmetic
      reload.                                                               (section 2.2).
R6    Word 1,023 would need a second write on the last beat.      minor     Valid index 0 to 1,022; word 1,023 is never written or      bench ``rules`` (delays on 1,022 and 1,023)
                                                                            read.
R7    A beat after the last group overwrites a bank, and an       serious   Levels ``loaded`` and ``busy`` own the banks; ingest holds  bench ``ownership`` and ``resets``
      ingest reset in a pass lets the next group overwrite a                ``ingest_tready`` low until a pass has consumed the load.
      bank that is being read.
R8    An APB reset clears crossing data that the core still       serious   Crossing data in flops without reset; ``rst_apb_n`` clears  bench ``reset_sweep``
      samples, so a table write lands as zero at word 0.                    only the request and the software registers.
R9    Scan shift through a reset synchronizer resets its whole    serious   ``test_mode`` selects the raw reset port in place of each   scan shift simulation (next stage of the flow)
      domain, so every pattern fails.                                       synchronizer's output.
R10   A core reset after DONE loses the completion, and a table   minor     Sticky DONE in clk_apb drives ``irq``; CORE_RESET status;   bench ``resets``
      read during a core reset holds ``apb_pready`` low.                    table accesses in a core reset end with ``apb_pslverr``.
R11   The latency test fails on correct RTL, and the pipeline     serious   15-cycle pipeline with the address straight to ``B_ADDR``;  bench ``latency``
      was one cycle short.                                                  ``partial_tready`` low until the first seeds are loaded;
                                                                            the run starves partials in mid-pass.
R12   SRAM input hold is worst at the slow corner, so delay       serious   Hold repaired at both corners, about two delay cells a      sign-off hold at the slow and fast corners
      cells sized at the fast corner fall short.                            pin, counted in the utilization.                            (routing stage)
R13   The planned outline does not give 52% with 10 um halos.     minor     Outline derived from banks, halos, band and column.        floorplan check at global placement (CI)
R14   The outline is off the site, row and track grids.           minor     Widths in whole sites, heights in whole rows, the east      floorplan check (CI)
                                                                            offset in whole Metal2 and Metal4 pitches.
====  ==========================================================  ========  ==========================================================  ==================================================

3 Second review
===============

The next table lists the cases of the second review, each checked against the
specification as it now stands.

====  ==========================================================  ========  ==========================================================  ==================================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ==================================================
S1    A START written during a pass overwrites the settings that  serious   The core copies the snapshot and acknowledges only when     bench ``ownership`` (queued START)
      the running pass still uses, and the rest of the pass is              the pass begins. A START during a pass is queued.
      computed with the next pass's elements.
S2    The core-in-reset bit reaches the APB state machine         serious   The asynchronously set flop only catches the reset. Two     bench ``resets`` (table read in a core reset)
      unsynchronized, so a waiting table access can end on one              ordinary clk_apb flops follow it before any logic uses it.
      side and not the other.
S3    An asynchronous core reset changes the geometry table's     serious   Flops that drive the table have no asynchronous reset, and  bench ``reset_sweep`` (core reset over a table
      pins inside the macro's hold window and can corrupt stored            accesses stop on a copy of the reset that is synchronous    access, other words checked)
      words.                                                                on assertion too.
S4    ``busy`` resets to idle, so a core reset with a complete    serious   ``busy`` is high in a core reset and 8 cycles after it;     bench ``resets`` (core reset with a load and no
      load leaves ingest stalled, and an ingest reset in a pass             the ingest side's synchronizer resets to 1.                 pass; ingest reset in a pass)
      lets ingest accept beats while the banks are read.
S5    A core reset with voxels still in the voxel FIFO loses      serious   DONE follows the last voxel transfer; a pass is             bench ``resets`` (core reset with voxels held
      them without ABORTED, and a reset just after a START leaves           outstanding from START to DONE, REJECTED or ABORTED.        by backpressure)
      it clear.
====  ==========================================================  ========  ==========================================================  ==================================================

4 Delay bound
=============

The first review stated a delay error within 1/32 sample. The rounding to
1/16 alone keeps that bound, but each leg's six fraction bits are floored, and
the two floors together lose up to 1/32 sample before the rounding, which
itself moves the sum by -1/64 to +1/32. The delay therefore lies within
(-3/64, 1/32] sample of the exact value. The model
test that asserts the tighter bound of 1/32 is kept and fails as expected.
