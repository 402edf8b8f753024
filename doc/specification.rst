==========================================
Ribes-VBF volume beamformer: specification
==========================================

1 Design
========

Ribes-VBF is the volume beamformer of an intracardiac echo console. It stores
the traces of 12 transmit-receive pairs (4 x ``PAIR_CHANNELS``) and sums them,
delayed and weighted, into a cone of rays at one voxel per core cycle. A pass
covers up to 64 x 64 rays of up to 256 depths (48 x 48 by 256 in the console's
volume). Each pass adds its sum to the partial voxel of the previous pass, so
a 128-pair volume takes eleven passes.

The design has two hardened levels. The partition ``vbf_partition`` holds
``PAIR_CHANNELS`` pair channels with their trace banks and is placed four
times. The top ``vbf_top`` holds ingest, the voxel sequencer with its seed
engine and geometry table, the APB registers, the cross-partition sum and the
raw-capture pass-through. The design is implemented in IHP SG13G2 at
102.4 MHz. A synthesized sky130 build at 76.8 MHz is kept as the reference.

The ports, registers and transfer rules are given in the interface
specification (Ribes-VBF interface specification). This document gives the
function, the arithmetic, the pipeline, the memories, the clocks and resets,
scan, the floorplan and the power grid.

1.1 Sizes
---------

The sizing parameter ``PAIR_CHANNELS`` stands in the package ``vbf_pkg``.
Every count below is derived from it, as listed in the next table.

=============================  ========================  =========  =========
quantity                       expression                value (4)  value (3)
=============================  ========================  =========  =========
pairs per pass                 4 x PAIR_CHANNELS         16         12
legs per pass                  2 x pairs per pass        32         24
ingest groups per load         pairs per pass / 4        4          3
trace banks                    pairs per pass            16         12
SRAM macros                    trace banks + 1           17         13
passes for 128 pairs           ceil(128 / pairs)         8          11
=============================  ========================  =========  =========

Pair ``p`` of a pass lives in partition ``p div PAIR_CHANNELS``, channel
``p mod PAIR_CHANNELS``. Partitions 0 to 3 are the instances ``u_part_nw``,
``u_part_ne``, ``u_part_sw`` and ``u_part_se``.

2 Operation
===========

2.1 A pass
----------

A pass runs in four steps.

1. Software writes the pass settings and the pair list over APB.
2. The front end streams the traces of the pass, one group of 1,024 beats for
   every four pairs. Each partition stores the traces of its own pairs.
3. Software writes START. The sequencer checks the settings, loads the pair
   settings into the channels, seeds every leg for the first ray and issues
   one voxel per cycle, ray after ray.
4. Each voxel leaves on the voxel port, added to the matching partial voxel
   unless the pass is marked first. The pass ends when the last voxel has been
   transferred, and software sees DONE.

Rays are issued in row-major order: the ray index ``j`` (y) is outer, ``i``
(x) inner, and depth ``k`` runs innermost. The voxel stream and the partial
stream follow the same order. ``voxel_tlast`` marks the last voxel of the
pass.

2.2 Volume time
---------------

A full pass of 48 x 48 rays by 256 depths is 589,824 voxel cycles. The bank
reload takes 3,072 beats at 100 MHz, about 3,150 core cycles, and the first
ray's seeds 119 cycles, so a pass takes about 593,100 core cycles and an
eleven-pass volume about 6.52 M core cycles (63.7 ms).

2.3 Bank ownership
------------------

The trace banks are written by ingest and read by the core, so they are owned
by one side at a time through two levels. Ingest raises ``loaded`` once the
last group is written and then holds ``ingest_tready`` low. The sequencer
starts a pass only when it sees ``loaded`` high and its own ``busy`` low, and
raises ``busy`` for the whole pass, until the last voxel's read has left the
SRAM. Ingest drops ``loaded`` when it sees ``busy`` high and accepts new
traces only when it sees ``busy`` low again. Beats offered after the last
group therefore wait, and no bank is written while a pass reads it.

``busy`` is also high while the core is in reset and for 8 core cycles after
the reset is released, so that ingest always sees a core reset. A core reset
therefore consumes a load that was complete, and an ingest reset discards a
load that was not yet consumed.

3 Arithmetic
============

3.1 Units and formats
---------------------

Distances are in sample units: one unit is the distance that sound travels in
one sample period (40 ns at 25.6 MSPS). All values are two's complement or
unsigned fixed point, as listed below. ``Qm.f`` has ``f`` fraction bits.

==================  ======  ==============  =========================================
value               bits    format          meaning
==================  ======  ==============  =========================================
``ex``, ``ey``      16      signed Q11.4    element position in the array plane
``R``               32      unsigned Q23.8  ``ex^2 + ey^2``, stored by software
``tx0``, ``dtx``    16      signed Q7.8     ray tangent in x: first ray and step
``ty0``, ``dty``    16      signed Q7.8     ray tangent in y: first ray and step
``z0``, ``dz``      16      unsigned Q12.4  first depth and depth step
``offset``          16      signed Q9.6     per-pair delay offset
``weight``          16      signed Q0.15    per-pair weight
sample              16      signed          RF sample
==================  ======  ==============  =========================================

In the formulas below, capitals are the raw integers of these fields
(``EX = 16 ex``, ``TX = 256 tx``, ``Z = 16 z``, ``R8 = 256 R``).

3.2 Geometry
------------

Ray ``(i, j)`` has the tangents ``TX = TX0 + i DTX`` and ``TY = TY0 + j DTY``,
computed without wrap. Voxel ``k`` of the ray lies at depth
``Z = Z0 + k DZ`` and at the point ``z (tx, ty, 1)``. The squared distance from
element ``(ex, ey, 0)`` is, with 24 fraction bits:

::

   S16 = 65536 + TX^2 + TY^2                    (1 + tx^2 + ty^2, 16 fraction bits)
   L12 = TX EX + TY EY                          (tx ex + ty ey, 12 fraction bits)
   D2(k) = Z^2 S16 - 512 Z L12 + 65536 R8       (d^2, 24 fraction bits)

``D2`` is exact: no fraction bit of ``d^2`` is dropped anywhere in the design.

3.3 Seeds
---------

At each ray start every leg is loaded exactly. The seed engine computes, for
each leg of the next ray:

::

   C0 = D2(0)      = Z0^2 S16 - 512 Z0 L12 + 65536 R8
   F0 = D2(1) - D2(0) = (2 Z0 DZ + DZ^2) S16 - 512 DZ L12
   G  = 2 DZ^2 S16                               (the same for every leg of a ray)
   n0 = floor(sqrt(floor(C0 / 2^24)))
   e0 = C0 - n0^2 2^24

so that ``d^2 = n0^2 + e0`` with ``0 <= e0 < 2 n0 + 1``. Leg 2p is the
transmit leg of pair p and leg 2p+1 its receive leg. The element of each leg
comes from the pair list. The legs of inactive pairs are seeded too, so every
ray sends the same number of seed words, and their values carry no meaning.

3.4 Leg recursion
-----------------

Each leg holds the integer distance ``n``, the residual ``e = d^2 - n^2``, the
first difference ``F`` and the terms ``T_m = 2 n m + m^2`` for m = 1 to 4.
For the first voxel of a ray the leg takes its seed. For every later voxel it
steps once:

::

   e' = e + F
   F' = F + G
   m  = the largest of 0..4 with T_m <= e'       (T_0 = 0)
   n  = n + m
   e  = e' - T_m
   T_k = T_k + 2 m k                             (k = 1..4)

Only the integer part of ``e'`` takes part in the compares, since the ``T_m``
are integers. The step is exact, so ``n = floor(d)`` at every voxel, as long
as the distance grows by at most 4 units a step (section 3.7).

3.5 Distance fraction and delay
-------------------------------

After the step, six fraction bits of ``d`` are found by restoring square-root
digits, two per cycle, from ``n`` and ``e``. The result is exactly

::

   d6 = floor(64 d) = floor(sqrt(floor(D2 / 2^12)))

The delay of pair p, in sixteenths of a sample, is

::

   tau6 = d6_tx + d6_rx + OFFSET                (signed, 6 fraction bits)
   tau4 = floor((tau6 + 2) / 4)                 (rounded to 4 fraction bits)
   index = floor(tau4 / 16),  frac = tau4 mod 16

The pair contributes zero when ``tau4`` is negative or ``index`` is 1,023 or
more. The two legs' floors lose less than 1/32 sample together, and the
rounding moves the sum by -1/64 to +1/32, so the delay lies within
(-3/64, 1/32] sample of the exact ``d_tx + d_rx + offset``.

3.6 Interpolation, weight and sums
----------------------------------

The bank word at ``index`` holds ``s[index]`` in bits 15:0 and
``s[index+1]`` in bits 31:16. The channel computes

::

   v = 16 s[index] + frac (s[index+1] - s[index])     (21 bits, 4 fraction bits)
   c = floor(v WEIGHT / 2^12)                         (24 bits)

and ``c`` is zero for a pair that is not active or whose delay is out of
range. The partition adds its channels into a 26-bit sum. The top adds the
four partition sums and, unless the pass is marked first, the matching partial
voxel, modulo 2^32:

::

   voxel = (sum of c over the pass's pairs) + partial     (32 bits, wraps)

128 pairs at full scale reach 2^29, so the sum does not wrap in a
128-pair volume.

3.7 Settings rules
------------------

The recursion is exact only while the distance grows by at most 4 units a
step and no distance falls along a ray. The sequencer checks the rules below
when the pass would begin (interface specification, section 3.4), before any
voxel is issued, and rejects a pass that breaks one. Such a pass issues no
voxel and keeps the load. A START that breaks a rule is PENDING until its load
is complete, shows RUNNING for a few cycles, and then ends with REJECTED.

======  ==============================================================  ==========================================
rule    check                                                           reason
======  ==============================================================  ==========================================
1       ``|TX|`` and ``|TY|`` at most 512 for the first and last ray    tangent at most 2, so ``S`` is at most 9
2       ``Z0 + (DEPTHS-1) DZ`` below 16,384                             last depth below 1,024 units
3       ``Z0^2 >= R8`` for the element of every active pair's legs      first depth beyond the ring, ``F0 >= 0``
4       ``DZ^2 S16max <= 2^28``                                         at most 4 units a step (``G <= 32``)
======  ==============================================================  ==========================================

``S16max`` uses the larger square of the first and last ray tangent in each
axis, which bounds every ray of the pass. Rule 3 with the Cauchy-Schwarz bound
``L <= sqrt(S - 1) r`` gives ``F0 >= 0``. Rules 1 to 3 bound every distance
below 4,096 units, so ``n`` fits 13 bits, ``F`` 41 bits and ``e`` 42 bits.
``R`` must equal ``ex^2 + ey^2``: the design uses the stored value as it is.

4 Pipeline
==========

4.1 Voxel pipeline
------------------

The voxel pipeline has a fixed latency and never stalls. The next table gives
the cycle of each step, counted from the issue register in the top.

=====  =========  ===============================================================
cycle  level      work
=====  =========  ===============================================================
0      top        issue, registered in the spine
1      partition  ``ctl_`` registered at the partition edge
2      partition  leg step (transmit and receive)
3-5    partition  six fraction bits, two per cycle
6      partition  delay sum, rounding and range check; the address goes straight
                  to ``B_ADDR`` and the macro samples it at the end of the cycle
7      partition  SRAM read, data captured by flops at the ``DOUT`` pins
8-9    partition  linear interpolation
10-11  partition  weight product, zero for an inactive pair
12     partition  channel sum, registered at the partition edge
13     top        west pair (nw + sw) and east pair (ne + se) sums
14     top        cross-partition sum plus partial voxel
15     top        output register (voxel FIFO)
=====  =========  ===============================================================

The sequencer issues a voxel only when the voxel FIFO has a free entry for
every voxel in flight and, in a pass that adds partial voxels, only when the
voxel's partial is already held in the partial FIFO. Backpressure on
``voxel_tready`` or a late partial stream therefore stops issue and nothing
else. Both FIFOs hold 32 entries of flops.

4.2 Latency and throughput
--------------------------

Without backpressure, a voxel is in the output register 15 cycles after issue,
and the budget from issue to output is 20 cycles. A partial voxel accepted
into an empty partial FIFO is issued 2 cycles later, so the latency from
partial acceptance to the voxel on the port is 17 cycles, counted from the
cycle in which the partial is transferred to the first cycle in which the
voxel is valid on the port.

The seed engine needs 119 cycles a ray, so rays of at least 119 depths keep
the issue rate at one voxel per cycle. A shorter ray stalls issue
until its seeds are ready, with correct voxels.

4.3 Seeding
-----------

The seed engine uses one multiply-accumulate unit, a pipelined
integer square root and the geometry table. For each leg it reads the
element's word, forms ``L12``, ``C0`` and ``F0`` in four products, and takes
the root of ``C0``. Seeds go one per cycle over the ``seed_`` bus into shadow
registers in the legs, and ``ctl_`` ray start moves all shadows into the legs
in the same cycle. The seeds of ray r+1 are computed while ray r runs, so a
ray of 256 depths starts with no bubble. The first ray of a pass waits for its
seeds, and ``partial_tready`` stays low until they are loaded.

5 Memories
==========

5.1 Wrappers
------------

Each memory sits behind a wrapper with one version for each kit. The next
table maps them.

=======================  =====================================  ==============================================
wrapper                  IHP SG13G2                             sky130 reference
=======================  =====================================  ==============================================
``vbf_trace_bank``       1 x RM_IHPSG13_2P_1024x32_c2_bm_bist   2 x sky130_sram_2kbyte_1rw1r_32x512_8, by depth
``vbf_geometry_table``   1 x RM_IHPSG13_1P_64x64_c2_bm_bist     2 x sky130_sram_1kbyte_1rw1r_32x256_8, by width
``vbf_clock_gate``       sg13g2_slgcp_1                         sky130_fd_sc_hd__sdlclkp_1
=======================  =====================================  ==============================================

5.2 Trace bank
--------------

The bank is written on ``clk_ingest`` through port A and read on ``clk_core``
through port B. The partition keeps each channel's previous sample and writes
word n-1 as {s[n], s[n-1]} when s[n] arrives, so one read gives a sample and
its successor. Word 1,023 is never written or read, and the valid index is 0
to 1,022.

The IHP read takes a full cycle. At the slow corner ``DOUT`` is valid 7.41 to
7.55 ns after ``B_CLK``, which leaves about 1.5 ns of the 9.77 ns period for
the wire and the capture flop after derate and uncertainty. The read data
therefore go straight from each ``DOUT`` pin to a flop placed at that pin, and
the macro clock must not arrive later than the clock of those flops. The BIST
pins are tied inactive, the bit masks are tied to all ones, and ``A_DLY`` and
``B_DLY`` are tied to 1.

The sky130 macro gives its read data after the falling edge. Its wrapper
registers the address on the rising edge, reads on the falling edge, and
selects between the two stacked macros by the registered top address bit.

The bank ownership of section 2.3 also protects the banks from resets: the
write port is idle while a pass reads, and the read port is idle while ingest
writes, so a reset that clears the flops in front of an idle port changes no
pin.

5.3 Geometry table
------------------

The table holds one 64-bit word per ring element: ``ex`` in bits 15:0,
``ey`` in bits 31:16 and ``R`` in bits 63:32. The seed engine reads it on
``clk_core``. APB reaches it through a request and acknowledge handshake into
``clk_core``. A seed read and an APB access never share a cycle: the seed
read goes first, and the APB access is served in the next cycle with no seed
read. The seed engine leaves at least one free cycle in every four.

The table keeps its contents through every reset. The flops that drive its
enables, address, mask and data have no asynchronous reset, and accesses are
stopped by a copy of ``rst_core_n`` that is synchronized to ``clk_core`` on
assertion as well as release. An asynchronous clear of those flops could
otherwise change the macro's pins inside its hold window.

6 Clocks, crossings and resets
==============================

6.1 Clocks
----------

The three functional clocks are mutually asynchronous. The next table gives
their targets.

==============  =========  ========  ================================================
clock           frequency  period    domain
==============  =========  ========  ================================================
``clk_core``    102.4 MHz  9.766 ns  sequencer, legs, bank reads, sums, voxel ports
``clk_ingest``  100 MHz    10.0 ns   ingest, bank writes, raw-capture bus
``clk_apb``     50 MHz     20.0 ns   APB registers, status and ``irq``
==============  =========  ========  ================================================

In ``shift`` all three clock ports run at 25 MHz.

Port budgets count from the mean clock arrival over the registers of their
clock. At the top the partitions' registers share that mean with the top's
own: for ``clk_core`` and ``clk_ingest`` the mean arrival over each
partition's registers lies within 150 ps of the mean over the top's own
registers at the slow and the fast corner, so that the top's constraints and
the flat design count every budget from nearly the same reference. The
partition's ``clk_core`` tree takes 2.29 ns at the slow corner and 1.06 ns
at the fast one from its pin to its registers' mean (input slew 0.4 ns), so
the top reaches each partition's clock pin through buffers that drive short
wires, as its own tree does, and a path of equal make-up for the four
partitions. The offsets are set again on the routed wires, by buf_16 cells
before the top's register trees and before single partition pins. The
registers on port paths lie within 300 ps of their clock's mean at every
corner.

6.2 Crossings
-------------

Every control crossing is a level or a four-phase handshake, never a toggle,
so that a reset of either side returns both sides to idle with no lost or
doubled event. Data that a crossing carries sits in flops without reset, so a
reset on the sending side cannot change it while the other side samples it.
The next table lists every crossing.

===========  ===========  ==========================  =========================================================
from         to           signal                      scheme
===========  ===========  ==========================  =========================================================
clk_apb      clk_core     start request               two-flop synchronizer, four-phase with the pass acknowledge
clk_apb      clk_core     settings snapshot           flops without reset, held while the start request is high
clk_core     clk_apb      pass acknowledge            two-flop synchronizer
clk_core     clk_apb      pass result (rejected)      flop without reset, held from the pass start until the next start
clk_apb      clk_core     table request               two-flop synchronizer, four-phase
clk_apb      clk_core     table address, data, write  flops without reset, held until the acknowledge falls
clk_core     clk_apb      table acknowledge           two-flop synchronizer
clk_core     clk_apb      table read data             flops without reset, held while the acknowledge is high
clk_core     clk_apb      busy                        two-flop synchronizer (status only)
rst_core_n   clk_apb      core in reset               asynchronous set, then two ordinary flops
clk_ingest   clk_core     loaded                      two-flop synchronizer
clk_core     clk_ingest   busy                        two-flop synchronizer, reset to 1
clk_ingest   clk_core     trace words                 inside the 2P macro, under bank ownership (section 2.3)
===========  ===========  ==========================  =========================================================

6.3 Resets
----------

Each of ``rst_core_n``, ``rst_ingest_n`` and ``rst_apb_n`` is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, at each level that uses it. The clocks run while a reset is
asserted. No port accepts a transfer while the logic behind it is in reset. The minimum length of each reset is 200 ns. The
longest sequence that a reset must clear is the start handshake: two crossings
of two clk_apb cycles and two of two clk_core cycles, 100 ns, plus the
synchronizer release, so 200 ns leaves a margin of two.

What a reset of one domain alone does is given in the interface specification
(section 5).

7 Scan and clock gating
=======================

Scan is full and inserted in the layout flow. The scan ports are declared in
the RTL with the outputs tied low. Chains stay inside their partition or the
top and never mix clock domains. In ``shift`` all three clock ports run at
25 MHz. In ``test_mode`` each reset synchronizer's output is replaced by its
raw reset port, which the tester holds inactive during shift, so shifted data
in the synchronizer flops cannot reset a domain.

In the functional mode ``scan_en`` and ``test_mode`` are held at 0. Every
scan flop then loads its functional input, and a scan input reaches only
scan-data pins that capture nothing, so scan inputs are timed for setup in
``shift`` alone. Their hold is timed in both modes. A scan output is a
register output and keeps its functional budget.

Each pair channel's ``clk_core`` branch, with its trace bank's read clock,
passes a ``vbf_clock_gate``. The gate is forced on by ``scan_en``. Its enable
is the channel's active bit and the ``ctl_run`` level, which rises two cycles
before the first leg seed of a pass and falls 16 cycles after the last issue,
once the last voxel has left the channel. The active bit, the weight and the
offset are held in ungated flops, and the active bit clears the channel's
contribution, because the gated registers keep stale values.

8 Floorplan
===========

The outline is a 1.6:1 rectangle. The four partitions sit 2 x 2, mirrored
about a west-east spine that holds the top logic, the geometry table and the
raw-capture bus. The north partitions are placed R0 and the south partitions
MX, so that every partition's pin edge faces the spine. West and east
partitions are 60 um apart.

Inside a partition the trace banks fill the corners. In the partition's own
frame, with its pin edge to the south, the two lower banks are MX and the two
upper banks R0, so all ``DOUT`` edges face a central horizontal band. A
central vertical column joins that band to the pin edge. Each channel's
capture flops, interpolation and weight lie in the band along its bank's pin
edge. The legs, the channel sum, the word builder and the seed receivers lie
in the column. The partition pins lie on the pin edge within the column's
width.

8.1 Partition outline
---------------------

The partition outline is solved from the banks and from the free area that
gives 52% utilization at global placement with scan flops in. A bank with its
10 um halo is a slot of Wm x Hm = 695.49 x 395.37 um. With band height B and
column width C, the free area is (2 Wm + C)(2 Hm + B) less the slots of the
banks. The band takes the share of the free area that its own logic (capture
flops, interpolation and weight) has of all cells, so 2 Wm B is that share of
the free area, which fixes B, and C follows. The next table gives the figures
of the floorplan stage, with three pair channels.

===================================  ==============================
quantity                             value
===================================  ==============================
standard cells, with scan flops      35,382 (492,980 um2)
free area (cells / 0.52)             948,075 um2
band share                           0.287
band height B                        195.84 um
column width C                       406.14 um
outline, in sites and rows           3,744 x 261
outline                              1,797.12 x 986.58 um
utilization at global placement      52.00%
===================================  ==============================

With three pair channels the upper east corner holds logic in place of a
bank.

8.2 Top outline
---------------

The top is 120 rows high in the spine and takes its width from the 1.6:1
ratio. The plan's spine of 83 rows (313.74 um), which the ratio leaves over
two partitions and the 60 um channel, held the top's logic at 58% of its free
area, because the top synthesizes to about 31,000 cells in place of the
planned 13,000. Its clock tree could not be legalized among the voxel FIFO's
flops, and global routing overflowed in the middle of the spine, where the
seed bus and the raw-capture hop run.

With 120 rows (453.60 um) the height is 2 x 986.58 + 453.60 = 2,426.76 um, and
1.6 times that is 3,882.82 um. Two partitions and the channel take 3,654.24
um, so the rest, rounded down to 476 pitches of 0.48 um (228.48 um), is a bay
at the east end beside the east partitions, where the FIFOs and the
cross-partition sum meet the voxel and partial ports. The next table gives
the result.

===================================  ==============================
quantity                             value
===================================  ==============================
partition                            1,797.12 x 986.58 um
channel                              60.00 um
spine height                         453.60 um (120 rows)
east bay                             228.48 um
outline                              3,882.72 x 2,426.76 um
area                                 9,422,430 um2
ratio                                1.6000
east partition offset                1,857.12 um (3,869 pitches)
===================================  ==============================

The east partitions sit at a whole number of Metal2 and Metal4 pitches
(0.48 um), so their pins fall on the top's tracks. The top's own logic fills
29.8% of the free area of the spine, channel and bay at global placement.

8.3 Pins
--------

Ingest, the raw-capture input and ``clk_ingest`` are on the west edge within
the spine. The voxel and partial ports and the raw-capture output are on the
east edge within the spine. APB, ``irq``, ``clk_apb``, ``clk_core``,
``rst_core_n`` and ``rst_apb_n`` are on the north edge, in the mouth of the
channel between the north partitions. The raw-capture bus has its first flop
stage at the west edge and its second at the east edge, so each port path is
short and the 3.9 mm hop has a full cycle. The geometry table lies in the
middle of the spine.

9 Power grid
============

Metal1 carries the cell rails. Metal5 carries horizontal stripes, which cross
the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal1
carries vertical stripes. TopMetal2 belongs to the chip and is not used. A
partition's supply pins are its TopMetal1 stripes, and the top draws its own
TopMetal1 stripes over them at the same positions. The static IR-drop limit of
3% per rail is shared out as 2.0% in the partition and 1.0% in the top.
Signals route on Metal1 to Metal5 at both levels.
