# ============================================================================
# grt.tcl
# Edge diodes, global routing, antenna repair and fillers
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# ============================================================================
# Diodes at the partition edge
# ============================================================================

# A partition's abstract carries no antenna data, so a top wire that ends on
# a partition input can break the rule on the gate behind it. Each partition
# input gets a diode beside its pin, and the top puts one beside each gate
# that a partition output drives.
proc add_diode {net x y} {
    set name edge_diode_[incr ::diode_count]
    set inst [odb::dbInst_create $::block $::diode_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
set diode_count 0

if {$level eq "vbf_partition"} {
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$diode_master getWidth])}]
        add_diode $net $x [expr {[$die yMin] + [dbu $row_height]}]
    }
} else {
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "PNR: $diode_count edge diodes"
detailed_placement
global_connect

# ============================================================================
# Global routing
# ============================================================================

# Metal2 carries the pin access and most short wires, so its capacity is cut
# hardest, which spreads the load and halves the detailed routing time.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {$level eq "vbf_top"} {
    set_top_routing_capacity
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

set start [clock seconds]
# The top's overflow iterations took over a minute each, so the top stops
# after 15 and leaves what overflow remains to the detailed router.
if {$level eq "vbf_top"} {
    global_route -congestion_iterations 15 -allow_congestion \
        -congestion_report_file $report_dir/grt.congestion.rpt -verbose
} else {
    global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt.congestion.rpt -verbose
}
puts "PNR: global routing took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
puts "PNR: grt before repair: setup [format %.3f [sta::worst_slack -max]] ns,\
    tns [format %.3f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# ============================================================================
# Repair on routed wires
# ============================================================================

# Setup is repaired on global-route wires, with the changes journaled so
# that only their nets are routed again. Hold was repaired in the tree stage
# with a margin that covers the longer wires here, since hold repair at this
# stage legalizes after every buffer and crashed in the incremental router.
#
# In the top, that incremental route could not end with the few overflows
# that the first route leaves (GRT-0232, after 35 minutes of repair), so the
# top repairs on the first route's wires and is then routed afresh.
set start [clock seconds]
if {$level eq "vbf_top"} {
    repair_design
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 100
    detailed_placement
    global_route -congestion_iterations 15 -allow_congestion \
        -congestion_report_file $report_dir/grt.repair.congestion.rpt
} else {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 95
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt.repair.congestion.rpt
}
puts "PNR: repair at global routing took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
sta::redirect_file_begin $report_dir/grt.timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
puts "PNR: grt: setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"

# ============================================================================
# Antennas and fillers
# ============================================================================

# Each antenna round routes its nets again incrementally. In the top, whose
# last 300 or so overflows lie on tiles of no capacity beside the north
# channel, that route did not end within 25 minutes, with two congestion
# iterations as with fifteen, so the top's diodes are placed by the ECO.
set start [clock seconds]
if {$level ne "vbf_top"} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
}
check_antennas -report_file $report_dir/grt.antenna.rpt
puts "PNR: antenna repair took [expr {[clock seconds] - $start}] s"

# Fillers go in before detailed routing, which then routes around them.
# Decap cells are left out here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage grt
write_guides $pnr_dir/grt.guide
