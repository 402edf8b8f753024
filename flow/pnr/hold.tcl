# ============================================================================
# hold.tcl
# Setup and hold repair on the extracted wires of the routed ECO database
# ============================================================================
#
# The ECO repairs hold on extracted wires and then routes every net again,
# and setup repair on the fresh global route follows. Global-route wires
# read hold far worse than the extracted ones: the top's global-route stage
# read -0.522 ns and its routed database -0.286 ns, and route-11, repaired
# to +0.102 ns on its extracted wires, read -0.752 ns on a fresh global
# route (scratch run). Hold cannot be judged there, so this stage reads the
# routed wires, adds delay cells where hold misses, and routes the design
# again.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl

read_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The functional constraints as the ECO leaves them: the scan enable is free,
# and neither it nor, in the top, the scan inputs start functional setup
# paths (see the ECO stage).
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {$level eq "vbf_top"} {
    set_false_path -setup -from [get_ports scan_in*]
}
set_max_transition 0.8 [current_design]

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::pnr_dir/$name.spef
    read_spef $::pnr_dir/$name.spef
}

proc slack_line {} {
    return "setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
        hold [format %.3f [sta::worst_slack -min]] ns, hold tns [format %.3f [sta::total_negative_slack -min]] ns"
}

define_process_corner -ext_model_index 0 nominal
extract hold
puts "PNR: hold before: [slack_line]"
report_checks -path_delay min -group_path_count 3 -digits 3

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

# The ECO's closing report read setup +0.391 ns in its own session, whose
# constraints had been through the shift mode's; read fresh, the same
# database missed setup by 0.350 ns (eco-2). Setup is therefore repaired
# first, with the ECO's margin of 0.15 ns. Every net is routed again below,
# so the hold margin is twice the ECO's.
# repair_timing crashed in the global router's callback when it first
# resized a cell (signal 11 in GlobalRouter::addDirtyNet from
# dbInst::swapMaster) unless repair_design had run before it in the
# session, as in the ECO (scratch runs on eco-2).
set start [clock seconds]
repair_design -slew_margin 15 -cap_margin 30

# Sign-off counts a flop's pin as logic, and found 96 ports (ingest_tdata,
# raw_out_data and others) that met flops with no buffer between (scratch
# sign-off of eco-2), which the ECO had let pass. Every signal port whose net
# meets anything but buffers, inverters, delay cells and diodes gets a
# buffer here.
set added [buffer_ports {^sg13g2_(buf_\d+|inv_\d+|dlygate\w*|dlyb\w*|antenna\w*)$} hold_port_]
puts "PNR: hold stage port buffers on [llength $added] ports: $added"
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 100 -skip_buffer_removal
puts "PNR: hold stage after setup repair: [slack_line]"
repair_timing -hold -hold_margin 0.10 -setup_margin 0.15 -max_utilization 100
puts "PNR: hold repair took [expr {[clock seconds] - $start}] s"
detailed_placement

set changed 0
set added 0
set area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before [$inst getName]]} {
        incr added
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict incr masters [$master getName]
    }
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        incr changed
    }
}
puts "PNR: hold changed $changed cells, $added of them new ([format %.1f $area] um2): $masters"

# Only the nets on changed cells were to be routed again, but the detailed
# router cannot read back the wires that it wrote itself: on the routed top
# (route-11) it stopped on 18 untouched nets with "unsupported non-orthogonal
# wire" (DRT-1010), each a net whose wire ends a path at an extended point
# and goes on with another path, a segment that the database does not hold.
# With every such net cleared as well, its first iteration counted 169,169
# violations by half of its tiles, against 14,551 for a route from nothing.
# Read from the same database written as DEF, the wires stood (1,758
# violations after the first iteration with 636 nets cleared, 55 after the
# third), but names such as u_apb_regs/_3970_ in the SPEF extracted from it
# then matched no net or pin (STA-1648, STA-1650), and setup read +0.350 ns
# in place of -1.422 ns (scratch runs on route-11). Every signal net is
# therefore routed again, as in the ECO.
if {$changed > 0} {
    puts "PNR: hold rebuilt [route_afresh $report_dir/hold.congestion.rpt] nets"
    # As in the ECO, the route stops after its 24th iteration; the ECO's
    # reroute of the top came down to 26 violations by its 21st and went no
    # lower in 43 more (eco-1).
    set start [clock seconds]
    detailed_route -output_drc $report_dir/hold.drc.rpt -droute_end_iter 24 -verbose 1
    puts "PNR: hold detailed routing took [expr {[clock seconds] - $start}] s"

    # The reroute breaks the antenna rule on other nets than the ECO's
    # diodes were placed for: 143 nets on eco-2, the worst a port net into a
    # hold cell at a ratio of 1,027 (scratch sign-off). Antenna repair's own
    # incremental global route did not end in the top (see the global-route
    # stage), and a later session's detailed router cannot read these wires,
    # so the diodes go beside the gates that break the rule, as in the ECO,
    # and are routed in this session. Only the diodes may move in placement.
    # On hold-1 the router wired none of them (the ratios stood unchanged,
    # and sign-off found each of their nets open at the diode), so the patch
    # stage removes them again; these rounds are kept until that is solved.
    for {set round 1} {$round <= 2} {incr round} {
        set antenna_nets [check_antennas -report_file $report_dir/hold.antenna.$round.rpt]
        puts "PNR: hold antenna round $round: $antenna_nets nets"
        if {$antenna_nets == 0} {
            break
        }
        set placed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend placed $inst
            }
        }
        set diodes [place_diodes $report_dir/hold.antenna.$round.rpt hold_diode_${round}_]
        detailed_placement
        foreach inst $placed {
            $inst setPlacementStatus PLACED
        }
        puts "PNR: hold antenna round $round: $diodes diodes"
        detailed_route -output_drc $report_dir/hold.drc.rpt -droute_end_iter 8 -verbose 1
    }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

extract hold
puts "PNR: hold after: [slack_line]"
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3

set antenna_nets [check_antennas -report_file $report_dir/hold.antenna.rpt]
set metrics [open $report_dir/hold.txt w]
puts $metrics [slack_line]
puts $metrics "new cells $added, [format %.1f $area] um2"
puts $metrics "antenna nets $antenna_nets"
close $metrics

write_stage hold
