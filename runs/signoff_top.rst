=================================================
Run record: sign-off of the top (final-13)
=================================================

Excerpts of the reports of ``signoff run signoff/vbf_top.toml --only``
(every check but drc and the RTL-level checks) on final-13, of ``make
flat-timing`` and of ``make port-clocks STAGE=final PORT_LEVELS=vbf_top``,
copied from the files named above each block. The run record is
layout_top.rst, sections 10 and 11.

1 Verdict
=========

From the run's console output::

   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  structure    7 of 7 items passed, 77 s
   OPEN  antenna      0 of 1 items passed, 138 s
   PASS  crossings    11 of 11 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 245 s
   OPEN  electrical   9 of 19 items passed, 246 s
   OPEN  slack        35 of 39 items passed, 251 s
   PASS  corners      12 of 12 items passed, 256 s
   PASS  macros       11 of 11 items passed, 526 s
   PASS  constrained  19 of 19 items passed, 539 s
   PASS  clocks       22 of 22 items passed, 540 s
   PASS  exceptions   3 of 3 items passed, 541 s
   PASS  sdc          22 of 22 items passed, 543 s
   PASS  power        5 of 5 items passed, 1342 s
   OPEN  routing      5 of 7 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   OPEN  rtl          5 of 6 items passed, 1565 s
   PASS  ir           2 of 2 items passed, 1615 s
   OPEN  lvs          10 of 11 items passed, 1762 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL vbf_top (not signed off): 17 passed; open: rtl, routing, antenna, lvs, slack, electrical; not run: lock, design, bench, coverage, mutants, frozen, drc, rebuilt, goals, faults, record

The same checks on final-12, before the hold stage's diode sites were
filled, gave the same figures; there, six checks (macros, parasitics,
gatesim, power, ir, levels) failed only on their pending item ("nothing
fails under the pending row ...: remove the row"), and those rows were
removed. The run figures::

   figures: synth_cells=33636 die_area_um2=9.4224e+06 
   core_area_um2=9.4224e+06 cell_area_um2=8.0811e+05 
   wire_length_um=4.6121e+06 power_mw=154.28 period_ns=9.7656 
   setup_slack_ns=-0.65856 hold_slack_ns=-0.10541 timed_endpoints=26974 
   exceptions=30 excepted_endpoints=3898 max_delays_ns=79.766

2 Worst setup path (functional, slow corner)
============================================

From build/signoff/vbf_top/timing/func/slow_1p08V_125C/setup.rpt, the
launch clock's tree left out (lines 2 to 37 of the path)::

   Startpoint: scan_in[5] (input port clocked by clk_core)
                                 4.5000    8.9350 ^ input external delay
        1    9.2072    0.0457    0.0232    8.9582 ^ scan_in[5] (in)
        1   77.4712    0.0795    0.1429    9.1011 ^ port_buffer_11022394/X (sg13g2_buf_8)
        1  168.9491    1.0657    0.8667    9.9678 ^ wire24439/X (sg13g2_buf_1)
        1  316.0928    1.0031    1.0984   11.0663 ^ wire24438/X (sg13g2_buf_2)
                       1.0330    0.1441   11.2104 ^ u_part_ne/scan_in[1] (vbf_partition)
                                          11.2104   data arrival time
                                 9.7656    9.7656   clock clk_core (rise edge)
                                 0.0000    9.7656   clock source latency
        1  121.5778    0.3923    0.2728   10.0384 ^ clk_core (in)
        2  185.0835    0.0893    0.2480   10.2864 ^ wire20893/X (sg13g2_buf_16)
        2  100.6437    0.0632    0.2612   10.5475 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
        1   75.9413    0.0494    0.1288   10.6764 ^ clkbuf_1_1_0_clk_core/X (sg13g2_buf_16)
        1  279.8777    0.0782    0.1330   10.8093 ^ clkbuf_1_1_1_clk_core/X (sg13g2_buf_16)
        2  443.9800    0.1654    0.4012   11.2105 ^ clkbuf_1_1_2_clk_core/X (sg13g2_buf_16)
                       0.3302    0.1346   11.3451 ^ u_part_ne/clk_core (vbf_partition)
                                -0.2930   11.0521   clock uncertainty
                                 0.0000   11.0521   clock reconvergence pessimism
                                -0.5003   10.5518   library setup time
                                          10.5518   data required time
   -------------------------------------------------------------------------------------
                                          10.5518   data required time
                                         -11.2104   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.6586   slack (VIOLATED)

3 Worst hold path (functional, fast corner)
===========================================

From build/signoff/vbf_top/timing/func/fast_1p32V_m40C/hold.rpt. The port
budget's reference register gets clk_apb at 0.748 ns and the capturing
register at 1.411 ns::

   Startpoint: apb_pwdata[30] (input port clocked by clk_apb)
   Endpoint: u_apb_regs/table_wdata[30]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_apb)
   Path Group: clk_apb
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_apb (rise edge)
                                 0.0000    0.0000   clock source latency
        1  172.2557    0.2243    0.1817    0.1817 ^ clk_apb (in)
        2   91.7293    0.0335    0.1096    0.2912 ^ clkbuf_0_clk_apb/X (sg13g2_buf_16)
        6  147.2053    0.0319    0.0545    0.6739 ^ clkbuf_5_9__f_clk_apb/X (sg13g2_buf_16)
        8   47.8118    0.0186    0.0696    0.7435 ^ clkbuf_leaf_14_clk_apb/X (sg13g2_buf_16)
                       0.0196    0.0041    0.7476 ^ u_apb_regs/snap_offset[187]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.7476 v input external delay
        1    8.7975    0.0170    0.0077    0.7553 v apb_pwdata[30] (in)
        2   92.4055    0.1026    0.1017    0.8570 v port_buffer_6822352/X (sg13g2_buf_2)
        1   57.0012    0.1606    0.1657    1.0227 ^ u_apb_regs/_4727_/Y (sg13g2_inv_1)
        8  265.9129    0.0846    0.1221    1.1448 ^ u_apb_regs/wire20882/X (sg13g2_buf_8)
        1    5.4101    0.0319    0.1128    1.2576 v u_apb_regs/_6035_/Y (sg13g2_o21ai_1)
                       0.0319    0.0003    1.2580 v u_apb_regs/table_wdata[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           1.2580   data arrival time
                                 0.0000    0.0000   clock clk_apb (rise edge)
                                 0.0000    0.0000   clock source latency
        1  172.2557    0.2243    0.2008    0.2008 ^ clk_apb (in)
        2   91.7293    0.0335    0.1211    0.3219 ^ clkbuf_0_clk_apb/X (sg13g2_buf_16)
        6  157.5933    0.0342    0.0673    1.3373 ^ clkbuf_5_24__f_clk_apb/X (sg13g2_buf_16)
        8   52.6170    0.0191    0.0714    1.4087 ^ clkbuf_leaf_131_clk_apb/X (sg13g2_buf_16)
                       0.0193    0.0025    1.4112 ^ u_apb_regs/table_wdata[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.4612   clock uncertainty
                                 0.0000    1.4612   clock reconvergence pessimism
                                -0.0978    1.3634   library hold time
                                           1.3634   data required time
   -------------------------------------------------------------------------------------
                                           1.3634   data required time
                                          -1.2580   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1054   slack (VIOLATED)

4 Routing violations
====================

From build/signoff/vbf_top/routing/violations.txt::

   Short/Metal2: inst:u_part_ne and irq at 1887.410 1493.940 um
   Short/Metal2: inst:u_part_ne and irq at 1917.600 1467.110 um
   Short/Metal3: inst:u_part_ne and u_sequencer/net20174 at 1887.170 1491.840 um
   Short/Metal3: inst:u_part_ne and u_sequencer/net20174 at 1917.120 1466.060 um

5 Flat timing
=============

From build/flat/summary.txt::

   slow   setup  WNS   -1.192 ns  TNS     -4.809 ns      50 violating  edge WNS   -1.192 ns     221 s  SPEF, 0 drivers unannotated
   fast   hold   WNS   -0.215 ns  TNS    -11.067 ns     139 violating  edge WNS    0.113 ns     246 s  SPEF, 0 drivers unannotated

6 Port registers
================

From the console output of make port-clocks (build/port_clocks)::

   vbf_top        slow  final  FAIL  clk_core 2149 skew 802.1 off 631.0 ps, clk_ingest 342 skew 595.0 
   off 327.1 ps, clk_apb 1401 skew 876.5 off 461.3 ps, SRAM read clock up to -2210.1 ps after its 
   first capture register. 3 findings, the first: clk_core has 129 port registers outside the bar of 
   300 ps, the farthest 631.0 ps from the mean
   vbf_top        fast  final  FAIL  clk_core 2149 skew 555.8 off 466.0 ps, clk_ingest 342 skew 361.3 
   off 208.5 ps, clk_apb 1401 skew 670.6 off 353.4 ps, SRAM read clock up to -1172.4 ps after its 
   first capture register. 2 findings, the first: clk_core has 129 port registers outside the bar of 
   300 ps, the farthest 466.0 ps from the mean
