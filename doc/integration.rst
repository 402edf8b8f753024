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

The figures below are those of the partition's final-18 and the top's
final-21, which holds final-18 four times. Every table names the layout it
was read on and the run that made its figures. Final-21 is no longer the
top's layout of record: the kit's antenna deck, with its credit for
diffusion that only a higher metal joins taken away, finds 24 gates over
a ratio of 220 behind the partitions' inputs in it, which sign-off's
antenna check does not see. The top's layout of record is
final-24. It is final-23, which adds an antenna diode on the top's side of
each partition input pin and mends the nets that their routing moved (Run
record: views, outlines and clocks across levels, section 9), with the
sequencer's pass-result flop taken off the core reset and one partition
input buffered (Run record: pass-result mend and strict antenna limit).
Its pins, outline and partitions are those of final-21. These notes have
not yet been written again from final-24, whose figures the README gives.
The next table lists the sign-off runs of final-18 and final-21.

=============  ========  ====================================================  ===========================
level          layout    run                                                   result
=============  ========  ====================================================  ===========================
vbf_partition  final-18  ``signoff run signoff/vbf_partition.toml --record``   SIGNOFF PASS, 29 checks
vbf_partition  final-18  ``signoff run signoff/vbf_partition.toml --release``  SIGNOFF PASS, 31 checks
vbf_top        final-21  ``signoff run signoff/vbf_top.toml --record``         SIGNOFF PASS, 30 checks
vbf_top        final-21  ``signoff run signoff/vbf_top.toml --release``        SIGNOFF PASS, 32 checks
=============  ========  ====================================================  ===========================

The partition's release run compared its ten hand-off views with those
built again from the layout (10 of 10 equal), found all 17 recorded figures
within 2% of the record, and caught 30 of 30 mutants and 18 of 20 control
mutants. The top's record run wrote its 15 figures to the record. Its
release run passed the record check (17 of 17 items), found its 13
hand-off files equal to those built again, and caught 26 of 30 mutants and
18 of 20 control mutants. The top's worst setup slack is +0.146 ns at the slow
corner (``voxel_tready`` into the voxel FIFO), and its worst hold slack
+0.038 ns at the fast corner.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is 3,882.72 x 2,426.76 um (9,422,430 um2, ratio 1.6000), with
its origin at the lower left corner. The partitions sit 2 x 2 about a
west-east spine from y = 986.58 to 1,440.18 um, the west and east partitions
60 um apart, and a bay of 228.48 um closes the east end (specification,
section 8.2). The next table gives the placed blocks of final-21, read from
its database, each by its lower left corner.

==============================================  ===========  ====================  ===================
instance                                        orientation  lower left (um)       size (um)
==============================================  ===========  ====================  ===================
``u_part_nw``                                   R0           0.00, 1,440.18        1,797.12 x 986.58
``u_part_ne``                                   R0           1,857.12, 1,440.18    1,797.12 x 986.58
``u_part_sw``                                   MX           0.00, 0.00            1,797.12 x 986.58
``u_part_se``                                   MX           1,857.12, 0.00        1,797.12 x 986.58
``u_seed_engine/u_table_port/u_table/u_macro``  R0           1,548.96, 1,183.14    784.48 x 64.36
==============================================  ===========  ====================  ===================

The north partitions are placed R0 and the south ones MX, so that every
partition's pin edge faces the spine. The last instance is the geometry table
(``RM_IHPSG13_1P_64x64_c2_bm_bist``) in the middle of the spine, placed R0
with its middle 1.94 um north of the spine's.

2.2 Halos and keep-outs
-----------------------

The chip must place no cell and route no wire inside the outline on any
layer below TopMetal2, since TopMetal1 carries the block's stripes and fill
and the lower layers its cells and wires. Inside the block, the keep-outs of
the next table apply (final-21, read from its database).

==========================  ==================================================  ================================================
keep-out                    extent                                              purpose
==========================  ==================================================  ================================================
halo, placement             10 um on every side of each partition and of the    no standard cell against a block edge
                            geometry table
soft placement blockage     x = 1,797.12 to 1,857.12 um, over the north and     keeps global placement out of the channels,
                            south channels                                      while repair may still place buffers there
==========================  ==================================================  ================================================

The top holds no routing obstruction of its own.

2.3 Layout at the outline
-------------------------

Every shape of both levels lies inside its outline. ``make check-outline``
read the GDS of final-18 and final-21 and found each drawn extent equal to
the outline (0, 0 to 1,797.12, 986.58 um for the partition and 0, 0 to
3,882.72, 2,426.76 um for the top). The floorplan stage of each level
starts its rows one site (0.48 um) and one row (3.78 um) inside the outline,
so that the cells' wells and rails and the supply via stacks on the outer
rails stay inside it. The signal pins (section 3) and the full-height
TopMetal1 stripes (section 6.1) reach the outline, and the metal fill stays
back from it by the distances of section 7.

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

The next table summarizes the 525 signal pins of final-21, read from its
DEF. Positions are pin centres, y on the west and east edges and x on the
north edge. The supply pins are given in section 6.1.

===================================  =====  =====  =======  ======================
ports                                count  edge   layer    position (um)
===================================  =====  =====  =======  ======================
``ingest_tdata[63:0]``               64     west   Metal3   1,001.70 to 1,426.74
``ingest_tvalid``                    1      west   Metal3   1,197.00
``ingest_tlast``                     1      west   Metal3   1,409.52
``ingest_tready``                    1      west   Metal3   1,196.16
``raw_in_data[127:0]``               128    west   Metal3   1,000.02 to 1,426.32
``raw_in_valid``                     1      west   Metal3   1,053.36
``clk_ingest``                       1      west   Metal3   1,408.68
``rst_ingest_n``                     1      west   Metal3   1,407.42
``scan_in[19:0]``                    20     west   Metal3   996.66 to 1,430.10
``scan_en``                          1      west   Metal3   1,409.10
``test_mode``                        1      west   Metal3   1,412.04
``raw_out_data[127:0]``              128    east   Metal3   996.66 to 1,429.68
``raw_out_valid``                    1      east   Metal3   1,018.08
``partial_tdata[31:0]``              32     east   Metal3   1,165.08 to 1,258.32
``partial_tvalid``                   1      east   Metal3   1,187.76
``partial_tlast``                    1      east   Metal3   1,004.22
``partial_tready``                   1      east   Metal3   1,186.08
``voxel_tdata[31:0]``                32     east   Metal3   1,280.16 to 1,351.56
``voxel_tvalid``                     1      east   Metal3   1,280.58
``voxel_tlast``                      1      east   Metal3   1,283.52
``voxel_tready``                     1      east   Metal3   1,279.32
``scan_out[19:0]``                   20     east   Metal3   997.08 to 1,430.10
``apb_paddr[11:0]``                  12     north  Metal2   1,807.68 to 1,841.76
``apb_pwdata[31:0]``                 18     north  Metal2   1,807.20 to 1,847.04
                                     14     north  Metal4   1,807.20 to 1,847.04
``apb_prdata[31:0]``                 32     north  Metal2   1,808.64 to 1,844.16
``apb_psel``                         1      north  Metal2   1,821.12
``apb_penable``                      1      north  Metal2   1,808.16
``apb_pwrite``                       1      north  Metal4   1,841.76
``apb_pready``                       1      north  Metal2   1,817.28
``apb_pslverr``                      1      north  Metal2   1,814.40
``irq``                              1      north  Metal4   1,846.56
``clk_core``                         1      north  Metal4   1,839.36
``clk_apb``                          1      north  Metal4   1,839.84
``rst_core_n``                       1      north  Metal4   1,838.88
``rst_apb_n``                        1      north  Metal4   1,822.08
===================================  =====  =====  =======  ======================

4 Clocks
========

4.1 Insertion delay
-------------------

Each clock port feeds its own tree in the top and, for ``clk_core`` and
``clk_ingest``, the clock pins of the four partitions, behind which each
partition has its own tree. The next table gives the mean clock arrival
over the top's own registers, counted from the clock port, which is the
reference of the port budgets (section 4.2), and the farthest port register
from that mean. Both come from the sign-off of final-21, which scales the
SPEF to each corner.

==============  =========  ============  =========  ==========================
clock           slow (ns)  typical (ns)  fast (ns)  farthest port register,
                                                    slow / typical / fast (ps)
==============  =========  ============  =========  ==========================
``clk_core``    3.857      2.434         1.662      180 / 120 / 86
``clk_ingest``  3.042      1.970         1.374      156 / 101 / 69
``clk_apb``     1.815      1.123         0.733      44 / 34 / 29
==============  =========  ============  =========  ==========================

The farthest port registers are ``u_partial_fifo/store[19][30]``
(``clk_core``) and ``u_raw_east/out_data[94]`` (``clk_ingest``), both
early, at every corner. The specification (section 6.1) holds the port
registers within 300 ps of their clock's mean, and every clock passes at
every corner in both modes (sign-off's clocks check, 22 of 22 items).

The port registers are the registers on paths from input ports and to output
ports. The next table gives their arrival from ``make port-clocks
STAGE=final PORT_LEVELS=vbf_top`` on final-21, which reads the flow's
nominal extraction and so times the slow corner earlier and the fast corner
later than sign-off. The target reports the slow and fast corners only.

==============  ======  =========  =========  =========  =========  ===========
clock           corner  registers  min (ps)   mean (ps)  max (ps)   off (ps)
==============  ======  =========  =========  =========  =========  ===========
``clk_core``    slow    2,149      3,576.2    3,709.7    3,864.2    154.5
``clk_ingest``  slow    342        2,783.4    2,940.6    3,028.3    157.2
``clk_apb``     slow    1,401      1,702.5    1,731.7    1,772.7    41.0
``clk_core``    fast    2,149      1,618.8    1,682.2    1,790.1    107.9
``clk_ingest``  fast    342        1,358.8    1,429.1    1,483.7    70.3
``clk_apb``     fast    1,401      747.4      770.3      801.3      31.0
==============  ======  =========  =========  =========  =========  ===========

Off is the largest distance of a port register from the port registers' own
mean. The specification (section 6.1) holds it within 300 ps, and every
clock passes at both corners. The farthest registers are the voxel FIFO's
(``clk_core``, behind ``voxel_tready``) and the east raw-capture registers
(``clk_ingest``, ``u_raw_east/out_data[94]``, 157.2 ps early at the slow
corner). The same run puts the port registers' mean 39.9 ps (slow) and
26.4 ps (fast) before the mean over all the top's ``clk_core`` registers,
and within 2.2 ps of it for the other clocks.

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
final-21, which the sign-off run chose at each corner, with their arrival
(``reference`` lines of the run's timing reports, the same in both modes).

==============  =======  ============================================  ============
clock           corner   reference register (clock pin)                arrival (ns)
==============  =======  ============================================  ============
``clk_core``    slow     ``u_voxel_fifo/store[2][3]``                  3.857
``clk_core``    typical  ``u_seed_engine/u_multiplier/product[40]``    2.434
``clk_core``    fast     ``u_seed_engine/depth_room_q[2]``             1.661
``clk_ingest``  slow     ``u_raw_west/out_data[34]``                   3.042
``clk_ingest``  typical  ``u_raw_west/out_data[123]``                  1.970
``clk_ingest``  fast     ``u_raw_west/out_data[90]``                   1.374
``clk_apb``     slow     ``u_apb_regs/snap_weight[62]``                1.815
``clk_apb``     typical  ``u_apb_regs/rx_element[28]``                 1.123
``clk_apb``     fast     ``u_apb_regs/offset[13]``                     0.733
==============  =======  ============================================  ============

Every port, the clock ports included, is timed with the drive and load of the
interface specification (section 1).

4.3 Top and partition registers
-------------------------------

The top's constraints and the flat design must count every budget from
nearly the same reference. The specification (section 6.1) therefore holds
the mean arrival over each partition's registers within 150 ps of the mean
over the top's own registers, for ``clk_core`` and ``clk_ingest`` at the
slow and the fast corner. The layout flow sets the offsets in its clock
trim stage, and ``make clock-reference`` reads them on final-21, its SPEF
scaled to each corner as sign-off scales it. The next table gives them. A positive offset means that the partition's registers
are clocked after the top's own.

=============  ===========  ===========  ============  ============
instance       clk_core     clk_core     clk_ingest    clk_ingest
               slow (ns)    fast (ns)    slow (ns)     fast (ns)
=============  ===========  ===========  ============  ============
``u_part_nw``  +0.034       +0.044       -0.121        -0.089
``u_part_ne``  +0.027       +0.041       -0.083        -0.006
``u_part_sw``  -0.012       +0.020       -0.132        -0.098
``u_part_se``  -0.050       +0.008       -0.057        +0.012
=============  ===========  ===========  ============  ============

Every partition lies within the bound, the nearest to it being
``u_part_sw`` on ``clk_ingest`` at the slow corner (132 ps early).

The flat timing of final-21 with final-18 (``make flat-timing`` on
sign-off's netlists and parasitics, platform Liberty) reads the whole block
at once and counts the budgets from the mean over all its registers, the
partitions' included. The next table compares that mean with the mean over
the top's own registers.

==============  ========  =========  =========  =========  =========  ==========
clock           corner    whole      whole      top's own  top's own  top less
                          block,     block,     registers  mean (ns)  whole (ns)
                          registers  mean (ns)
==============  ========  =========  =========  =========  =========  ==========
``clk_core``    slow      15,877     3.840      4,009      3.856      +0.017
``clk_ingest``  slow      1,055      2.976      355        3.042      +0.065
``clk_core``    typical   15,877     2.448      4,009      2.434      -0.014
``clk_ingest``  typical   1,055      1.930      355        1.970      +0.040
``clk_core``    fast      15,877     1.678      4,009      1.661      -0.017
``clk_ingest``  fast      1,055      1.344      355        1.374      +0.031
==============  ========  =========  =========  =========  =========  ==========

``clk_apb`` reaches the top's registers alone, so both means are the same.
The top's own means equal sign-off's to 1 ps. The flat run passes setup and
hold at every corner in both modes (12 of 12 lines). In the functional mode
its worst setup slack is +0.164 / +2.206 / +3.324 ns and its worst hold
slack +0.229 / +0.117 / +0.038 ns at the slow, typical and fast corners.

The partitions' clock pins are reached as the next table shows (``make
port-clocks`` on final-21, nominal extraction).

=============  ==========  ==========  ==========  ==========
instance       clk_core    clk_core    clk_ingest  clk_ingest
               slow (ns)   fast (ns)   slow (ns)   fast (ns)
=============  ==========  ==========  ==========  ==========
``u_part_nw``  1.645       0.742       1.995       0.934
``u_part_ne``  1.639       0.738       1.925       0.980
``u_part_sw``  1.594       0.720       1.986       0.926
``u_part_se``  1.560       0.706       1.943       0.995
=============  ==========  ==========  ==========  ==========

4.4 Asynchronous clocks
-----------------------

``clk_core``, ``clk_ingest`` and ``clk_apb`` are mutually asynchronous and
may come from unrelated sources, in the functional mode and in ``shift``
alike. Each clock is a group of its own. The constraints declare no clock
groups. Every path between two clocks is bounded by ``set_max_delay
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
within which assertion must reach them, which sign-off of final-21 met.

================  ==============  ====================================================  ==========  =======
port              domain          synchronizers                                         assertion   minimum
                                                                                        (ns)        (ns)
================  ==============  ====================================================  ==========  =======
``rst_core_n``    ``clk_core``    ``u_core_reset`` in the top and in each partition,    9.766       200
                                  ``u_seed_reset``, synchronized on assertion too,
                                  and ``u_apb_regs/core_reset_flag`` on ``clk_apb``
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
2.2 um wide, in pairs 6.2 um apart between centres (4.0 um between edges)
at a pitch of 75.6 um. Metal1 carries the cell rails, and Metal5 the SRAMs'
grid. The partitions' stripes are their supply pins, with VDD east of VSS.
The top draws a stripe on each of them from the south edge to the north
edge, adds one pair down the channel with VDD on the west, and draws its
own grid over the spine and the bay. That grid lies one site (0.48 um) east
of the partitions' stripes, so each spine stripe overlaps the full-height
stripe beside it by 1.72 um. The next table gives the stripe centres of
final-21, read from its DEF (x, um).

=====================================  ======================  ======================  =====  ========================
stripes                                VSS centres             VDD centres             pairs  y (um)
=====================================  ======================  ======================  =====  ========================
over ``u_part_nw`` and ``u_part_sw``   14.08 to 1,752.88       20.28 to 1,759.08       24     0 to 2,426.76
spine, west                            14.56 to 1,753.36       20.76 to 1,759.56       24     989.86 to 1,436.90
channel                                1,830.70                1,824.50                1      0 to 2,426.76
over ``u_part_ne`` and ``u_part_se``   1,871.20 to 3,610.00    1,877.40 to 3,616.20    24     0 to 2,426.76
spine, east                            1,871.68 to 3,610.48    1,877.88 to 3,616.68    24     989.86 to 1,436.90
east bay                               3,686.08 to 3,837.28    3,692.28 to 3,843.48    3      0 to 2,426.76
=====================================  ======================  ======================  =====  ========================

The top's supply pins are the spine stripes and the channel and bay
stripes, 60 shapes on each net. The stripes over the partitions are not
pins, but they join the pins through the overlap and the partitions' own
stripes.

6.2 TopMetal2 straps
--------------------

The chip's TopMetal2 straps are expected to cross the stripes and connect to
them with TopVia2 at every crossing. The sign-off IR analyses hold each rail
at its TopMetal1 pins: the partition's along its stripes, and the top's along
the spine stripes and the channel and bay stripes. The figures of section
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
vbf_partition  final-18  2.0%    0.072% (0.858 mV)    0.062% (0.741 mV)    23.93
vbf_top        final-21  1.0%    0.093% (1.12 mV)     0.125% (1.50 mV)     154.58
=============  ========  ======  ===================  ===================  ==========

The partition's figures come from its release run and the top's from its
sign-off run. The top's 154.58 mW includes the four partitions and the
geometry table (95.79 mW together, each partition counted with the 23.93 mW
of its own run) and 26.67 mW of clock power.

7 Density and fill
==================

The final stage of each level fills Metal1 to TopMetal1 on the fill
datatype (22) of the GDS alone. It cuts the free area of each layer into
pieces on a grid of cells, so that a gap between wires gets fill wherever a
piece of the minimum width fits. No fill goes into a block's outline on a
layer that the block obstructs, and TopMetal2 gets no fill. The next table
gives the fill rules, in um.

=========  ==========  =======  ========  ===========  =========
layer      cell        to fill  to metal  to outline   min width
=========  ==========  =======  ========  ===========  =========
Metal1     5 x 5       0.6      0.6       1.0          1.0
Metal2     5 x 5       0.6      0.6       1.0          1.0
Metal3     5 x 5       0.6      0.6       1.0          1.0
Metal4     5 x 5       1.2      1.0       1.0          1.0
Metal5     5 x 5       2.0      1.0       1.0          1.0
TopMetal1  10 x 5      3.0      4.9       4.9          5.0
=========  ==========  =======  ========  ===========  =========

The sign-off configurations leave the kit's density rules out. The next
table gives the global densities from the density configurations
(``signoff run signoff/LEVEL.density.toml --only drc``), which add them.

=========  =======================  ===================  ===========
layer      vbf_partition, final-18  vbf_top, final-21    kit (%)
=========  =======================  ===================  ===========
Activ      37.72%                   36.38%               35 to 55
GatPoly    19.96%                   21.37%               15 or more
Metal1     39.91%                   41.94%               35 to 60
Metal2     36.84%                   40.05%               35 to 60
Metal3     37.61%                   39.91%               35 to 60
Metal4     41.47%                   42.98%               35 to 60
Metal5     37.81%                   37.03%               35 to 60
TopMetal1  40.07%                   40.56%               25 to 70
TopMetal2  0.00%                    0.00%                25 to 70
=========  =======================  ===================  ===========

The top's figures cover the whole outline, the four partitions included.
On both levels the drc check with the density rules failed TM2.c alone
(2,048 s on the partition, 3,941 s on the top), and every other rule of the
main, extra and density decks passed, the rules on 800 x 800 um windows
included. The top's check leaves the partitions' insides to the partition's
own run. TopMetal2 is the chip's, and the chip must meet its rules over the
whole die, the block's area included. The next table gives them.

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
scan description of the hand-off package, as ``make scan-sim-top`` traced
them through the netlists of final-21 and final-18.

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

``make scan-sim-top`` shifts through every chain of final-21 and passes
(402.9 s, every flop toggled at least 71 times each way), and ``make
scan-sim-partition`` passes on final-18 (38 s). Capture was not simulated.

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
it. ``make flat-timing-kit-liberty`` on final-21 with final-18 reads
-0.109 ns of setup at the slow corner in the functional mode, on one
endpoint (``u_seed_engine/u_multiplier/low_q[26]``), and every other line
passes, hold at the fast corner with +0.016 ns.

10 Open items
=============

The next table lists what is open on the layouts of record, with the figure
and its reason.

=================================  ==========================================  ===============================================
item                               figure                                      reason
=================================  ==========================================  ===============================================
release 1.0                        not made                                    ``signoff run --release`` passes on both
                                                                               levels, but ``make signoff`` from a clean
                                                                               checkout with ``make compare-builds`` has not
                                                                               run on these layouts.
clock reference of the partitions  within 150 ps on final-21, 18 ps to spare   Three buf_16 cells before the pin came out
                                   (``u_part_sw``, ``clk_ingest``, slow)       0.13 ns earlier than the clock trim predicted.
stray ``clk_core`` leaf buffers    0.20 to 0.59 ns after the clock's mean at   They clock no port register, and moving them
                                   the slow corner (eco2-5)                    onto the nearest nets with free loads made them
                                                                               later (clocks-3). The tree stage is where they
                                                                               can be mended (Run record: views, outlines and
                                                                               clocks across levels, section 8).
surviving mutants                  partition 93. The sign-off of final-21      The leg is proved to differ only where the pair
                                   caught 26 of 30 and 18 of 20.               is out of range, which was read from the RTL.
                                                                               Eleven other survivors are proved equal under
                                                                               legal inputs (Run record: mutant draws,
                                                                               sections 2 and 3).
antenna, strict deck               final-21: 24 gates at ratios of 224 to 825  Sign-off's antenna check credits diffusion that
                                   behind the partitions' inputs               only a higher metal joins. Final-23 adds diodes
                                                                               on the top's side of each partition input.
TopMetal2 density                  0% against 25% (TM2.c), both levels         TopMetal2 belongs to the chip (section 7).
cell counts                        33,967 a partition against 17,000, and      Legs that keep all 24 fraction bits of d^2, the
                                   30,831 in the top against 13,000            seed engine, the flop FIFOs and the APB
                                                                               snapshot. The spine grew from 83 to 120 rows
                                                                               and the outline by 13%.
flat timing, kit Liberty 0.1.4     setup -0.109 ns at the slow corner, one     Recorded as information. The block is closed
                                   endpoint (final-21 with final-18,           and signed off against 0.1.3, the Liberty that
                                   section 9)                                  sign-off reads.
sky130 reference                   misses 76.8 MHz at its slow corner, and     Kept as a synthesized reference, so gate
                                   has no layout                               simulation covers its synthesized netlist.
=================================  ==========================================  ===============================================
