========================================================
Run record: clock tree, routing and ECO of the partition
========================================================

1 Clock tree
============

The tree stage (``make cts-partition``) builds the clock trees with leaf
clusters of eight, reads the constraints again so that the port budgets
count from the tree's mean arrival, and repairs setup and then hold with
both corners loaded.

The first run freed both test inputs for hold repair. Freeing
``test_mode`` timed the reset bypass as a path from clk_core into the
clk_ingest domain, and ``scan_en``, unbuffered after placement because it was
a constant there, was timed at the functional period::

   test_mode (in) ... u_word_builder/enable_q[1]$_DFF_PN0_/RESET_B   -9.098   slack (VIOLATED)
   scan_en (in)   ... g_channel[1].u_channel/u_clock_gate/u_cell/SCE  -61.335  slack (VIOLATED)

The stage now keeps ``test_mode`` at 0 and frees only ``scan_en``, whose
setup belongs to the 25 MHz shift mode and is dropped at the functional
period. The resizer counts the banks as used area, so its limit of 75% had
stopped setup repair (RSZ-0025). It is now 95% for the partition.

2 Global routing
================

Global routing with Metal2 cut by 65%, Metal3 by 50% and the upper layers
by 15% overflowed at the south edge, between the pin region and the
south-east bank::

   Total           701463        260280           37.11%             8 /  9 / 116
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing tile lay within 80 um of the east end of the pin region
(x from 1,065 to 1,145 um, y below 43 um), on seed, sample and sum nets.
Two causes were found in the congestion report. The macro extension of two
tiles gave the tiles next to the bank no capacity, and the pin placer had
packed the 207 pins one track apart towards the east end. Without the
extension 9 overflows were left, all in the same place. With the pins four
tracks apart, so that they fill the whole edge between the banks, none were
left (``build/pnr/vbf_partition/logs/grt.log``)::

   Total           732094        255800           34.94%             0 /  0 /  0

Hold repair on global-route wires legalized after every buffer and had not
finished after ten minutes. With the changes journaled for the incremental
router, a later attempt crashed in ``detailed_placement`` (signal 11 in
``GlobalRouter::addDirtyNet``). Hold is therefore repaired in the tree stage
on placement wires with a margin of 0.25 ns, which covers the 0.2 ns that
global-route wires took from the short scan paths. Setup is repaired at
global routing.

The next table gives the timing at each step of the final runs, from the
stage logs.

=======================  ==========  =========  =========  ==================
step                     setup WNS   setup TNS  hold WNS   parasitics
=======================  ==========  =========  =========  ==================
place                    +0.245 ns   0          not timed  placement, ideal
tree, after repair       +0.258 ns   0          +0.240 ns  placement
global route             -0.326 ns   -6.926 ns  +0.089 ns  global route
global route, repaired   +0.023 ns   0          +0.089 ns  global route
detailed route           +0.892 ns   0          -0.216 ns  extracted
=======================  ==========  =========  =========  ==================

Hold repair in the tree stage added 3,247 cells of 53,022 um2, 10.7% of the
placed cell area (``reports/cts.hold_cells``). Most of them delay scan
paths between flops of different gated trees and the SRAM inputs.

3 Detailed routing
==================

Detailed routing took 1,164 s on eight threads and ended with no
violation. ``check_antennas`` found 13 nets over the ratio.

Extracted, the routed partition met setup by 0.892 ns and missed hold by
0.216 ns at the fast corner, on the channel sum and on SRAM inputs::

   u_channel_sum/sum_data[0]$_DFFE_PN0P_/D                         -0.216 (VIOLATED)
   g_channel[0].u_channel/u_bank/u_macro/B_ADDR[3]                 -0.152 (VIOLATED)
   g_channel[1].u_channel/u_bank/u_macro/A_DIN[5]                  -0.150 (VIOLATED)

4 ECO
=====

The ECO stage (``flow/pnr/eco.tcl``) works on the routed database. It
extracts, repairs setup and hold, legalizes, and routes again. Its first
version rerouted only the nets of the 562 changed cells, and the detailed
router stopped on wires of untouched nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(910.08, 0.42) end=(910.56, 0.84), layer Metal2 on net sum_data[23]

It now removes every signal wire and routes the block again from a fresh
global route, which takes seconds, and then repairs antennas in up to three
rounds of diodes and detailed routing.

The first ECO (eco-1, commit ``f9adad2``) met hold and setup on the flow's
nominal extraction and cleared the antenna violations in three rounds. Its
final database (final-1) was signed off (section 5), and the second ECO
(eco-2, commit ``909f663``) answered that run: it repairs slew and
capacitance with 15% margins, setup with 0.15 ns, and hold in shift mode as
well as in functional mode. Its own report after repair read -12.376 ns of
setup with ``scan_en`` left free, which was not traced further. The final
stage, in functional mode, read -0.295 ns on ``scan_in[1]`` and +0.105 ns of
hold.

5 Sign-off
==========

Both final databases were run through ``signoff run
signoff/vbf_partition.toml``. The next table gives the checks that failed.
Every other check passed in both runs: lock, design, size, structure, equiv,
placement, grid, power, crossings, parasitics, corners, antenna, macros,
clocks, constrained, exceptions, sdc, ir, bench, coverage and mutants. The
second run's hold slack was +0.113 ns and its power 24.3 mW.

===========  ==========================================  ==========================================
check        final-1                                     final-2
===========  ==========================================  ==========================================
slack        func setup -0.094 ns (B_MEN); shift hold    func setup -0.457 ns, scan_in[1] through
             -0.721 ns, output hold -0.299 ns            three hold cells; all hold met
electrical   slew on up to 342 reset pins, capacitance   slew on up to 459 reset pins, capacitance
             on 17 pins                                  on 13 pins
routing      5 pin shorts with VSS, 9,565 minimum area,  5 pin shorts with VSS, 9,558 minimum area,
             2 spacing                                   7 spacing
drc          43,879 minimum area, 2 spacing              43,933 minimum area, 4 spacing
lvs          1 short (VSS with two pin nets)             the same short
rtl          186 leg registers unmatched                 the same
gatesim      22 runs fail at the first clock edge        pass, with the bench fixed
record       no row in runs/signoff.csv                  the same
===========  ==========================================  ==========================================

The gate-level runs of final-1 failed because the bench judged the reset
levels at the first clock edge, before a reset that is low from time zero
reaches a netlist's flops. The bench now starts those checks one edge
later, and every run passed on both netlists of final-2. The pin
shorts lie at y = 0.048 um on the south edge, where the pins on Metal2 meet
the grid, and the minimum-area polygons were not found by the detailed
router. Neither cause was found in this pass.

6 Third pass (final-3 and final-4)
==================================

The RTL of the legs changed twice after the second sign-off run, each time
for a line of sign-off's rtl check: the term registers became a packed
array, since read as a memory they were numbered from 1 in the RTL and from
0 in the netlist (186 registers unmatched), and then only their upper bits
are registered, since synthesis swept the lowest bit of the odd terms, which
holds 1 for good (12 RTL registers without a partner). ``signoff run --only
rtl`` on the next placed and globally routed netlist passed.

The layout changed as sign-off of final-2 asked: one tie cell beside each
tied reset pin (3,282 tie-high and 576 tie-low cells), pins kept 1 um clear
of every TopMetal1 stripe on the south edge and spread three tracks apart,
a functional budget of 3.0 ns on the scan inputs, and a stage after the ECO
(``flow/pnr/patch.py``) that lengthens every piece of routed metal below the
minimum area along its track. On final-2's ECO database it patched all
35,704 + 5,414 + 2,815 pieces that sign-off's DRC had counted, and sign-off's
routing check then found no minimum-area violation there.

Final-3 (flow at ``587e5f5``) was checked with ``signoff run --only
routing,drc,lvs,electrical,slack`` on a copy of its files:

===========  ============================================================
check        final-3
===========  ============================================================
lvs          pass (the pin shorts are gone)
drc          4: M2.d 1, M3.d 2 (pieces the patch could not place), M2.b 1
             (a notch the router left between a via pad and a jog of one
             net)
routing      the same pieces and notch
slack        func setup -1.230 ns at the slow corner, 69 endpoints, behind
             x1 fanout buffers that the ECO's reroute loaded with 0.2 to
             0.28 pF; shift hold -0.175 ns at the first flop of chain 0 at
             the slow corner
electrical   slew met everywhere (it was over on 459 reset pins); 14 pins
             over capacitance (x1 fanout buffers, SRAM B_DOUT at up to
             77 fF against 64); 8 ports meeting logic with no buffer
===========  ============================================================

The ECO now holds every net to 0.8 ns of slew before it reroutes, keeps a
capacitance margin of 30%, buffers the ports that meet logic (10), and puts
one delay cell before the first flop of each chain. A first try with a
shift-mode hold margin of 0.25 ns instead took 1,656 delay cells, overflowed
global routing 775 times at the pin edge and left 38 Metal5 shorts after
detailed routing (eco-4, stopped). The patch stage also fills notches
between pieces of one net and tries more patch shapes, which left 2 of the
3 pieces and none of the notches on final-3's ECO database.

Final-4 (flow at ``b864ba2``): the ECO changed 1,229 cells (10 port buffers,
19 repair buffers, 147 hold cells, 4 chain-head delay cells), its global
route left 775 overflows at the pin edge to the detailed router, which
ended with 0 violations after three antenna rounds. The patch stage
lengthened 44,538 of 44,539 pieces. Stage report: setup -0.244 ns, hold
+0.119 ns. Sign-off (runs/signoff_partition.rst): hold met in both modes at
every corner, LVS, rtl and every other check pass but routing and drc (the
one piece), slack (-0.948 ns, 41 endpoints behind x1 fanout buffers, which
still met the ECO's slew limit before the reroute lengthened their wires)
and electrical (capacitance on up to 17 pins). A repair after the reroute,
with its own incremental route, is the next step.

6 Repairs on extracted wires
============================

Until final-4 the ECO called ``extract_parasitics`` and then repaired, but
extraction alone does not hand its values to the timer. Loaded in one
session, final-4's database gave 0.766 ns of setup slack with no
parasitics, and -0.518 ns both after placement estimates and after
extraction, so extraction had changed nothing that the timer used (the
ECO's log gave the same 0.766 ns as its starting figure). So every repair
of the ECO had seen no wires, which is why the
x1 fanout buffers and the SRAM outputs came out over their limits at
sign-off. The ECO now writes and reads its extraction as SPEF (on the
routed database it then found 0.069 ns of setup slack), repairs as before, and,
after the fresh global route of the reroute, repairs slew, capacitance and
setup once more on the global-route wires, with only the changed nets
routed again (``global_route -start_incremental`` and ``-end_incremental``)
before detailed routing.

Final-5 (this ECO, eco.tcl without the hold cells kept): stage report setup
+0.336 ns, hold -0.089 ns. ``signoff run --only
slack,electrical,routing,drc,lvs,antenna,equiv,ir,power,clocks,placement,structure,crossings,parasitics,corners``
on a copy of its files: setup met in both modes at every corner (it missed
by 0.948 ns on final-4); capacitance over on one pin only, an SRAM output
(B_DOUT[9], 66.78 fF against 64; 17 pins on final-4); LVS, antennas,
equivalence, IR drop, power, clocks, crossings pass; one Metal2 minimum-area
piece; hold missed at the first flop of scan chain 0 (shift mode up to
-1.214 ns at the slow corner) and at four SRAM address pins (func, up to
-0.072 ns at the fast corner). The repair at global routing had sized the
chain heads' delay cells and the hold buffers before them down to x1
buffers, so the ECO now keeps hold and delay cells out of that repair.

Final-6 (the ECO of this commit): the ECO changed 1,760 cells and kept 3,202
hold and delay cells out of its repair at global routing; the detailed
router ended with 0 violations after two antenna rounds (29 nets, then 1),
and the patch stage lengthened 44,974 of 44,975 pieces. Stage report: setup
+0.336 ns, hold -0.087 ns. ``signoff run signoff/vbf_partition.toml --only
slack,electrical,routing,lvs,antenna,equiv,clocks,structure,placement,parasitics,corners,crossings``
on it, SIGNOFF PARTIAL with 9 checks passing and 3 open (cell area
634,950 um2, wire length 1.97 m):

===========  ============================================================
check        final-6
===========  ============================================================
slack        setup met in both modes at every corner (functional +0.285,
             +2.316 and +2.794 ns at slow, typical and fast); hold missed
             at up to 4 SRAM address pins in both modes (-0.051, -0.066
             and -0.078 ns), whose paths gained a wire buffer in the
             repair at global routing after hold was repaired
electrical   capacitance over on one pin, SRAM B_DOUT[9] at 67.63 fF
             against 64; slew, fanout and port buffers pass
routing      one Metal2 piece below the minimum area,
             u_channel_sum/net10172 at (1097.215, 931.525) um, the same
             as on final-5
lvs          pass
others       placement, structure, antenna, crossings, equiv, parasitics,
             corners and clocks pass
===========  ============================================================

DRC, IR drop, power, gate simulation and the function checks were not run
on final-6. The chain heads' hold, which final-5 missed, is met. A hold
repair after the repair at global routing is the next step.

7 Buffers and delay cells at the SRAM pins (final-7)
====================================================

Final-6's four hold misses were SRAM address pins whose paths gained a wire
buffer in the repair at global routing, after hold had been repaired, and
its one capacitance miss was an SRAM output whose capture flop stands 247 um
from the pin. Estimates at global routing had kept both inside their
margins. The ECO now makes two targeted changes, each on the pins of the
macros alone:

- before its repairs, every macro output with a load more than 150 um away
  gets an x4 buffer at the pin (30 outputs on the routed database);
- after the repair at global routing, every macro input within 0.1 ns of
  hold, with at least 1 ns of setup to spare, gets a delay cell before it
  (11 pins).

The ECO changed 2,004 cells; the detailed router ended with 0 violations
after two antenna rounds (33 nets, then none). The patch stage lengthened
36,320 of 36,323 Metal2 pieces and 5,745 of 5,746 Metal3 pieces and left 4
for which it found no clear place. Stage report: setup +0.542 ns, hold
+0.123 ns.

``signoff run signoff/vbf_partition.toml --record`` on final-7 passed 24
checks. Slack and electrical passed on their own; they were reported as
failed only because their pending rows of final-6 still stood, and those
rows are now removed. Routing and drc stay open:

===========  ============================================================
check        final-7
===========  ============================================================
slack        setup +0.284 / +2.303 / +2.788 ns (func, slow / typical /
             fast), hold +0.373 / +0.230 / +0.123 ns; shift setup
             +25.19 ns, hold +0.123 ns
electrical   pass (the SRAM output is within its 64 fF)
routing      5 shapes: Metal2 minimum area at (1097.215, 931.525),
             (1077.115, 820.950) and (1224.048, 659.638) um, Metal3
             minimum area at (629.760, 489.720) um, one Metal2 notch at
             (585.070, 388.850) um
drc          the same 5 places (M2.d 3, M3.d 1, M2.a 1)
ir, power    0.102% (limit 2%), 24.15 mW at typical
mutants      29 of 30 and 18 of 20
others       lock, design, size, placement, structure, equiv, crossings,
             grid, antenna, bench, coverage, parasitics, corners, macros,
             lvs, constrained, exceptions, clocks, sdc, rtl, gatesim pass
===========  ============================================================

The four pieces that the patch stage left have no clear place within its
spacing rules. The piece at (1097.215, 931.525) um is the one that final-5
and final-6 also left, after three independent reroutes. Why the notch at
(585.070, 388.850) um remains was not looked into.

8 The last minimum-area pieces (final-8)
========================================

The patch stage now writes each piece that it leaves, with its place, into
its report. Final-7's four were of two kinds:

- A piece whose bounding box stands closer to a neighbour than the spacing
  rule allows, at a corner that the piece itself does not fill (a via pad's
  corner next to a jog, or a supply via 0.175 um away), so that every patch
  as wide as the piece failed. A patch may now stand as close to a
  neighbour as the piece already does, and may also lengthen one of the
  piece's own rectangles past the piece's edge.
- Two via pads 0.67 um apart on Metal3, where the first pad's patch, centred,
  took the room that the second needed. A piece left without a place now
  has its neighbours' patches taken out, is placed first, and the
  neighbours are placed again, or everything is put back.

On final-7's ECO database the stage then placed all 36,323 Metal2, 5,746
Metal3 and 2,775 Metal4 pieces (final-8; the ECO database is final-7's).
``signoff run signoff/vbf_partition.toml --record`` on final-8: routing now
fails on one shape only, a Metal2 overlap of 0.1 um between two wires of
one net at (585.070, 388.850) um that the router's checker calls NS Metal;
the kit's decks report the same place as M2.a. Every other check passes.

The NS Metal shape is a wire turn on Metal2 where both segments end at the
turn without extension, (585.120, 388.800) um on
``g_channel[0].u_channel/u_bank/net11442``: the joint square's outer corner
stays open, and the deck's width rule reads 0.14 um across the step. The
patch stage now fills the joint square wherever a turn leaves it open and
the spacing allows (7 places on Metal2). That database is final-9. Its
sign-off run (``--record``) passed every check it had finished, slack,
electrical and LVS among them, but routing still flagged the same turn as
NS Metal, so the filled square does not satisfy the router's checker there;
its drc had not ended when this record was written.

9 The open wire turn (final-10)
===============================

The patch stage decoded each wire segment with one extension for both of
its ends, the extension of its second point. At the turn on
``g_channel[0].u_channel/u_bank/net11442`` the horizontal segment runs
from (584.640, 388.800) um, with the default extension, to the turn at
(585.120, 388.800) um with none, so the stage saw it reaching 0.1 um past
the turn, took the joint square as already covered, and did not fill it.
Each end of a segment now takes its own point's extension, and a turn
whose square has no room is listed in the report as left, in place of
being passed over.

The stage then filled 8 open turns on Metal2 and left none; the
minimum-area counts are unchanged (final-10, on final-7's ECO database).
``signoff run signoff/vbf_partition.toml --record`` on final-10: routing
and drc find nothing, and both checks failed only on their pending rows,
which said that something fails; the rows are removed.
