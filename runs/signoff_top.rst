=====================================================
Run record: sign-off of the top (final-14 to final-16)
=====================================================

Section 8 holds the run that signs the top off: ``signoff run
signoff/vbf_top.toml --record`` on final-16, SIGNOFF PASS. Sections 1 to
7 are the earlier layouts' runs. Their output folder,
``build/signoff/vbf_top``, now holds the run of final-16.

Excerpts of the reports of ``signoff run signoff/vbf_top.toml --only``
(every check but drc and the RTL-level checks: lock, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels) on final-14, and of ``make
flat-timing``, copied from the files named above each block. The run
record is layout_top.rst, section 12. The record of final-13 is in this
file's history (commit ``b83484d``).

1 Verdict
=========

From the run's console output (``build/signoff/vbf_top``), in the order
that the checks ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 70 s
   FAIL  antenna      1 of 2 items passed, 119 s
           fail pending/*: nothing fails under the pending row vbf_top:antenna: remove the row
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  crossings    11 of 11 items passed, 210 s
   OPEN  electrical   3 of 19 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 212 s
   OPEN  slack        36 of 39 items passed, 214 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  macros       11 of 11 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 522 s
   PASS  clocks       22 of 22 items passed, 522 s
   PASS  exceptions   3 of 3 items passed, 522 s
   PASS  sdc          22 of 22 items passed, 524 s
   PASS  power        5 of 5 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   OPEN  routing      5 of 11 items passed, 1158 s
   FAIL  rtl          7 of 8 items passed, 1278 s
           fail pending/*: nothing fails under the pending row vbf_top:rtl: remove the row
   PASS  ir           2 of 2 items passed, 1359 s
   FAIL  lvs          11 of 12 items passed, 1473 s
           fail pending/*: nothing fails under the pending row vbf_top:lvs: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail vbf_partition: build/signoff/vbf_partition/report.json says PASS, but changed since: rtl/top/vbf_seed_engine.sv
   figures: synth_cells=33503 die_area_um2=9.4224e+06 core_area_um2=9.4224e+06 cell_area_um2=7.9933e+05
      wire_length_um=4.5315e+06 power_mw=154.1 period_ns=9.7656 setup_slack_ns=-0.21525 hold_slack_ns=-0.004063
      timed_endpoints=26971 exceptions=30 excepted_endpoints=3892 max_delays_ns=79.766
   SIGNOFF FAIL vbf_top (not signed off): 17 passed; failed: rtl, antenna, lvs, levels; open: routing, slack, electrical; ...

The antenna, rtl and lvs rows were removed after this run, so those
checks pass on final-14. Levels failed because the partition's whole run
predated the seed engine's RTL change; with that run repeated on the
current RTL (SIGNOFF PASS, the same figures), ``signoff run --only
levels`` passes.

2 Worst setup path (functional, slow corner)
=============================================

From ``build/signoff/vbf_top/timing/func/slow_1p08V_125C/setup.rpt``
(the data path's end, and the capture clock's end)::

   Startpoint: u_seed_engine/u_multiplier/product[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_seed_engine/f0_q[40]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   ...
        2    8.4149    0.0844    0.1119   10.4335 ^ u_seed_engine/_11499_/Y (sg13g2_nand2_2)
        2   31.0572    0.4541    0.4178   10.8513 v u_seed_engine/_11502_/Y (sg13g2_nand3_1)
        2    7.7602    0.1117    0.1444   10.9957 ^ u_seed_engine/_11504_/Y (sg13g2_nand2_2)
        2   10.1870    0.1798    0.2086   11.2043 v u_seed_engine/_11507_/Y (sg13g2_nand3_1)
        2    7.7925    0.0830    0.0977   11.3020 ^ u_seed_engine/_11509_/Y (sg13g2_nand2_2)
        2   12.5232    0.2111    0.2217   11.5236 v u_seed_engine/_11512_/Y (sg13g2_nand3_1)
        2    9.2490    0.0852    0.1097   11.6333 ^ u_seed_engine/_11514_/Y (sg13g2_nand2_2)
        2   10.5722    0.1848    0.2020   11.8353 v u_seed_engine/_11517_/Y (sg13g2_nand3_1)
        2    6.6552    0.0684    0.0949   11.9302 ^ u_seed_engine/_11519_/Y (sg13g2_nand2_2)
        2   12.7502    0.2132    0.2175   12.1477 v u_seed_engine/_11523_/Y (sg13g2_nand3_1)
        2    7.5803    0.0737    0.1037   12.2514 ^ u_seed_engine/_13736_/Y (sg13g2_nand2_2)
        1    5.4369    0.1207    0.1619   12.4133 v u_seed_engine/_13738_/Y (sg13g2_nand3b_1)
        1    9.6935    0.1651    0.1262   12.5395 ^ u_seed_engine/_13741_/Y (sg13g2_nand3_1)
        1   42.3053    0.2753    0.3395   12.8791 ^ u_seed_engine/wire22668/X (sg13g2_buf_1)
        1   51.4951    0.3328    0.4224   13.3015 ^ u_seed_engine/wire22667/X (sg13g2_buf_1)
        1    3.2289    0.1039    0.1605   13.4620 v u_seed_engine/_13743_/Y (sg13g2_nand2_1)
                       0.1039    0.0001   13.4621 v u_seed_engine/f0_q[40]$_DFFE_PP_/D (sg13g2_sdfrbpq_
                                          13.4621   data arrival time
   ...
        4   95.3876    0.0565    0.1203   13.5064 ^ clkbuf_7_10__f_clk_core_regs/X (sg13g2_buf_16)
        8   41.7167    0.0382    0.1203   13.6267 ^ clkbuf_leaf_476_clk_core_regs/X (sg13g2_buf_16)
                       0.0382    0.0021   13.6288 ^ u_seed_engine/f0_q[40]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2930   13.3358   clock uncertainty
                                 0.2752   13.6110   clock reconvergence pessimism
                                -0.3642   13.2468   library setup time
                                          13.2468   data required time
   -------------------------------------------------------------------------------------
                                          13.2468   data required time
                                         -13.4621   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.2152   slack (VIOLATED)

3 Worst hold path (functional, fast corner)
===========================================

From ``build/signoff/vbf_top/timing/func/fast_1p32V_m40C/hold.rpt``: the
only endpoint under zero, ``u_sequencer/partial_tready`` to
``u_cross_sum/east[21]`` (scan input), -0.0041 ns; typical +0.0965 ns,
slow +0.2909 ns. Shift mode gives the same endpoint (-0.0041 ns).

4 Electrical and routing
========================

From the run's console output::

   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_seed_engine/u_table_port/table_rdata[26]$_DFFE_PP_/D 3.528 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 18 pins over; worst eco_port_buffer_19922468/X 773.8 fF (at most 600), wire23649/X 396 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_apb_regs/_6838_/X 10 (at most 8)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_seed_engine/u_table_port/u_table/u_macro/A_DIN[43] 0.5794 ns (at most 0.476)
   fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: u_partial_fifo/net23181 at 3239.988 1052.727 um, ...
   fail rules/Min_Area/Metal2: 8570 in .../routing/violations.txt: clk_ingest at 900.480 1332.240 um, ...
   fail rules/Min_Area/Metal3: 909 ...
   fail rules/Min_Area/Metal4: 381 ...
   fail rules/NS_Metal/Metal2: 1 ...: net20351 at 2887.250 1022.450 um
   fail rules/NS_Metal/Metal4: 3 ...: net20296 at 2887.150 1375.150 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The minimum-area faults come from the final stage's extraction, which took
the router's patches out of the top's wires (layout_top.rst, section 12).

5 Flat timing
=============

From build/flat/summary.txt (``make flat-timing`` on the SPEF files of
this run and of the partition's final-10)::

   slow   setup  WNS   -1.088 ns  TNS     -6.205 ns      53 violating  edge WNS   -1.088 ns     191 s  SPEF, 0 drivers unannotated
   fast   hold   WNS   -0.042 ns  TNS     -0.235 ns      17 violating  edge WNS    0.301 ns     214 s  SPEF, 0 drivers unannotated

The worst setup path runs from ``scan_in[4]`` into
``u_part_ne/u_core_reset/stage[0]``, the partition's reset synchronizer at
the head of its chain, which the top's sign-off times through the
partition's view.

6 Routing of final-15
=====================

Final-15 is final-14 written before the final stage's extraction, with its
72,462 patches. ``signoff run signoff/vbf_top.toml --only routing`` on it
(``build/signoff/vbf_top_15``)::

   FAIL  routing      6 of 7 items passed, 386 s
           fail pending/*: nothing fails under the pending row vbf_top:routing: remove the row
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

The row was removed, so routing passes on final-15. A first run of the
same checks with lvs and antenna beside the drc run ended after its
antenna check (pass): the machine ran out of memory and the kernel ended
KLayout processes. Lvs has not run on final-15.

7 Drc and lvs of final-15
=========================

``signoff run signoff/vbf_top.toml --only drc -j 6`` on final-15, alone
on the machine but for the second ECO round
(``build/signoff/vbf_top_drc15``)::

   FAIL  drc          3 of 4 items passed, 4177 s
           fail pending/*: nothing fails under the pending row vbf_top:drc: remove the row
           note: black boxes, not checked inside: vbf_partition (passed in .../vbf_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

No deck found a marker: the channel mouth's Metal2 and Metal3 shorts and
the Metal5 spacing faults at the partitions' spine edges of final-13 are
gone. The pending row was removed, so drc passes on final-15. The check
notes that it did not judge density, and no density check of the top was
run.

``signoff run signoff/vbf_top.toml --only lvs -j 4`` on final-15
(``build/signoff/vbf_top_lvs15``), beside the second ECO round::

   PASS  lvs          11 of 11 items passed, 1273 s

With routing (section 6), drc and lvs passing, final-15's open checks are
slack and electrical (sections 2 to 4, read on final-14, whose cells and
wires final-15 keeps).

8 Sign-off of final-16
======================

``signoff run signoff/vbf_top.toml --record -j 8`` on final-16 (trim-4
through the patch and final stages; ``build/signoff/vbf_top``), with the
pending rows for slack, electrical and record taken out before the run.
The console's verdict lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    3 of 3 items passed, 146 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  crossings    11 of 11 items passed, 271 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  corners      12 of 12 items passed, 292 s
   PASS  bench        17 of 17 items passed, 410 s
   PASS  coverage     5 of 5 items passed, 427 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  constrained  19 of 19 items passed, 1136 s
   PASS  clocks       22 of 22 items passed, 1138 s
   PASS  exceptions   3 of 3 items passed, 1157 s
   PASS  gatesim      24 of 24 items passed, 1167 s
   PASS  sdc          22 of 22 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1184 s
   PASS  power        5 of 5 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  rtl          7 of 7 items passed, 1545 s
   PASS  lvs          11 of 11 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 4230 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst setup path, functional mode, slow corner (from
``timing/func/slow_1p08V_125C/setup.rpt``, clock tree cut)::

   Startpoint: u_ingest_reset/stage[1]$_DFF_PN0_ (clk_ingest)
   Endpoint: ingest_tready (output port clocked by clk_ingest)
        ...
     1  416.2838  0.2811  0.3117  4.3401 ^ load_slew19417/X (sg13g2_buf_8)
     2  225.6878  0.1958  0.7264  5.0665 ^ wire19416/X (sg13g2_buf_8)
     8   68.1045  0.2237  0.3694  5.4359 ^ u_ingest/fanout19415/X (sg13g2_buf_2)
        ...
     1   15.4296  0.0710  0.2260  8.2867 ^ eco_port_buffer_8022349/X (sg13g2_buf_2)
                  0.0710  0.0007  8.2874 ^ ingest_tready (out)
                                  0.1903   slack (MET)

Worst slack of each mode and corner (lowest ``slack`` line of each
report):

=====  ===========  ==========  =========
mode   corner       setup (ns)  hold (ns)
=====  ===========  ==========  =========
func   slow         +0.1903     +0.3601
func   typical      +2.1106     +0.1903
func   fast         +3.0923     +0.0631
shift  slow         +20.7787    +0.3601
shift  typical      +24.0984    +0.1903
shift  fast         +25.9169    +0.0631
=====  ===========  ==========  =========

The worst hold path at the fast corner runs from
``u_cross_sum/voxel_valid`` to ``u_sequencer/dty[1]`` (+0.0631 ns). The
flow's own reading of trim-4 (SPEF scaled as sign-off scales it) gave
setup +0.059 ns and hold +0.063 ns: hold agrees to the picosecond. The
flow's worst setup path, the input ``partial_tvalid`` into
``u_partial_fifo/store[15][8]``, reads +0.227 ns at sign-off; its input
budget counts from the mean clock arrival at the registers, and why the
two sessions place that reference 0.17 ns apart was not examined.

Other figures of the run (report.json): IR drop 0.153% (1.84 mV); power
155.28 mW at typical with the four partitions (macros 96.64 mW, clock
26.04 mW); coverage 100% of lines and branches; mutants 86.7% of all and
90% of control mutants killed (26 of 30 and 18 of 20; survivors 3, 15,
22 and 29 of all, 93 and 99 of control); 47,828 placed cells, no router
violation, 4,560,314 um of wire. The drc check (4,230 s) found no marker
and notes, as on final-15, that it did not judge density. The record
check wrote the top's 15 figures to runs/signoff.csv.

Flat timing of final-16 with final-10 (``make flat-timing``, which reads
this run's netlist and SPEF files; build/flat/summary.txt)::

   slow   setup  WNS   -0.232 ns  TNS     -2.251 ns      50 violating  edge WNS   -0.232 ns     176 s  SPEF, 0 drivers unannotated
   fast   hold   WNS   -0.054 ns  TNS     -0.627 ns      38 violating  edge WNS    0.345 ns     174 s  SPEF, 0 drivers unannotated

Worst slack through partition edges at the slow corner (setup), ns::

   Partition        Entering      Leaving
   u_part_nw          -0.064        0.691
   u_part_ne          -0.184        1.375
   u_part_sw          -0.120        0.674
   u_part_se          -0.232        1.396

The setup misses are scan inputs through the partitions' scan-input pins
to their first flops (worst ``scan_in[13]`` into ``u_part_se``, -0.232
ns); the hold misses are the top's registers behind input ports
(``u_ingest/wr_sample[100]``, -0.054 ns) and
``u_sequencer/voxel_credits[1]`` (-0.007 ns).

The paragraph above describes the flat run with the kit's cell Liberty,
which section 9 replaces.

9 Flat timing with the platform's Liberty
=========================================

The flat run of section 8 read the cell Liberty from the kit in
``$PDK_ROOT`` (revision 0.1.4), while synthesis, the layout flow and
sign-off read the platform's copy (revision 0.1.3, the files that sign-off
lists in ``timing/*/*/sta.tcl``). Revision 0.1.4 gives the cells' input
pins capacitance ranges, whose upper ends the timer takes on late paths:
on the path ``u_seed_engine/mul_a_q[0]`` to
``u_seed_engine/u_multiplier/low_q[26]`` the buffer ``fanout19907`` drives
85 fF in 0.484 ns flat and 81.5 fF in 0.466 ns at sign-off, and the path
reads -0.109 ns flat against +0.262 ns at sign-off. A leg path inside
``u_part_se`` (``residual[24]`` to ``term[47]``) read -0.042 ns. Since the
commit that follows final-16, ``make flat-timing`` reads the platform's
Liberty (``FLAT_CELL_LIB_DIR``, the project's platform copy), and a case
with that Liberty missing fails, as it must (``make
flat-case-missing_liberty``).

``make flat-timing`` on final-16 with final-10, platform Liberty
(build/flat/summary.txt)::

   slow   setup  WNS   -0.200 ns  TNS     -0.783 ns       8 violating  edge WNS   -0.134 ns     145 s  SPEF, 0 drivers unannotated
   fast   hold   WNS   -0.020 ns  TNS     -0.035 ns       7 violating  edge WNS    0.391 ns     167 s  SPEF, 0 drivers unannotated

Every miss is a port path. At the slow corner, seven are scan inputs
through the partitions' scan-input pins to the scan data pins of their
first flops in the functional mode (worst ``scan_in[13]`` to
``u_part_se/g_channel[1].u_channel/g_leg[0].u_leg/term[21]``, -0.134 ns,
through the partition's four hold delay cells of the scan path), and one is
the output ``ingest_tready`` (-0.200 ns; +0.190 ns at sign-off). At the
fast corner the seven are the top's registers behind input ports
(``u_ingest/wr_sample[100]`` -0.020 ns, ``wr_sample[112]``,
``wr_sample[145]``, ``u_raw_west/out_data[*]``).

The budgets count from the mean clock arrival over the registers (the
constraints' ``at_mean_arrival``). In the flat run that mean takes in the
partitions' registers, while the top's sign-off reads the partitions as
macros and counts from the top's own. The flat report now lists both
(``Constraints`` section)::

   slow    Clock         Registers  Mean (ns)    Top's own  Mean (ns)    Top - all
           clk_apb            1413      1.727         1413      1.727        0.000
           clk_core          15877      3.748         4009      3.922        0.174
           clk_ingest         1055      2.774          355      3.122        0.349
   fast    clk_apb            1413      0.700         1413      0.700        0.000
           clk_core          15877      1.665         4009      1.708        0.043
           clk_ingest         1055      1.267          355      1.436        0.170

The top's own registers are clocked 0.174 ns (clk_core) and 0.349 ns
(clk_ingest) later than the whole block's mean at the slow corner, and
0.043 and 0.170 ns later at the fast corner. Counted from the earlier
mean, an output's budget ends earlier and an input's data arrives
earlier: ``ingest_tready`` loses about the 0.349 ns of clk_ingest (0.390
ns between the two runs), and the input registers' hold loses up to the
0.170 ns of clk_ingest at the fast corner. The flat run holds the budgets
to the whole block's mean, as its registers stand, and so fails; no
setting of the flat run was changed to pass it.

Partition views and corner parasitics. The partition's views are written
from the final stage's SPEF at nominal extraction at every corner, while
sign-off and the flat run scale the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. ``make views-rc-probe`` (since replaced by ``make
views-check``, runs/closure.rst) writes the views again
from the scaled SPEF and compares every timing table (scripts/compare_views.py;
build/pnr/vbf_partition/views-rc/{slow,fast}.txt). Largest differences
of one table entry, probe less flow, ns::

   slow   sum_data[23]  clk_core  rising_edge  cell_rise   4.5599  4.7241  +0.1642
          scan_out[2]   clk_core  rising_edge  cell_rise   3.8875  4.0254  +0.1379
          scan_out[3]   clk_ingest rising_edge cell_rise   3.3478  3.4791  +0.1314
   fast   sum_data[23]  clk_core  rising_edge  cell_rise   1.9499  1.8822  -0.0677
          scan_out[2]   clk_core  rising_edge  cell_rise   1.7137  1.6560  -0.0577
          scan_out[3]   clk_ingest rising_edge cell_rise   1.4445  1.3906  -0.0539

So the views that the top was closed and signed off on time the
partition's outputs up to 0.164 ns early at the slow corner and up to
0.068 ns late at the fast corner, which is optimistic for both setup and
hold at the top. The flat run, with the partition netlists and the scaled
SPEF, reads every path through a partition edge at +0.391 ns of hold or
more at the fast corner, and every path leaving a partition at +0.951 ns
of setup or more at the slow corner; the misses entering the partitions
are the scan inputs above. The views were left as the flow writes them,
since new views would stale the top's ECO and later stages.
