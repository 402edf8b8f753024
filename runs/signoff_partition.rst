=================================================
Run record: sign-off of the partition (final-4)
=================================================

``signoff run signoff/vbf_partition.toml --record`` on the database of the
flow at commit ``b864ba2`` (final-4). Verdict: SIGNOFF FAIL, 22 checks
passing (lock, design, size, structure, antenna, equiv, placement,
crossings, bench, grid, macros, coverage, parasitics, corners, clocks,
constrained, exceptions, sdc, gatesim, power, mutants, ir); rtl and lvs
passed and failed only on their stale pending rows, which are now removed;
record failed only on its stale row, and wrote runs/signoff.csv (the
sign-off command's own file, committed as it wrote it). Open: routing, drc,
slack, electrical (rows in signoff/pending).

Figures: setup -0.948 ns (slow corner, functional), hold +0.120 ns (fast
corner), IR drop 0.099%, power 24.1 mW, cell area 633,543 um2, wire length
1.97 m, clock skew 0.677 ns, port skew 0.452 ns, 1 router violation and 1
DRC violation (M2.d at 1077.12, 820.95 um).

Worst setup path (timing/func/slow_1p08V_125C/setup.rpt, clock-tree cells
left out)::

   Startpoint: stage_valid[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_channel[0].u_channel/g_leg[1].u_leg/residual[22]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        3  143.5811    0.4612    0.3292    0.3292 ^ clk_core (in)
                       0.0367    0.0008    3.1326 ^ stage_valid[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   15.2197    0.1222    0.3754    3.5080 ^ stage_valid[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    5.8398    0.0412    0.0689    3.5770 v _05_/Y (sg13g2_inv_2)
        2   78.3104    0.5146    0.4240    4.0010 ^ _06_/Y (sg13g2_nor2_2)
        2  196.6031    1.2437    1.1029    5.1038 ^ fanout10194/X (sg13g2_buf_1)
        8  297.4054    1.8737    1.6216    6.7254 ^ fanout14458/X (sg13g2_buf_1)
        8  206.0534    1.3001    1.3336    8.0590 ^ fanout10192/X (sg13g2_buf_1)
        2   46.0131    0.5161    0.8356    8.8946 v g_channel[0].u_channel/g_leg[1].u_leg/_2621_/Y (sg13g2_inv_1)
        1    2.9513    0.1474    0.1901    9.0847 ^ g_channel[0].u_channel/g_leg[1].u_leg/_2622_/Y (sg13g2_nor2_1)
        5   19.1764    0.1336    0.2287    9.3134 ^ g_channel[0].u_channel/g_leg[1].u_leg/_2623_/X (sg13g2_buf_1)
        1    3.6631    0.0490    0.0814    9.3947 v g_channel[0].u_channel/g_leg[1].u_leg/_2624_/Y (sg13g2_inv_1)
        8   57.6915    0.3017    0.3241    9.7188 v g_channel[0].u_channel/g_leg[1].u_leg/_2625_/X (sg13g2_buf_1)
        3   29.8858    0.1640    0.3184   10.0372 v g_channel[0].u_channel/g_leg[1].u_leg/_2626_/X (sg13g2_buf_1)
        8   59.7289    0.3126    0.3872   10.4244 v g_channel[0].u_channel/g_leg[1].u_leg/fanout9785/X (sg13g2_buf_1)
        3   90.3386    0.4672    0.5534   10.9778 v g_channel[0].u_channel/g_leg[1].u_leg/_2627_/X (sg13g2_buf_1)
        8  174.3158    0.8926    0.9008   11.8786 v g_channel[0].u_channel/g_leg[1].u_leg/fanout9778/X (sg13g2_buf_1)
        1   14.8335    0.3630    0.5302   12.4088 ^ g_channel[0].u_channel/g_leg[1].u_leg/_4379_/Y (sg13g2_o21ai_1)
                       0.3630    0.0013   12.4100 ^ g_channel[0].u_channel/g_leg[1].u_leg/residual[22]$_DFFE_PP_/D (sg13g2_sdfrb
                                          12.4100   data arrival time
   
                                 9.7656    9.7656   clock clk_core (rise edge)
                                 0.0000    9.7656   clock source latency
        3  143.5811    0.4612    0.3260   10.0917 ^ clk_core (in)
        2   37.6506    0.2470    0.2767   10.9494 ^ g_channel[0].u_channel/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
                       0.0361    0.0015   12.1875 ^ g_channel[0].u_channel/g_leg[1].u_leg/residual[22]$_DFFE_PP_/CLK (sg13g2_sdf
                                -0.2930   11.8945   clock uncertainty
                                 0.0000   11.8945   clock reconvergence pessimism
                                -0.4329   11.4617   library setup time
                                          11.4617   data required time
   -------------------------------------------------------------------------------------
                                          11.4617   data required time
                                         -12.4100   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.9483   slack (VIOLATED)
