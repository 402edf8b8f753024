# ============================================================================
# eco_diodes.tcl
# Antenna diodes beside the partitions' inputs on the routed top
# ============================================================================
#
# A partition's own diode on an input can join the pin only through Metal5
# (final-18: edge_diode_63 lies 110 um from seed_data[53], reached through
# Metal4 and Metal5), and the partition's abstract carries no antenna data.
# A top wire on Metal2 to Metal4 that ends on such a pin then charges the
# gate behind it while its layer is etched, which the kit's antenna deck
# does not see, since it counts the driver and the diode that a higher metal
# joins. The kit's deck with neither counted found 24 gates over the ratio
# of 200 on final-21, delay cells and a port buffer behind the pins (up to
# 825). Each input pin of each partition, clocks aside, gets a diode on the
# top's side, just beyond the partition's halo.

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

extract_apart $source $target
puts "PNR: $target before: [slack_line]"

set barriers [sram_barriers]
puts "PNR: $target [llength $barriers] routing barriers over SRAMs"

set before [cell_snapshot]
remove_fillers
set_top_routing_capacity
global_route -start_incremental

# ============================================================================
# Diodes
# ============================================================================

# The clock pins stay bare: a diode would move the partitions' clocks,
# which the clock trim balanced.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed 0
foreach partition [block_insts] {
    set box [$partition getBBox]
    set halo [$partition getHalo]
    if {$halo eq "NULL"} {
        error "PNR: [$partition getName] has no halo"
    }
    set reach [expr {[$halo xMin] + $row_height}]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [string match clk_* [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "PNR: [$partition getName]/[[$iterm getMTerm] getName] has no pin shape"
        }

        # Out of the nearest edge, by the halo and a row
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach - [$diode_master getWidth]}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach - $row_height}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
        set inst [odb::dbInst_create $block $diode_master ${target}_diode_$placed]
        $inst setLocation $dx $dy
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr placed
    }
}
global_connect
puts "PNR: $target $placed diodes beside partition inputs"

# ============================================================================
# Route
# ============================================================================

lassign [reroute_changed $before $target] added area antenna_nets

# Such a net gets a diode of its own beside its driver, so that the
# incremental global route takes it up again under the barriers. In this
# session the router kept net20191's shorts all the same (diodes-4), and
# the nets stage, in a session of its own, clears them.
set violating [violating_nets $report_dir/$target.drc.rpt]
if {[llength $violating] > 0} {
    set before [cell_snapshot]
    remove_fillers
    global_route -start_incremental
    add_reroute_diodes $violating ${target}_reroute_diode_
    lassign [reroute_changed $before $target] again again_area antenna_nets
    incr added $again
    set area [expr {$area + $again_area}]
    set violating [violating_nets $report_dir/$target.drc.rpt]
}

foreach barrier $barriers {
    odb::dbObstruction_destroy $barrier
}
write_stage $target
if {[llength $violating] > 0} {
    puts "PNR: $target leaves routing violations on $violating to the nets stage"
}

# Each diode's distance from its pin after legalization
set far 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match ${target}_diode_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    lassign [[$inst findITerm A] getAvgXY] found ax ay
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        set distance [um [expr {abs($px - $ax) + abs($py - $ay)}]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > 30.0} {
        incr far
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts "PNR: $target diodes farther than 30 um from their pin: $far, farthest [format %.1f $farthest] um"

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
puts $metrics "diodes $placed, farther than 30 um $far, farthest [format %.1f $farthest] um"
puts $metrics "antenna nets $antenna_nets"
close $metrics
