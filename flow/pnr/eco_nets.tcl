# ============================================================================
# eco_nets.tcl
# Nets that the diode stage left in violation, routed afresh
# ============================================================================
#
# Reads the diode stage's database in a session of its own, whose global
# router takes its usage from the routed wires: in the diode stage's own
# session a second incremental route of net20191 kept its 32 shorts
# (diodes-4), and in a session of its own the same route ended clean.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco_reroute.tcl
source [file dirname [info script]]/reroute_procs.tcl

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

# ============================================================================
# Route
# ============================================================================

set barriers [sram_barriers]
set violating [violating_nets $report_dir/$source.drc.rpt]
set added 0
set area 0.0
set antenna_nets [check_antennas -report_file $report_dir/$target.antenna.rpt]
if {[llength $violating] > 0} {
    set before [cell_snapshot]
    remove_fillers
    set_top_routing_capacity
    global_route -start_incremental
    add_reroute_diodes $violating ${target}_diode_
    lassign [reroute_changed $before $target] added area antenna_nets
    set violating [violating_nets $report_dir/$target.drc.rpt]
}
foreach barrier $barriers {
    odb::dbObstruction_destroy $barrier
}
write_stage $target
if {[llength $violating] > 0} {
    error "PNR: $target left routing violations on $violating ($report_dir/$target.drc.rpt)"
}

# ============================================================================
# Report
# ============================================================================

# Read on the database as written, extracted apart
extract_apart $target ${target}_after
puts "PNR: $target after: [slack_line]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set metrics [open $report_dir/$target.txt w]
puts $metrics [slack_line]
puts $metrics "new cells $added, [format %.1f $area] um2"
puts $metrics "antenna nets $antenna_nets"
close $metrics
