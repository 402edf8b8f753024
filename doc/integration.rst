==============================================
Ribes-VBF volume beamformer: integration notes
==============================================

1 Design
========

``vbf_top`` is placed in the console chip as one hard block. It holds the
four instances of ``vbf_partition`` and the top's own logic (specification,
section 1), runs on three asynchronous clocks with three asynchronous resets,
and is implemented in IHP SG13G2. Signals are routed on Metal1 to Metal5 and
the supply stripes lie on TopMetal1. TopMetal2 belongs to the chip, which
brings the supply to the block's stripes on that layer and may route over the
block on it alone.

The layouts of record are the partition's final-18 and the top's final-19,
which holds final-18 four times. Most tables below were measured on the
layouts signed off before them (the top's final-16 with the partition's
final-10), and each table names its layout, so a figure of final-16 or
final-10 stands until it is measured again. The next table lists the
sign-off runs.

=============  ========  =======================================================  ==========================
level          layout    run                                                      result
=============  ========  =======================================================  ==========================
vbf_partition  final-18  ``signoff run signoff/vbf_partition.toml --record``      SIGNOFF PASS, 29 checks
vbf_partition  final-18  ``signoff run signoff/vbf_partition.toml --release``     SIGNOFF PASS, 30 checks
vbf_top        final-19  ``signoff run signoff/vbf_top.toml --record``            SIGNOFF FAIL, slack alone
vbf_partition  final-10  ``signoff run signoff/vbf_partition.toml --record``      SIGNOFF PASS, 28 checks
vbf_top        final-16  ``signoff run signoff/vbf_top.toml --record``            SIGNOFF PASS, 30 checks
=============  ========  =======================================================  ==========================

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is 3,882.72 x 2,426.76 um (9,422,430 um2, ratio 1.6000), with
its origin at the lower left corner. The partitions sit 2 x 2 about a
west-east spine from y = 986.58 to 1,440.18 um, the west and east partitions
60 um apart, and a bay of 228.48 um closes the east end (specification,
section 8.2). The next table gives the placed blocks of final-16, read from
its database, each by its lower left corner.

==============================================  ===========  ====================  ===================
instance                                        orientation  lower left (um)       size (um)
==============================================  ===========  ====================  ===================
``u_part_nw``                                   R0           0.00, 1,440.18        1,797.12 x 986.58
``u_part_ne``                                   R0           1,857.12, 1,440.18    1,797.12 x 986.58
``u_part_sw``                                   MX           0.00, 0.00            1,797.12 x 986.58
``u_part_se``                                   MX           1,857.12, 0.00        1,797.12 x 986.58
``u_seed_engine/u_table_port/u_table/u_macro``  R0           1,548.96, 1,179.36    784.48 x 64.36
==============================================  ===========  ====================  ===================

The north partitions are placed R0 and the south ones MX, so that every
partition's pin edge faces the spine. The last instance is the geometry table
(``RM_IHPSG13_1P_64x64_c2_bm_bist``) in the middle of the spine.

2.2 Halos and keep-outs
-----------------------

The chip must place no cell and route no wire inside the outline on any
layer below TopMetal2, since TopMetal1 carries the block's stripes and fill
and the lower layers its cells and wires. Inside the block, the keep-outs of
the next table apply (final-16).

==============================  ==================================================  ================================================
keep-out                        extent                                              purpose
==============================  ==================================================  ================================================
halo, placement                 10 um on every side of each partition and of the    no standard cell against a block edge
                                geometry table
soft placement blockage         x = 1,797.12 to 1,857.12 um, over the north and     keeps global placement out of the channels;
                                south channels                                      repair may still place buffers there
Metal5 obstruction              0.35 um along each partition edge that faces the    keeps the top's Metal5 wires clear of the
                                spine (y = 986.58 to 986.93 and 1,439.83 to         partitions' supply vias, which stand 0.31 um
                                1,440.18 um)                                        past the partition outline
==============================  ==================================================  ================================================

Final-19 has no Metal5 obstruction: the partitions' cores stop one row
inside their outlines, so their supply vias no longer stand past them.

2.3 Layout past the outline
---------------------------

The layout of final-16 reaches past its outline. At the north and south edges
the partitions' supply via stacks and the wells and rails of cells in the
outermost rows stand out, and at the west and east edges the wells of cells
in the outermost sites. The chip's own shapes must keep the kit's spacing
from these. The next table gives the largest overhang of each layer, measured
with KLayout on the GDS of final-16 (the bounding box is -0.24, -0.63 to
3,882.96, 2,427.39 um).

===================================  ===========  ===========  ===========  ===========
layer                                north (um)   south (um)   west (um)    east (um)
===================================  ===========  ===========  ===========  ===========
TopMetal1                            0.63         0.63         -            -
TopVia1                              0.21         0.21         -            -
Metal5                               0.31         0.31         -            -
Metal4, Metal2                       0.145        0.145        -            -
Metal3                               0.10         0.10         -            -
Metal1                               0.22         0.22         -            -
Via1 to Via4                         0.095        0.095        -            -
NWell                                0.39         0.39         0.24         0.24
pSD                                  0.18         0.18         0.24         0.16
Activ                                0.15         0.15         -            -
Cont                                 0.08         0.08         -            -
===================================  ===========  ===========  ===========  ===========

The TopMetal1 overhang also comes from the top's own VSS stripes in the
channel and the bay. The floorplan stage now stops the rows of both levels
one site and one row inside the outline, and the table is measured again on
the next layout.

3 Pins
======

The pin placer sets each signal pin within a region of its edge, which the
floorplan stage fixes: on the west and east edges from y = 996.58 to
1,430.18 um (the spine less 10 um at each end), and on the north edge from
x = 1,807.12 to 1,847.12 um (the mouth of the north channel less 10 um on
each side). Within a region the buses are interleaved, so a bus's pins are
not contiguous, and the positions may change with every layout. West and east
pins are Metal3 rectangles 0.72 um deep and 0.20 um wide on a 0.42 um
pitch. North pins are Metal2 and Metal4 rectangles 0.20 um wide and 0.72 um
deep on a 0.48 um pitch.

The next table summarizes the 525 signal pins of final-16, read from its
database. Positions are pin centres, y on the west and east edges and x on
the north edge. The supply pins are given in section 6.1.

===================================  =====  =====  =======  ======================
ports                                count  edge   layer    position (um)
===================================  =====  =====  =======  ======================
``ingest_tdata[63:0]``               64     west   Metal3   996.66 to 1,426.32
``ingest_tvalid``                    1      west   Metal3   1,404.06
``ingest_tlast``                     1      west   Metal3   1,417.50
``ingest_tready``                    1      west   Metal3   1,403.64
``raw_in_data[127:0]``               128    west   Metal3   1,011.78 to 1,426.74
``raw_in_valid``                     1      west   Metal3   1,052.52
``clk_ingest``                       1      west   Metal3   1,415.82
``rst_ingest_n``                     1      west   Metal3   1,416.66
``scan_in[19:0]``                    20     west   Metal3   1,016.40 to 1,430.10
``scan_en``                          1      west   Metal3   1,414.56
``test_mode``                        1      west   Metal3   1,417.92
``raw_out_data[127:0]``              128    east   Metal3   997.50 to 1,429.68
``raw_out_valid``                    1      east   Metal3   1,018.92
``partial_tdata[31:0]``              32     east   Metal3   1,194.06 to 1,267.56
``partial_tvalid``                   1      east   Metal3   1,225.56
``partial_tlast``                    1      east   Metal3   1,003.38
``partial_tready``                   1      east   Metal3   1,220.10
``voxel_tdata[31:0]``                32     east   Metal3   1,269.66 to 1,344.42
``voxel_tvalid``                     1      east   Metal3   1,277.64
``voxel_tlast``                      1      east   Metal3   1,280.58
``voxel_tready``                     1      east   Metal3   1,275.96
``scan_out[19:0]``                   20     east   Metal3   996.66 to 1,430.10
``apb_paddr[11:0]``                  12     north  Metal2   1,808.16 to 1,840.32
``apb_pwdata[31:0]``                 18     north  Metal2   1,807.20 to 1,847.04
                                     14     north  Metal4   1,833.12 to 1,847.04
``apb_prdata[31:0]``                 32     north  Metal2   1,808.64 to 1,842.72
``apb_psel``                         1      north  Metal2   1,817.76
``apb_penable``                      1      north  Metal2   1,815.36
``apb_pwrite``                       1      north  Metal4   1,845.60
``apb_pready``                       1      north  Metal2   1,826.40
``apb_pslverr``                      1      north  Metal2   1,817.28
``irq``                              1      north  Metal4   1,840.32
``clk_core``                         1      north  Metal4   1,838.40
``clk_apb``                          1      north  Metal4   1,839.36
``rst_core_n``                       1      north  Metal4   1,838.88
``rst_apb_n``                        1      north  Metal4   1,846.08
===================================  =====  =====  =======  ======================

4 Clocks
========

4.1 Insertion delay
-------------------

Each clock port feeds its own tree in the top and, for ``clk_core`` and
``clk_ingest``, the clock pins of the four partitions, behind which each
partition has its own tree. The next table gives the mean clock arrival over
the top's own registers, counted from the clock port, which is the reference
of the port budgets (section 4.2), and the farthest port register from that
mean, both from the sign-off of final-16 (SPEF scaled to each corner).

==============  ================  ================  ================  ==========================
clock           slow (ns)         typical (ns)      fast (ns)         farthest port register,
                                                                      slow / typical / fast (ps)
==============  ================  ================  ================  ==========================
``clk_core``    3.923             2.490             1.708             227 / 176 / 141
``clk_ingest``  3.122             2.045             1.436             365 / 269 / 208
``clk_apb``     1.727             1.070             0.700             56 / 38 / 27
==============  ================  ================  ================  ==========================

The port registers are the registers on paths from input ports and to output
ports. The next table gives their arrival from ``make port-clocks
STAGE=final PORT_LEVELS=vbf_top`` on final-16, which reads the flow's nominal
extraction and so times the slow corner earlier and the fast corner later
than sign-off (``clk_core`` over all the top's registers: 3.814 against
3.923 ns at slow, 1.759 against 1.708 ns at fast). The target reports the
slow and fast corners only. The specification (section 6.1) holds the port
registers within 300 ps of their clock's mean.

==============  ======  =========  =========  =========  =========  ===========
clock           corner  registers  min (ps)   mean (ps)  max (ps)   off (ps)
==============  ======  =========  =========  =========  =========  ===========
``clk_core``    slow    2,149      3,667.4    3,706.8    4,020.4    313.6
``clk_ingest``  slow    342        2,688.2    2,972.5    3,322.6    350.0
``clk_apb``     slow    1,401      1,622.8    1,647.8    1,698.8    51.0
``clk_core``    fast    2,149      1,657.7    1,683.4    1,913.5    230.2
``clk_ingest``  fast    342        1,339.4    1,500.4    1,732.2    231.8
``clk_apb``     fast    1,401      714.6      733.3      763.5      30.2
==============  ======  =========  =========  =========  =========  ===========

Off is the largest distance of a port register from the port registers' own
mean. At the slow corner 22 registers of ``clk_core`` and 24 of
``clk_ingest`` lie outside 300 ps, the farthest being the partial FIFO's and
ingest's input registers (section 10).

4.2 Port budgets
----------------

The port budgets are those of the interface specification (section 1), with
10 ns on every port in ``shift``. The constraints count every budget from the
clock arrival at one register of the port's clock (``at_mean_arrival`` in
the top's functional and shift constraints), the register whose arrival lies
nearest the mean over the top's own registers at every corner, with the
partitions and SRAMs left out. An input budget is therefore the time that
the chip takes after the active edge reaches that register, not the clock
port, and an output budget the time that the chip needs before the next such
edge. The chip's registers that drive or capture the block's ports must be
clocked with the insertion delay of section 4.1, or the chip's constraints
must carry the difference. The next table names the reference registers of
final-16, which the sign-off run chose at each corner.

==============  =======  ===========================================================
clock           corner   reference register (clock pin)
==============  =======  ===========================================================
``clk_core``    slow     ``u_seed_engine/u_multiplier/low_q[29]``
``clk_core``    typical  ``u_seed_engine/tx_mag_q[7]``
``clk_core``    fast     ``u_seed_engine/mul_a_q[13]``
``clk_ingest``  slow     ``u_ingest_reset/stage[0]``
``clk_ingest``  typical  ``u_raw_east/out_data[12]``
``clk_ingest``  fast     ``u_raw_east/out_data[12]``
``clk_apb``     slow     ``u_apb_regs/snap_offset[13]``
``clk_apb``     typical  ``u_apb_regs/apb_prdata[28]``
``clk_apb``     fast     ``u_apb_regs/offset[46]``
==============  =======  ===========================================================

Every port, the clock ports included, is timed with the drive and load of the
interface specification (section 1).

4.3 Top and partition registers
-------------------------------

The top's constraints and the flat design must count every budget from the
same reference. The specification (section 6.1) therefore holds the mean
arrival over each partition's registers within 150 ps of the mean over the
top's own registers, for ``clk_core`` and ``clk_ingest`` at the slow and the
fast corner. Figures for that bound will come from the layout being closed
now.

**Figures of final-16, made before the bound was set.** The next table gives
the flat timing of final-16 with final-10 (``make flat-timing``, platform
Liberty; Run record: sign-off of the top, section 9). It compares the top's
own registers with the whole block's, the partitions included, and does not
list each partition's mean.

==============  ======  ================  ===============  ================  ===============  ==========
clock           corner  whole block,      whole block,     top's own,        top's own,       top less
                        registers         mean (ns)        registers         mean (ns)        whole (ns)
==============  ======  ================  ===============  ================  ===============  ==========
``clk_core``    slow    15,877            3.748            4,009             3.922            0.174
``clk_ingest``  slow    1,055             2.774            355               3.122            0.349
``clk_core``    fast    15,877            1.665            4,009             1.708            0.043
``clk_ingest``  fast    1,055             1.267            355               1.436            0.170
==============  ======  ================  ===============  ================  ===============  ==========

``clk_apb`` reaches the top's registers alone, so both means are the same.
The partitions' clock pins are reached as the next table shows (``make
port-clocks`` on final-16, nominal extraction). The east partitions' pins
are reached 130 to 140 ps later than the west ones at the slow corner and
100 to 110 ps later at the fast corner.

=============  ==========  ==========  ==========  ==========
instance       clk_core    clk_core    clk_ingest  clk_ingest
               slow (ns)   fast (ns)   slow (ns)   fast (ns)
=============  ==========  ==========  ==========  ==========
``u_part_nw``  1.319       0.642       1.392       0.698
``u_part_ne``  1.447       0.753       1.532       0.801
``u_part_sw``  1.313       0.636       1.389       0.695
``u_part_se``  1.441       0.748       1.531       0.800
=============  ==========  ==========  ==========  ==========

4.4 Asynchronous clocks
-----------------------

``clk_core``, ``clk_ingest`` and ``clk_apb`` are mutually asynchronous and
may come from unrelated sources, in the functional mode and in ``shift``
alike. Each clock is a group of its own. The constraints declare no clock
groups: every path between two clocks is bounded by ``set_max_delay
-ignore_clock_latency`` to one period of the receiving clock and has no hold
check, so that held data settles before the synchronized strobe uses it. A
chip analysis that reads the block flat must keep these bounds and must not
replace them with ``set_clock_groups -asynchronous``, which would remove
them. The next table gives the bounds of the functional mode. In ``shift``
every path between two clocks is bounded to 40 ns.

==============  ==============  ===========
from            to              bound (ns)
==============  ==============  ===========
``clk_apb``     ``clk_core``    9.766
``clk_ingest``  ``clk_core``    9.766
``clk_core``    ``clk_apb``     20.0
``clk_core``    ``clk_ingest``  10.0
==============  ==============  ===========

5 Resets
========

Each reset port is asserted asynchronously and released through a two-flop
synchronizer on its domain's clock, at each level that uses it, so the chip
may release it with no timing relation to the clocks. The clocks must run
while a reset is asserted, and the resets may be asserted in any order and
together. The next table lists the synchronizers of each reset and the bound
within which assertion must reach them, which sign-off of final-16 met.

================  ==============  ====================================================  ==========  =======
port              domain          synchronizers                                         assertion   minimum
                                                                                        (ns)        (ns)
================  ==============  ====================================================  ==========  =======
``rst_core_n``    ``clk_core``    ``u_core_reset`` in the top and in each partition;    9.766       200
                                  ``u_seed_reset``, synchronized on assertion too;
                                  ``u_apb_regs/core_reset_flag`` on ``clk_apb``
``rst_ingest_n``  ``clk_ingest``  ``u_ingest_reset`` in the top and in each partition   10.0        200
``rst_apb_n``     ``clk_apb``     ``u_apb_reset``                                       20.0        200
================  ==============  ====================================================  ==========  =======

The minimum length of 200 ns (specification, section 6.3) covers the start
handshake with a margin of two. ``u_seed_reset`` stops the geometry table's
accesses two ``clk_core`` edges after assertion, so that the table's pins
never change inside the macro's hold window. What each reset does alone is
given in the interface specification (section 5.2). In ``test_mode`` the raw
reset ports drive their domains directly (section 8).

6 Power
=======

6.1 Supply stripes
------------------

The block's supply is ``VDD`` and ``VSS`` on vertical TopMetal1 stripes,
2.2 um wide, in pairs with VDD 6.2 um east of VSS (4.0 um apart) at a pitch
of 75.6 um. The partitions' stripes are their supply pins, and the top draws
its own stripes over them at the same positions from the south edge to the
north edge, adds one pair down the channel, and continues the east column's
pitch over the bay. Metal1 carries the cell rails, and Metal5 the SRAMs'
grid. The next table gives the stripe centres of final-16, read from its
database (x, um). All stripes run the full height of the outline.

=====================================  ======================  ======================  =====
column                                 VSS centres             VDD centres             pairs
=====================================  ======================  ======================  =====
west (``u_part_nw``, ``u_part_sw``)    13.60 to 1,752.40       19.80 to 1,758.60       24
channel                                1,830.22                1,824.02                1
east (``u_part_ne``, ``u_part_se``)    1,870.72 to 3,609.52    1,876.92 to 3,615.72    24
east bay                               3,685.12 to 3,836.32    3,691.32 to 3,842.52    3
=====================================  ======================  ======================  =====

The top's supply pins are the stripes' segments over the spine (y = 989.86
to 1,436.90 um) and the channel and bay stripes over their whole length.

6.2 TopMetal2 straps
--------------------

The chip's TopMetal2 straps are expected to cross the stripes and connect to
them with TopVia2 at every crossing. The sign-off IR analyses hold each rail
at its TopMetal1 pins: the partition's along its stripes, and the top's along
the spine segments and the channel and bay stripes. The figures of section
6.3 therefore hold where straps cross every stripe over the spine and over
both rows of partitions. The drop in the chip's grid down to the stripes is
not part of them.

6.3 IR drop and power
---------------------

The static IR-drop limit of 3% per rail is shared between the levels as the
next table shows, with the drop and the power that sign-off measured. Power
is taken at the typical corner on the bench run ``workload``.

=============  ========  ======  ===================  ===================  ==========
level          layout    share   VDD drop             VSS drop             power (mW)
=============  ========  ======  ===================  ===================  ==========
vbf_partition  final-10  2.0%    0.070% (0.844 mV)    0.102% (1.22 mV)     24.15
vbf_top        final-16  1.0%    0.138% (1.65 mV)     0.153% (1.84 mV)     155.28
=============  ========  ======  ===================  ===================  ==========

The top's 155.28 mW includes the four partitions and the geometry table
(96.64 mW together) and 26.04 mW of clock power.

7 Density and fill
==================

The final stage of each level fills Metal1 to Metal5 with shapes of 2 x 5 um,
1.2 um apart and 1.0 um from other metal, and TopMetal1 with shapes of
10 x 5 um, 3.0 um apart and 4.9 um from other metal, all on the fill datatype
(22). TopMetal2 gets no fill. The sign-off configurations leave the kit's
density rules out, and the next table gives the global densities from ``signoff
run --only drc`` with the density rules added (Run record: metal density of
the layouts).

=========  =======================  ===================  ===========
layer      vbf_partition, final-10  vbf_top, final-16    kit (%)
=========  =======================  ===================  ===========
Activ      37.82%                   36.45%               35 to 55
GatPoly    20.09%                   21.47%               15 or more
Metal1     33.73%                   31.28%               35 to 60
Metal2     25.67%                   25.56%               35 to 60
Metal3     30.83%                   30.43%               35 to 60
Metal4     33.27%                   32.80%               35 to 60
Metal5     33.20%                   32.88%               35 to 60
TopMetal1  41.39%                   47.28%               25 to 70
TopMetal2  0.00%                    0.00%                25 to 70
=========  =======================  ===================  ===========

Metal1 to Metal5 miss the kit's 35%, and on final-16 some 800 um windows of
Metal1 (one), Metal2 (27), Metal3 (nine) and Metal5 (three) hold less than
25% (section 10). TopMetal2 is the chip's, and the chip must meet its rules
over the whole die, the block's area included. The next table gives them.

=======  ===================================================================
rule     requirement
=======  ===================================================================
TM2.c    global TopMetal2 density at least 25%
TM2.d    global TopMetal2 density at most 70%
Slt.i    slits of at least 6% in any TopMetal2 plate larger than 35 x 35 um
=======  ===================================================================

The block holds no TopMetal2, so its 9.42 mm2 count against the chip's
global density until the chip's straps and fill cover them.

8 Test
======

Scan is full and inserted by the layout flow. Every chain stays inside one
level and one clock domain. The next table lists the 20 chains, from the
flow's scan report of each level (final-10 and final-16).

=======================  ==============  ==============  =====================
chains                   level           clock           flops per chain
=======================  ==============  ==============  =====================
0, 1, 2                  ``u_part_nw``   ``clk_core``    988
3                        ``u_part_nw``   ``clk_ingest``  172
4, 5, 6                  ``u_part_ne``   ``clk_core``    988
7                        ``u_part_ne``   ``clk_ingest``  172
8, 9, 10                 ``u_part_sw``   ``clk_core``    988
11                       ``u_part_sw``   ``clk_ingest``  172
12, 13, 14               ``u_part_se``   ``clk_core``    988
15                       ``u_part_se``   ``clk_ingest``  172
16                       top             ``clk_apb``     1,413
17, 18                   top             ``clk_core``    2,004
19                       top             ``clk_ingest``  355
=======================  ==============  ==============  =====================

Chain n runs from ``scan_in[n]`` on the west edge to ``scan_out[n]`` on the
east edge. The block holds 18,320 scan flops, and the longest chain (2,004
flops) takes 80.2 us to load at 25 MHz.

In ``shift``, ``scan_en`` and ``test_mode`` are held at 1, all three clock
ports run at 25 MHz, and the tester takes 10 ns of the 40 ns cycle on every
port. ``scan_en`` selects the scan input of every flop and forces the
channels' clock gates on. ``test_mode`` replaces the output of every reset
synchronizer, ``u_seed_reset`` included, with its raw reset port, which the
tester holds inactive during shift, so that shifted data in the synchronizer
flops cannot reset a domain. In the functional mode both are held at 0.

``make scan-sim-top`` shifts through every chain of final-16 and passes
(209 s), and ``make scan-sim-partition`` passes on final-10. Capture was not
simulated.

9 Kit and libraries
===================

The block was synthesized, laid out and signed off against the views of the
next table. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs' fast views are at -55 C
(``fast_1p32V_m55C``).

======================================  =========================================  ================================
view                                    source                                     revision
======================================  =========================================  ================================
standard cells, Liberty                 the platform's copy                        0.1.3 (13 June 2025)
                                        (OpenROAD-flow-scripts, ``ihp-sg13g2``)
``RM_IHPSG13_2P_1024x32_c2_bm_bist``    the kit's ``sg13g2_sram`` release          1.0.0 (generated 27 August 2025)
``RM_IHPSG13_1P_64x64_c2_bm_bist``      the kit's ``sg13g2_sram`` release          1.0.4 (22 February 2023)
======================================  =========================================  ================================

The ``sg13g2_sram`` release carries no version of its own, so the revisions
are those of each macro's Liberty. Sign-off read the geometry table's
Liberty from the OpenROAD-flow-scripts platform, whose copy has the same
revision and differs from the kit's only in the notation of one
``max_capacitance`` value.

The kit's own cell Liberty is a later revision, 0.1.4 (4 November 2025),
whose input pins carry capacitance ranges. The block was not closed against
it. The flat timing of final-16 with final-10 on revision 0.1.4 read -0.232 ns
of setup at the slow corner (50 endpoints) and -0.054 ns of hold at the fast
corner (38 endpoints), and paths between registers missed as well (Run
record: sign-off of the top, sections 8 and 9).

10 Open items
=============

The next table lists what is open on the signed-off layouts (README, What is
open), with the figure and its reason.

=================================  =========================================  ===============================================
item                               figure                                     reason
=================================  =========================================  ===============================================
flat timing, platform Liberty      setup -0.200 ns at slow (8 endpoints),     all port paths: seven scan inputs through the
                                   hold -0.020 ns at fast (7 endpoints);      partitions' scan-input pins and
                                   final-16 with final-10                     ``ingest_tready``; hold at the top's input
                                                                              registers. The flat run counts budgets from
                                                                              the whole block's mean, which the top's own
                                                                              registers follow by 0.174 ns (``clk_core``)
                                                                              and 0.349 ns (``clk_ingest``) at slow
flat timing, kit Liberty 0.1.4     -0.232 ns and -0.054 ns; register paths    the later revision's input capacitance
                                   -0.109 ns (seed multiplier) and            ranges; the block is closed against 0.1.3
                                   -0.042 ns (a partition's leg); final-16
                                   with final-10
partition views                    outputs timed up to 0.164 ns early at      views written from nominal extraction, kept
                                   slow and 0.068 ns late at fast             so that the top's ECO and later stages stand;
                                   (``sum_data[23]``); final-10               the flat run has +0.951 ns of setup leaving
                                                                              and +0.391 ns of hold across partition edges
top port registers                 313.6 ps (``clk_core``) and 350.0 ps       partial FIFO and ingest input registers
                                   (``clk_ingest``) from the mean at slow,    clocked late; cause not examined. Sign-off's
                                   bar 300 ps; final-16                       clocks check, with its own bar, passes
partition port registers           504.3 ps (``clk_core``) at slow; final-10  the last flops of chains 0 to 2 sit among the
                                                                              legs, on leaves 340 to 500 ps early, and the
                                                                              tree has no target for them
partition abstract                 layout up to 0.63 um past the outline      the abstract is clipped to the outline; the top
                                   (TopMetal1; 0.31 um Metal5, 0.145 um       keeps Metal5 clear of the spine edges only
                                   Metal2 and Metal4); final-10; at the       (section 2.2)
                                   top's outline, section 2.3
partition ECO scan budget          shift budget of 10 ns on scan inputs in    such delays cannot be removed in one session;
                                   the functional repair                      the partition's sign-off passes
top ECO rounds                     first round times new nets with no wire;   the first round was kept so that its database
                                   second adds 541 x8 buffers                 stands
floorplan check                    1 of 41 items fails: the table's middle    the stage places the table R0 on a row snapped
                                   2.0 um south of the spine's; final-16      down; the check wants MX
metal density                      Metal1 to Metal5 25.6% to 33.7% against    one fill shape size (2 x 5 um) leaves routed
                                   35%; TopMetal2 0%; final-10, final-16      channels unfilled; TopMetal2 is the chip's
surviving mutants                  4 of 30 and 2 of 20; sign-off of final-16  reasons read from the RTL, one tried in
                                                                              simulation
clean-checkout flat step           passed on negative slack                   the target failed only when the script could
                                                                              not run; it now fails on negative slack
trim stage                         repeats 10 lines of session set-up and     moving them would change scripts of
                                   6 of legalization                          signed-off stages
cell counts                        33,967 a partition against 17,000;         legs that keep all 24 fraction bits of d^2;
                                   30,831 in the top against 13,000           the seed engine, the flop FIFOs and the APB
                                                                              snapshot. The spine grew from 83 to 120 rows
                                                                              and the outline by 13%
scan shift patterns                longest chains see 12 to 18 transitions    inputs flip with a probability of 1/16 a cycle
reset simulation                   a reset shorter than 200 ns is not         every control output comes from a flop with an
                                   detected                                   asynchronous reset
sky130 reference                   misses 76.8 MHz at its slow corner; no     kept as a synthesized reference, so gate
                                   layout                                     simulation covers its synthesized netlist
=================================  =========================================  ===============================================
