# ============================================================================
# eco.tcl
# Timing repair on the routed database of the partition (the top's ECO
# stages run eco_round.tcl)
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl

read_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Extraction alone leaves the timer on its earlier parasitics: on final-4's
# database the timer gave 0.766 ns of setup slack with no parasitics, and
# after extraction the same -0.518 ns as after placement estimates. The
# ECO's repairs had therefore seen no wires. The extracted values now go
# through a SPEF file (0.069 ns on the routed database of final-5).
define_process_corner -ext_model_index 0 nominal
extract eco
puts "PNR: eco before: [slack_line]"

# ============================================================================
# Repair
# ============================================================================

# Each cell's master and place before the repair, to find the nets to reroute
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# Sign-off times the slow corner with 12% more wire capacitance than this
# nominal extraction, and found slew, capacitance and setup misses that
# the flow had passed, so each repair keeps a margin.
#
# The reroute below lengthens wires: x1 fanout buffers that met setup on the
# routed database drove 0.2 to 0.28 pF with 1.2 to 1.75 ns of slew after it,
# and the path missed by 0.503 ns (final-3). The ECO therefore holds every
# net to 0.8 ns of slew, a limit of the flow alone, below Liberty's 2.5 ns.
#
# Sign-off wants a buffer at every port that switches, and found eight ports
# that met logic directly (final-3). Those ports alone get one: buffering
# every port put 205 buffers at the south edge, and global routing then
# overflowed there. Setup repair keeps the buffers. Capacitance keeps a
# margin of 30%, since SRAM outputs, limited to 64 fF, came out at up to
# 77 fF after the reroute (final-3).
#
# A port whose net meets only flops, buffers and delay cells is left as it
# is; antenna diodes beside the pins are no loads.
set_max_transition 0.8 [current_design]
set added [buffer_ports {^sg13g2_(\w*df\w*|buf_\d+|dlygate\w*|dlyb\w*|antenna\w*)$} port_]
puts "PNR: port buffers on [llength $added] ports: $added"

buffer_far_macro_outputs
repair_design -slew_margin 15 -cap_margin 30
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_utilization 100

set_propagated_clock [all_clocks]
detailed_placement

# Every signal wire is routed again from a fresh global route, which takes
# seconds here. Rerouting only the nets on changed cells stopped the
# detailed router on stale wires of untouched nets (DRT-1010).
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        incr changed
    }
}
set rebuilt [route_afresh $report_dir/eco.congestion.rpt]
puts "PNR: eco changed $changed cells, rebuilt $rebuilt nets"

# The fresh global route lengthens some wires: x1 fanout buffers drove
# 0.18 to 0.27 pF after it and missed setup by 0.948 ns at sign-off
# (final-4). Setup and slew are repaired once more on its wires, and only
# the changed nets are routed again before detailed routing.
#
# That repair sized the chain heads' delay cells and the hold buffers
# before them down to x1 buffers, and the first flop of a chain missed
# hold by 0.089 ns in the fast corner (final-5), so hold cells and delay
# cells are left untouched there.
estimate_parasitics -global_routing
puts "PNR: eco at global routing: [slack_line]"
set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^(hold\d+|scan_in_delay_\d+)$} [lindex [split [$inst getName] /] end]]
        || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
puts "PNR: [llength $kept] hold and delay cells kept out of the repair at global routing"

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 30
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 100 -skip_buffer_removal

# That repair also put wire buffers on SRAM address paths that hold repair
# had met, and four address pins then missed hold by up to 0.078 ns at
# sign-off (final-6). Each macro input left within 0.1 ns of hold, with a
# nanosecond of setup to spare, gets a delay cell before it.
puts "PNR: [delay_macro_inputs macro_hold_] delay cells before macro inputs"

# Shift mode, with test mode set and the scan ports on their own budgets,
# has hold paths of its own at the chain ends. Sign-off found the first flop
# of a chain 0.175 ns short at the slow corner after a repair with 0.05 ns
# (final-3). A margin of 0.25 ns took 1,656 delay cells, crowded the pin
# edge, and left 38 shorts after detailed routing, so each scan input gets
# one delay cell of its own before its first flop instead.
#
# The shift repair comes last, since a port delay with a reference pin
# cannot be taken out of the session: every functional repair above reads
# the functional constraints alone, and this hold repair reads the shift
# constraints over them, which only adds hold checks.
foreach inst $kept {
    $inst setDoNotTouch 0
}
repair_shift_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/eco.repair.congestion.rpt
estimate_parasitics -global_routing
puts "PNR: eco after repair at global routing: [slack_line]"
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1

# A diode beside each gate that a check report marks, joined to the gate's
# net, whose wires go so that the net is routed again with the diode.
# Returns the count.
proc diodes_at_gates {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set channel [open $report r]
    set pin ""
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $channel
    set count 0
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL"} {
            error "PNR: no instance for the antenna pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        set diode [odb::dbInst_create $block $master gate_diode_$count]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# Diodes on the nets that still break the antenna rule, then their
# routes again. A diode that the router joins on a higher layer leaves the
# long lower wire at the gate as it was: on bank_data[87] three diodes
# joined on Metal3 and a 194 um Metal2 wire still gave its delay cell a
# ratio of 363.94 against 200 (sign-off of the first partition of the
# closure round), and jumpers did not cut it. Once the count stops
# falling, each marked gate gets a diode of its own beside it, and its net
# is routed again.
set last -1
for {set round 1} {$round <= 5} {incr round} {
    set antenna_nets [check_antennas -report_file $report_dir/eco.antenna.$round.rpt]
    puts "PNR: eco antenna round $round: $antenna_nets nets"
    if {$antenna_nets == 0} {
        break
    }
    if {$last >= 0 && $antenna_nets >= $last} {
        global_route -start_incremental
        puts "PNR: [diodes_at_gates $report_dir/eco.antenna.$round.rpt] diodes beside gates"
        detailed_placement
        global_route -end_incremental -allow_congestion
    } else {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    }
    set last $antenna_nets
    detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

extract eco
puts "PNR: eco after: [slack_line]"


set antenna_nets [check_antennas -report_file $report_dir/eco.antenna.rpt]
set metrics [open $report_dir/eco.txt w]
puts $metrics [slack_line]
puts $metrics "antenna nets $antenna_nets"
close $metrics

write_stage eco
