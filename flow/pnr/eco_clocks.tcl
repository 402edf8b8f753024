# ============================================================================
# eco_clocks.tcl
# The top's clock trees trimmed on the second ECO round's routed database
# ============================================================================
#
# Reads the second ECO round's database (eco2) with its wires extracted in a
# session of their own and scaled to each corner as sign-off scales them,
# moves stray leaf buffers and sets the count of buf_16 cells before the
# top's register trees and the partitions' clock pins (clock_trim.tcl), and
# routes the changed nets again. The trim stage that follows reads this
# database extracted afresh, and mends the hold and setup paths that the
# moved clocks changed.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco_reroute.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/clock_trim.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_stage $source
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

extract_apart $source $target
puts "PNR: $target before: [slack_line]"

set start [clock seconds]
set plan [plan_clock_trim {clk_core clk_ingest} {slow fast} {clk_ingest}]
set lines [clock_trim_report $plan]
foreach line $lines {
    puts "PNR: $line"
}

set before [cell_snapshot]
remove_fillers
set_top_routing_capacity
global_route -start_incremental
foreach line [apply_clock_trim $plan ${target}_] {
    puts "PNR: $line"
    lappend lines $line
}
puts "PNR: $target clock edits took [expr {[clock seconds] - $start}] s"
set channel [open $report_dir/$target.clocks.txt w]
puts $channel [join $lines "\n"]
close $channel

lassign [reroute_changed $before $target $::clock_trim_nets] added area antenna_nets

# ============================================================================
# Report
# ============================================================================

# Read on the database as written, extracted apart
extract_apart $target ${target}_after
puts "PNR: $target after: [slack_line]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set channel [open $report_dir/$target.balance.txt w]
puts $channel [join [balance_partition_clocks ${target}_after_ 0] "\n"]
close $channel
set metrics [open $report_dir/$target.txt w]
puts $metrics [slack_line]
puts $metrics "new cells $added, [format %.1f $area] um2"
puts $metrics "antenna nets $antenna_nets"
close $metrics
