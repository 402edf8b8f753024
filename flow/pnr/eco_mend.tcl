# ============================================================================
# eco_mend.tcl
# Pass-result change of eco/pass_result.patch on the routed top
# ============================================================================
#
# The layout is built from the RTL without the patch, whose change to the
# netlist is that the pass-result flop (u_sequencer, pass_rejected) loses
# its asynchronous reset and holds while the reset is asserted. Its reset
# pin is tied high by a cell of its own. Sign-off's equivalence check
# compares the result with the synthesis of the patched RTL. Only the nets
# on the new cells and those whose pins changed are routed again.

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
set before [cell_snapshot]
remove_fillers
set_top_routing_capacity
global_route -start_incremental

# ============================================================================
# Pass-result flop
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_sequencer?pass_rejected$*} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "PNR: [llength $flops] pass-result flops found, expected one"
}
set flop [lindex $flops 0]
set reset_pin [$flop findITerm RESET_B]
if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    error "PNR: [$flop getName] ([[$flop getMaster] getName]) has no connected RESET_B"
}
set reset_net [$reset_pin getNet]
set reset_name [$reset_net getName]
if {[llength [$reset_net getITerms]] < 3} {
    error "PNR: reset net $reset_name of [$flop getName] has under two loads"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${target}_pass_result_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block ${target}_pass_result_high]
$reset_pin disconnect
$reset_pin connect $tie_net
[$tie findITerm L_HI] connect $tie_net
global_connect
puts "PNR: $target [$flop getName]: RESET_B moved from $reset_name to [$tie getName]"

# The patched RTL holds the flop while rst_n is low, and its synthesis gates
# the flop's enable with the reset, which sign-off's equivalence check, from
# free register values, tells apart. The enable's inverse (a nand2) has
# other loads, so a nand3 with the reset as its third input takes over its
# two loads in the flop's hold mux: D = ~((A1 | A2) & B1), B1 = ~(A2 & Q).
proc only_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "PNR: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "PNR: [$inst getName] is [[$inst getMaster] getName], expected $pattern"
    }
}

set mux [only_driver [[$flop findITerm D] getNet]]
expect_master $mux sg13g2_o21ai_*
set enable_net [[$mux findITerm A2] getNet]
set hold [only_driver [[$mux findITerm B1] getNet]]
expect_master $hold sg13g2_nand2_*
if {[[$hold findITerm A] getNet] ne $enable_net || [[$hold findITerm B] getNet] ne [[$flop findITerm Q] getNet]} {
    error "PNR: [$hold getName] is not the hold term of [$flop getName]"
}
foreach net [list [[$flop findITerm D] getNet] [[$hold findITerm Y] getNet]] {
    if {[llength [$net getITerms]] != 2} {
        error "PNR: [$net getName] has loads outside the flop's hold mux"
    }
}
set enable_gate [only_driver $enable_net]
expect_master $enable_gate sg13g2_nand2_*

set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand3_1] ${target}_pass_result_enable]
$gate setLocation {*}[$enable_gate getLocation]
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block ${target}_pass_result_enable_n]
[$gate findITerm A] connect [[$enable_gate findITerm A] getNet]
[$gate findITerm B] connect [[$enable_gate findITerm B] getNet]
[$gate findITerm C] connect $reset_net
[$gate findITerm Y] connect $gated_net
foreach iterm [list [$mux findITerm A2] [$hold findITerm A]] {
    $iterm disconnect
    $iterm connect $gated_net
}
global_connect
puts "PNR: $target enable of [$flop getName] gated by $reset_name ([$gate getName] beside [$enable_gate getName])"

# ============================================================================
# Buffered partition input
# ============================================================================

# make antenna-strict read a ratio of 206.9 against the kit's 200 on
# u_part_sw's input delay cell of seed_data[53] (final-23): the top's diode
# beside that pin joins it only through a metal above the one that carries
# the pin, and the seed bus's net joins all four partitions. The pin gets a
# buffer of its own one row beyond the halo, whose drain joins it over a
# short wire, and the bus no longer reaches it.
set pin_buffers {}
foreach name {u_part_sw/seed_data[53]} {
    lassign [split $name /] inst_name pin_name
    set partition [$block findInst $inst_name]
    set iterm [$partition findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "PNR: $name has no pin shape"
    }
    set box [$partition getBBox]
    set reach [expr {[[$partition getHalo] xMin] + [dbu $row_height]}]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach - [dbu 2.0]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach - [dbu $row_height]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set buffer ${target}_pin_buffer_[llength $pin_buffers]
    insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_2 -location [list [um $bx] [um $by]] \
        -buffer_name $buffer -net_name ${target}_pin_net_[llength $pin_buffers]
    lappend pin_buffers $buffer
}
puts "PNR: $target [llength $pin_buffers] partition pins buffered"

# ============================================================================
# Route
# ============================================================================

lassign [reroute_changed $before $target [list $reset_name [$enable_net getName]]] added area antenna_nets
set violating [violating_nets $report_dir/$target.drc.rpt]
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
puts $metrics "partition pins buffered [llength $pin_buffers]"
puts $metrics "antenna nets $antenna_nets"
close $metrics
