====================================================
Ribes-VBF volume beamformer: interface specification
====================================================

1 Top ports
===========

The ports of ``vbf_top`` are grouped by interface, and every port of an
interface carries its prefix. The next table lists them with their clocks,
edges and functional budgets. Every port is driven by ``sg13g2_buf_2`` and
loaded with 15 fF in the constraints.

================  ============================================================  ===========  =====  ==============================
interface         ports                                                         clock        edge   budget (func)
================  ============================================================  ===========  =====  ==============================
clocks            ``clk_core``, ``clk_apb``                                     -            north  -
clocks            ``clk_ingest``                                                -            west   -
resets            ``rst_core_n``, ``rst_apb_n``                                 async        north  -
resets            ``rst_ingest_n``                                              async        west   -
ingest            ``ingest_tdata[63:0]``, ``ingest_tvalid``, ``ingest_tlast``,  clk_ingest   west   in 4.5, out 4.5 ns
                  ``ingest_tready``
raw-capture in    ``raw_in_data[127:0]``, ``raw_in_valid``                      clk_ingest   west   in 5.5 ns
raw-capture out   ``raw_out_data[127:0]``, ``raw_out_valid``                    clk_ingest   east   out 5.5 ns
partial voxel in  ``partial_tdata[31:0]``, ``partial_tvalid``,                  clk_core     east   in 4.0, out 4.5 ns
                  ``partial_tlast``, ``partial_tready``
voxel out         ``voxel_tdata[31:0]``, ``voxel_tvalid``, ``voxel_tlast``,     clk_core     east   in 4.0, out 4.5 ns
                  ``voxel_tready``
APB               ``apb_psel``, ``apb_penable``, ``apb_pwrite``,                clk_apb      north  in 9, out 9 ns
                  ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                  ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
interrupt         ``irq``                                                       clk_apb      north  out 9 ns
test in           ``scan_en``, ``test_mode``, ``scan_in[19:0]``                 chain clock  west   in 4.5 ns, 10 ns in ``shift``
test out          ``scan_out[19:0]``                                            chain clock  east   out 4.5 ns, 10 ns in ``shift``
================  ============================================================  ===========  =====  ==============================

Scan chains 4p to 4p+3 belong to partition p, and chains 16 to 19 to the top.
Chains 4p to 4p+2 hold clk_core flops and chain 4p+3 clk_ingest flops. Chain
16 holds the clk_apb flops of the top, chains 17 and 18 its clk_core flops
and chain 19 its clk_ingest flops. ``test_mode`` and ``scan_en`` are held low
in functional operation.

2 Streams
=========

2.1 Ingest
----------

``ingest_tdata`` carries one sample of each of four pairs a beat: lane k in
bits 16k+15 to 16k. A load is ``PAIR_CHANNELS`` groups of 1,024 beats in group
order. Beat b of group g carries sample b of pair 4g+k in lane k. The beat
count alone frames the groups. ``ingest_tlast`` is expected on beat 1,023 of
each group and is not checked.

``ingest_tready`` is high while ingest accepts a load, its domain is out of
reset and the core is not busy. After the last beat of a load it stays low
until a pass has consumed the load (``loaded`` and ``busy``, specification
section 2.3). A beat is transferred in a cycle with ``ingest_tvalid`` and
``ingest_tready`` both high.

2.2 Raw-capture bus
-------------------

``raw_out_data`` and ``raw_out_valid`` repeat ``raw_in_data`` and
``raw_in_valid`` two ``clk_ingest`` cycles later. The bus has no
backpressure. ``raw_in_valid`` is sampled from the third ``clk_ingest`` edge
after ``rst_ingest_n`` is released, and ``raw_out_valid`` is low during the
reset and until the fourth edge after it. The data flops have no reset.

2.3 Partial voxels
------------------

In a pass that is not marked first, one partial voxel is taken for each voxel
of the pass, in voxel order. ``partial_tready`` is high while a pass runs,
the first ray's seeds are loaded, the partial FIFO (32 entries) has room, and
fewer partials than voxels of the pass have been taken. In a first pass
``partial_tready`` stays low. ``partial_tlast`` is not checked.

2.4 Voxels
----------

Each voxel leaves on ``voxel_tdata`` as a 32-bit two's complement value, in
voxel order, under the AXI4-Stream rules: once ``voxel_tvalid`` is high, it
and ``voxel_tdata`` hold until ``voxel_tready`` is high. ``voxel_tlast`` is
high with the last voxel of the pass. The voxel FIFO holds 32 entries.

3 APB registers
===============

3.1 Protocol
------------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``.
Register accesses end in their first access cycle. Table accesses cross into
``clk_core`` and hold ``apb_pready`` low until they are done. An access to an
address that is not listed, or a refused write, ends with ``apb_pslverr``
high, reads zero and changes nothing. A write to ID or to the read-only bits
of STATUS changes nothing and ends without ``apb_pslverr``. CONTROL reads
zero. ``apb_pready`` is low while ``rst_apb_n`` is asserted and until the
third clk_apb edge after its release.

3.2 Register map
----------------

The next table lists every register. Addresses are byte addresses of 32-bit
words. All registers reset to zero.

=========  ==============  ======  ==================================================
address    name            access  content
=========  ==============  ======  ==================================================
0x000      ID              RO      [31:16] 0x5642, [15:8] pairs per pass, [7:0] PAIR_CHANNELS
0x004      CONTROL         WO      [0] START: write 1 to request a pass
0x008      STATUS          R/W1C   see section 3.3
0x00C      IRQ_ENABLE      RW      [2:0] enables of DONE, ABORTED, REJECTED
0x010      PASS_SHAPE      RW      [0] FIRST, [13:8] COLS_M1, [21:16] ROWS_M1, [31:24] DEPTHS_M1
0x014      TANGENT_X       RW      [15:0] TX0, [31:16] DTX
0x018      TANGENT_Y       RW      [15:0] TY0, [31:16] DTY
0x01C      DEPTH           RW      [15:0] Z0, [31:16] DZ
0x040+4p   PAIR_SELECT[p]  RW      [5:0] TX_ELEMENT, [13:8] RX_ELEMENT, [31] ACTIVE
0x080+4p   PAIR_GAIN[p]    RW      [15:0] WEIGHT, [31:16] OFFSET
0x400+8e   TABLE_LOW[e]    RW      [15:0] EX, [31:16] EY of element e (table)
0x404+8e   TABLE_HIGH[e]   RW      [31:0] R of element e (table)
=========  ==============  ======  ==================================================

``p`` runs over the pairs of a pass (0 to 15 with four pair channels, 0 to
11 with three, where the addresses of pairs 12 to 15 are not listed) and ``e``
over the 64 elements. Unused bits read zero. The formats of the fields
are those of the specification (section 3.1). A pass has
``COLS_M1 + 1`` by ``ROWS_M1 + 1`` rays of ``DEPTHS_M1 + 1`` depths. FIRST
marks a pass that adds no partial voxels.

3.3 Status and interrupt
------------------------

The next table lists the STATUS bits. Sticky bits are cleared by writing 1.
``irq`` is high while any sticky bit and its enable are both set.

=====  ==========  ======  =======================================================================================================
bit    name        access  set when
=====  ==========  ======  =======================================================================================================
0      DONE        W1C     a pass ends, once its last voxel has been transferred
1      ABORTED     W1C     ``rst_core_n`` is asserted while a pass is outstanding
2      REJECTED    W1C     a pass breaks a settings rule (specification section 3.7)
8      PENDING     RO      a START waits to begin (requested or queued)
9      RUNNING     RO      a pass has begun and has not ended
10     BUSY        RO      the core holds the trace banks (synchronized ``busy``)
11     CORE_RESET  RO      from the second clk_apb edge after ``rst_core_n`` is asserted until the third edge after its release
=====  ==========  ======  =======================================================================================================

A pass is outstanding from its START until DONE, REJECTED or ABORTED. Each
START that is accepted ends in exactly one of these three. DONE is set at
most 7 clk_apb cycles after the last voxel's transfer, REJECTED at most 12
after the check ends, and ABORTED at most 4 after ``rst_core_n`` is asserted.

3.4 Starting a pass
-------------------

A write of 1 to START copies the settings registers (PASS_SHAPE to
PAIR_GAIN) into a snapshot and requests a pass. The pass begins when the core
sees the request, a complete load and no pass running. At that cycle the core
copies the snapshot and acknowledges the request. Settings written after the
START therefore affect only later passes. A START that finds its load
complete sets RUNNING at most 64 core cycles after it is written, and its
first voxel leaves at most 193 core cycles after it. The next table gives the
outcome of a START in each state.

==========================================  ===================================================
state when START is written                 outcome
==========================================  ===================================================
no pass outstanding                         accepted: PENDING until the pass begins
a pass running, none waiting                accepted and queued: begins after the running pass
                                            has ended and a new load is complete
a START waiting (PENDING)                   refused with ``apb_pslverr``; snapshot unchanged
core in reset (CORE_RESET)                  refused with ``apb_pslverr``
==========================================  ===================================================

4 Geometry table access
=======================

A table access crosses into ``clk_core`` by a four-phase handshake. The
address, data and direction are held in flops without reset until the
acknowledge falls. A table word is 64 bits, and an APB write changes the half
that its address names. An APB access and a seed read never share a cycle:
the seed read goes first, and the APB access is served within four core
cycles of its request. A write during a pass is allowed, and seeds computed
after it use the new word. While CORE_RESET is set, a table access ends at
once with ``apb_pslverr`` and reads zero.

5 Resets
========

5.1 Minimum length
------------------

Each reset is asserted asynchronously and must stay asserted for at least
200 ns (specification section 6.3). The resets may be asserted in any order
and together.

5.2 Effect of each reset alone
------------------------------

The next table gives what each reset does when it is asserted alone.

================  =============================================================================
reset             effect
================  =============================================================================
``rst_core_n``    Clears the sequencer, the legs, the pipelines and both FIFOs: voxels in
                  flight and held partials are lost. ``voxel_tvalid`` and ``partial_tready``
                  are low until the reset has been released. ``busy`` is high during the
                  reset and for 8 core cycles after it, so a complete load is consumed and a
                  load in progress waits and then goes on. The APB side sets CORE_RESET,
                  sets ABORTED if a pass is outstanding, and withdraws a waiting START. A
                  table access in flight when the reset is asserted either completes or
                  ends with ``apb_pslverr``, and a write that ends with ``apb_pslverr`` may
                  have changed the word. The geometry table keeps its contents.
``rst_ingest_n``  Returns ingest to the start of a load. A load that is incomplete, or
                  complete but not consumed, is discarded. ``ingest_tready`` is low until the
                  reset has been released and ``busy`` is seen low. ``raw_out_valid`` is low.
                  A running pass is not affected.
``rst_apb_n``     Clears every register and sticky bit, and ``irq``. ``apb_pready`` is low
                  during the reset. A START that has not begun is withdrawn. A pass that has
                  begun runs to its end with BUSY set and RUNNING clear, and its end is not
                  reported. A table access in
                  flight may or may not complete, and a completed write carries the requested
                  value. The next request waits until the core has dropped its acknowledge.
================  =============================================================================

6 Partition ports
=================

The partition ``vbf_partition`` is placed four times under the top. Its
inputs are registered at its edge and its outputs come from flops. The next
table lists its ports, with ``PC`` for ``PAIR_CHANNELS``.

==================  =========  ==========  ===========================================================
port                width      clock       function
==================  =========  ==========  ===========================================================
``clk_core``        1          -           core clock
``clk_ingest``      1          -           ingest clock
``rst_core_n``      1          async       raw core reset, synchronized inside
``rst_ingest_n``    1          async       raw ingest reset, synchronized inside
``test_mode``       1          static      reset synchronizer bypass
``scan_en``         1          all         scan shift enable, forces the channel clock gates on
``scan_in``         4          all         scan chain inputs
``scan_out``        4          all         scan chain outputs
``wr_index``        10         clk_ingest  sample index of this beat
``wr_sample``       16 x PC    clk_ingest  sample of channel c in bits 16c+15 to 16c
``wr_enable``       PC         clk_ingest  channel c takes its sample this cycle
``seed_valid``      1          clk_core    a seed word for this partition
``seed_kind``       2          clk_core    0 leg seed, 1 ray constant G, 2 pair settings
``seed_channel``    2          clk_core    channel of a leg seed or pair settings
``seed_leg``        1          clk_core    0 transmit leg, 1 receive leg
``seed_data``       96         clk_core    seed fields, below
``ctl_valid``       1          clk_core    a voxel is issued
``ctl_ray_start``   1          clk_core    with ``ctl_valid``: first voxel of a ray, legs take shadows
``ctl_run``         1          clk_core    channel clock gates may open
``sum_data``        26         clk_core    channel sum of one voxel (signed)
``sum_valid``       1          clk_core    ``sum_data`` holds a voxel
==================  =========  ==========  ===========================================================

The fields of ``seed_data`` depend on ``seed_kind``, as the next table shows.
Unused bits are zero.

=============  =====================================================================
kind           fields
=============  =====================================================================
leg seed       [12:0] n0, [54:13] e0 (24 fraction bits), [95:55] F0 (24 fraction bits)
ray constant   [29:0] G (24 fraction bits)
pair settings  [15:0] WEIGHT, [31:16] OFFSET, [32] ACTIVE
=============  =====================================================================

A leg seed or ray constant goes into a shadow register. ``ctl_ray_start``
with ``ctl_valid`` moves every shadow into its leg in one cycle. Pair settings
go into ungated flops. The leg shadows are clocked through the channel's
clock gate, so a channel's pair settings must arrive at least one cycle
before its first leg seed, and the first leg seed no earlier than the cycle
in which ``ctl_run`` rises. ``sum_valid`` follows ``ctl_valid`` by 12 cycles,
and ``sum_data`` is the channel sum of the voxel issued then. ``sum_data``
holds its value between voxels.

A write with ``wr_enable[c]`` high and ``wr_index`` n above zero stores the
word {sample, previous sample} at address n-1 of channel c's bank, and every
write keeps the sample as the channel's previous sample.

7 Requests that meet
====================

The next table gives the outcome wherever two requests can meet on one
resource.

=============================================  ==================================================================
requests                                       outcome
=============================================  ==================================================================
APB table access and seed read, same cycle     seed read first; the APB access in the next free cycle
START and a load in progress                   the pass begins once the load is complete
START during a running pass                    queued (section 3.4)
START while another waits                      refused with ``apb_pslverr``
settings written after START                   no effect on that pass
table write during a pass                      seeds computed after the write use the new word
beats after the last group of a load           held off by ``ingest_tready`` until a pass has consumed the load
voxel backpressure and partial starvation      issue stops; voxels in flight complete into the voxel FIFO
a reset during a transfer                      section 5.2
=============================================  ==================================================================
