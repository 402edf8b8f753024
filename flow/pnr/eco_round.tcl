# ============================================================================
# eco_round.tcl
# One round of repair on the top's routed database
# ============================================================================
#
# A round reads the routed wires, extracted in a session of their own and
# scaled to each corner as sign-off scales them, brings the partitions'
# clocks to the top's registers, repairs slew, capacitance, fanout, setup
# and hold with narrow margins, buffers the ports, routes every signal net
# afresh and repairs the antenna rule in the same session. Every round is
# the same procedure; the flow runs two, the ECO stage on the routed
# database (ECO_SOURCE route, ECO_TARGET eco) and a second on the ECO's
# database (ECO_SOURCE eco, ECO_TARGET eco2), and the trim stage mends what
# is left. The first round also repairs shift-mode hold, last.
#
# Extraction in the session that routes broke the later routing: it orders
# each net's wires into one path, and a detailed route after it could not
# read back the wires of 17 nets at port and partition pins (DRT-1010,
# "unsupported non-orthogonal wire", hold-2), and the final stage's
# extraction took out the router's RECT patches. Each round therefore
# extracts apart (extract_apart).
#
# The detailed router could not read back the routed wires of route-11
# either (DRT-1010 on 18 untouched nets), and the global router's
# incremental mode, and with it repair_antennas, did not end while the
# channel mouth overflowed; with the channels kept free of logic
# (floorplan stage) both work on the top.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/balance.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_stage $source
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The functional constraints, with the scan enable free. They leave the
# scan inputs untimed for setup, which shift mode times, so only the
# inputs' hold is repaired here.
proc functional_constraints {} {
    load_constraints
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    # The reroute lengthens wires, and x1 fanout buffers that met setup on
    # routed wires drove 0.2 to 0.28 pF with up to 1.75 ns of slew after it
    # (partition final-3), so every net is held to 0.8 ns of slew, a limit
    # of the flow alone, below Liberty's 2.5 ns.
    set_max_transition 0.8 [current_design]
}
functional_constraints

set first [expr {$source eq "route"}]

# Liberty's fanout limit, which sign-off holds every net to, and which an
# earlier repair left broken on one net (final-14)
set_max_fanout 8 [current_design]
extract_apart $source $target
puts "PNR: $target before: [slack_line]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# The partitions' registers against the top's on the final views, as the
# tree stage balanced them on the global-route views
set channel [open $report_dir/$target.balance.txt w]
puts $channel [join [balance_partition_clocks ${target}_ 0] "\n"]
close $channel

# A later round with nothing to repair passes its database on, since each
# round routes the whole top again (about an hour with its antenna rounds).
# A hold miss of up to 0.03 ns is left to the trim stage, which mends such
# endpoints with a delay cell each on the routed wires (eco2-5: -0.010 ns
# on one endpoint).
if {!$first && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= -0.03
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0} {
    puts "PNR: $target has nothing to repair, $source passed on unchanged"
    write_stage $target
    set metrics [open $report_dir/$target.txt w]
    puts $metrics [slack_line]
    puts $metrics "new cells 0, 0.0 um2"
    puts $metrics "antenna nets [check_antennas -report_file $report_dir/$target.antenna.rpt]"
    close $metrics
    exit
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
set_top_routing_capacity

# ============================================================================
# Repair
# ============================================================================

set start [clock seconds]

# Every round reads the routed wires at each corner as sign-off scales
# them, so its margins are those of the reroute alone. The nets that a
# repair makes have no parasitics until they are routed, and repair times
# them with no wire: eco2's third attempt put x1 wire buffers on long port
# nets that the reroute then loaded with 0.29 to 0.33 pF (2.07 ns of
# slew). Repair therefore adds no buffer below x4, and the next round reads
# the new nets routed.
lassign {15 15 0.10 0.05} slew_margin cap_margin setup_margin hold_margin
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Sign-off counts a flop's pin as logic, and found 96 ports (ingest_tdata,
# raw_out_data and others) that met flops with no buffer between. Every
# signal port whose net meets anything but buffers, inverters, delay cells
# and diodes gets a buffer.
set added [buffer_ports {^sg13g2_(buf_\d+|inv_\d+|dlygate\w*|dlyb\w*|antenna\w*)$} ${target}_port_]
puts "PNR: $target port buffers on [llength $added] ports: $added"
buffer_far_macro_outputs ${target}_macro_out_

# Held at 0 by case analysis, the test-mode net had no slew for repair to
# see, and sign-off found it at 2.712 ns on the reset synchronizers' bypass
# gates (limit 2.507, final-13). The case is lifted for this repair alone,
# which fixes slew and capacitance, and set again before timing repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 100 -skip_buffer_removal
puts "PNR: $target after setup repair: [slack_line]"

# Endpoints that hold repair leaves under its margin get a delay cell each.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 100
puts "PNR: $target after hold repair: [slack_line]"
puts "PNR: [mend_hold $hold_margin 1.0 ${target}_mend_] endpoints mended with a delay cell"

# An SRAM input left within 0.1 ns of hold, with a nanosecond of setup to
# spare, gets a delay cell before it (partition final-6).
puts "PNR: [delay_macro_inputs ${target}_macro_hold_] delay cells before macro inputs"
puts "PNR: $target after functional repair: [slack_line]"

# Shift mode, with test mode set and the scan ports on their own budgets,
# has hold paths of its own at the chain ends; the first round repairs
# them and gives each chain's first flop a delay cell of its own (ECO
# stage of the partition). Its constraints stay in the session, so nothing
# after it reads timing.
if {$first} {
    repair_shift_hold
}
puts "PNR: $target repair took [expr {[clock seconds] - $start}] s"

# A later round legalizes only its new and resized cells: the others are
# locked, so that the placement, and with it the global route, stays as
# the repair read it (hold-2 moved 1,613 untouched cells for 310 new ones).
set locked {}
if {!$first} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "PNR: $target locked [llength $locked] unchanged cells for legalization"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Route
# ============================================================================

# Cells that the round added, resized or moved
set changed 0
set added 0
set area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set new [expr {![dict exists $before [$inst getName]]}]
    if {$new} {
        incr added
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict incr masters [$master getName]
    }
    if {$new || [dict get $before [$inst getName]] ne $now} {
        incr changed
    }
}
puts "PNR: $target changed $changed cells, $added of them new ([format %.1f $area] um2): $masters"

# Each round routes every signal net afresh. A second round that kept the
# untouched nets' wires and rerouted the 1,871 nets on its 1,123 changed
# cells (eco2's first attempt) got from the incremental global route a
# total overflow of 12,687 (10,367 on Metal3), against 2 for a fresh route
# of the whole top (eco-5), and the detailed router then still had 3,297
# violations after its sixth pass, falling by 4% a pass. A fresh global
# route of the same placement gives the untouched nets guides close to
# their earlier ones.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "PNR: $target cleared the wires of all $cleared nets"
# As in the global-route stage, the top leaves what overflow remains after
# 15 iterations to the detailed router.
global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $report_dir/$target.congestion.rpt -verbose
set start [clock seconds]
detailed_route -output_drc $report_dir/$target.drc.rpt -droute_end_iter 24 -verbose 1
puts "PNR: $target detailed routing took [expr {[clock seconds] - $start}] s"
# The routed database before antenna repair, for a restart by hand
write_db $pnr_dir/${target}_routed.odb

# Diodes on the nets that break the antenna rule, whose repair routes them
# globally in its own incremental round, then their routes again, as long
# as any are left.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $report_dir/$target.antenna.$round.rpt]
    puts "PNR: $target antenna round $round: $antenna_nets nets"
    if {$antenna_nets == 0} {
        break
    }
    set start [clock seconds]
    # Its own incremental route leaves the guides of the rerouted nets
    # over capacity here and there, and the detailed router then refused
    # them (DRT-0352 after 234 nets, eco-4) unless congestion is allowed.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
    detailed_route -output_drc $report_dir/$target.drc.rpt -droute_end_iter 24 -verbose 1
    puts "PNR: $target antenna round $round took [expr {[clock seconds] - $start}] s"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ============================================================================
# Report
# ============================================================================

# The shift constraints of the first round cannot be taken out of the
# session (a port delay with a reference pin cannot be removed), so the
# report reads the functional constraints in a session of its own: the next
# round's first reading, or sign-off.
set antenna_nets [check_antennas -report_file $report_dir/$target.antenna.rpt]
write_stage $target
set metrics [open $report_dir/$target.txt w]
if {!$first} {
    # Read on the database as written, extracted apart, in the functional
    # constraints that the session still holds (a later round does not
    # read the shift constraints).
    extract_apart $target ${target}_after
    puts "PNR: $target after: [slack_line]"
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts $metrics [slack_line]
}
puts $metrics "new cells $added, [format %.1f $area] um2"
puts $metrics "antenna nets $antenna_nets"
close $metrics
