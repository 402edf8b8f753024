# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc extract {} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
}

proc slack_line {} {
    return "setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
        hold [format %.3f [sta::worst_slack -min]] ns, hold tns [format %.3f [sta::total_negative_slack -min]] ns"
}

define_process_corner -ext_model_index 0 nominal
extract
puts "PNR: eco before: [slack_line]"

# ============================================================================
# Repair
# ============================================================================

# Each cell's master and place before the repair, to find the nets to reroute
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set repaired 0
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    set repaired 1
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 100
    repair_timing -hold -hold_margin 0.03 -max_utilization 100
    detailed_placement

    # Wires of every net on a new, moved or resized cell are rebuilt.
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "PNR: eco changed $changed cells, rerouting [dict size $touched] nets"

    global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
    detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    extract
    puts "PNR: eco after: [slack_line]"
}

set metrics [open $report_dir/eco.txt w]
puts $metrics "repaired [expr {$repaired ? "yes" : "no, nothing to repair"}]"
puts $metrics [slack_line]
close $metrics
check_antennas -report_file $report_dir/eco.antenna.rpt

write_stage eco
