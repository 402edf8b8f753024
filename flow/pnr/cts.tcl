# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage place
load_constraints
set_layers
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Shift paths are repaired for hold with the functional ones, so the flow
# leaves the scan enable free. Each sign-off mode sets it. Its setup belongs
# to the 25 MHz shift mode, so the flow drops it at the functional period.
# Test mode stays at 0, since freeing it times the reset bypass as a crossing.
proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
free_test_ports

proc cell_area {pattern} {
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
        }
    }
    return [list $count $area]
}

proc report_stage_timing {file} {
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_clock_skew -digits 3
    sta::redirect_file_end
    puts "PNR: [file rootname [file tail $file]]: setup [format %.3f [sta::worst_slack -max]] ns,\
        tns [format %.3f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns,\
        hold tns [format %.3f [sta::total_negative_slack -min]] ns"
}

# ============================================================================
# Clock trees
# ============================================================================

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take eight sinks at most. The SRAM clock pins are sinks of the same tree,
# balanced against the flops that capture their data a cycle later.
set start [clock seconds]
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 120 \
    -apply_ndr none \
    -repair_clock_nets
puts "PNR: clock tree synthesis took [expr {[clock seconds] - $start}] s"

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree in place.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
load_constraints
free_test_ports
set_propagated_clock [all_clocks]

# Partition clock pins against the top's registers
if {$level eq "vbf_top"} {
    source [file dirname [info script]]/balance.tcl
    estimate_parasitics -placement
    set balance [balance_partition_clocks cts_ 1]
    set channel [open $report_dir/cts.balance.txt w]
    puts $channel [join $balance "\n"]
    close $channel
}

detailed_placement
estimate_parasitics -placement
report_stage_timing $report_dir/cts_tree.timing.rpt

# ============================================================================
# Setup and hold repair
# ============================================================================

set start [clock seconds]
repair_design
# The resizer counts macros and partitions as used area, which leaves the
# top above 95% with its spine at 58%.
set repair_limit [expr {$level eq "vbf_top" ? 100 : 95}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_limit

# In the top, setup repair strung up to 30 x1 rebuffer cells one after the
# other on a cross-sum path and still missed it by 2.7 ns. Chains of four or
# more such cells are removed, and setup is repaired once more.
proc rebuffer_chains {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set chained 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isClocked] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
                    incr chained
                }
            }
        }
        if {$chained >= 2} {
            lappend members [$inst getName]
        }
    }
    return $members
}
if {$level eq "vbf_top"} {
    set chained [rebuffer_chains]
    puts "PNR: [llength $chained] rebuffer cells between two others"
    # remove_buffers strips every buffer, the tree too, when its argument
    # matches nothing, so every name must match a cell first.
    if {[llength $chained] >= 2 && [llength [get_cells $chained]] == [llength $chained]} {
        remove_buffers {*}$chained
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_limit
    }
}
puts "PNR: setup repair took [expr {[clock seconds] - $start}] s"

# Both corners are loaded, so hold is repaired at the fast corner and at the
# slow one, where the SRAM inputs need more than a nanosecond. In the
# partition, global-route wires took 0.2 ns more off the short scan paths
# than placement wires, so its margin is 0.25 ns. At that margin the top took
# 5,946 buffers and could not legalize them in its FIFOs, so it keeps 0.1 ns
# and leaves the rest to the routed database.
set hold_margin [expr {$level eq "vbf_top" ? 0.10 : 0.25}]
lassign [cell_area *] cells_before area_before
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25 -max_utilization $repair_limit
puts "PNR: hold repair took [expr {[clock seconds] - $start}] s"
lassign [cell_area *] cells_after area_after

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set metrics [open $report_dir/cts.hold_cells w]
puts $metrics [format "%-30s %10d" "cells added by hold repair" [expr {$cells_after - $cells_before}]]
puts $metrics [format "%-30s %10.1f um2" "area added by hold repair" [expr {$area_after - $area_before}]]
close $metrics
puts [format "PNR: hold repair added %d cells, %.1f um2" [expr {$cells_after - $cells_before}] \
    [expr {$area_after - $area_before}]]

report_stage_timing $report_dir/cts.timing.rpt
report_design_area

write_stage cts
