# ============================================================================
# place.tcl
# Global and detailed placement with scan stitching
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage pdn
load_constraints
set_layers
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc report_timing_to {file} {
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
    puts "PNR: [file rootname [file tail $file]]: worst slack [format %.3f [sta::worst_slack -max]] ns,\
        tns [format %.3f [sta::total_negative_slack -max]] ns"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set blocked 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set x0 [expr {max([$core xMin], [$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin]))}]
        set y0 [expr {max([$core yMin], [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]))}]
        set x1 [expr {min([$core xMax], [$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]))}]
        set y1 [expr {min([$core yMax], [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]))}]
        set blocked [expr {$blocked + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A partition keeps ten points of density above its utilization. In the
# plan's spine of 83 rows, the top's global placement diverged at 0.68
# (GPL-0305), and at 0.85 its tree could not be legalized among the voxel
# FIFO's flops (DPL-0036). The spine of 120 rows and the east bay leave the
# top's logic at about a third of the free area, so it is given 0.65.
if {$level eq "vbf_top"} {
    set density 0.65
} else {
    set density [format %.2f [expr {max(0.60, min(0.90, $utilization / 100.0 + 0.10))}]]
}
# ----------------------------------------------------------------------------
# Raw-capture stages
# ----------------------------------------------------------------------------

# The raw-capture bus has its first flop stage at the west edge and its
# second at the east edge, so that each stage has a full cycle for its hop.
# Left to timing-driven placement, both stages sat in the west half and 128
# output nets crossed the spine. The stages are fixed in columns along their
# edges, within the spine rows, before global placement.
proc stack_at_edge {prefix side} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $prefix/* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set die [$block getDieArea]
    set spine_low [$die yMax]
    set spine_high [$die yMin]
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == [$die yMin]} {
            set spine_low [expr {min($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {max($spine_high, [$box yMin])}]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            continue
        }
        if {$side eq "west" && [$box xMin] == [$core xMin] || $side eq "east" && [$box xMax] == [$core xMax]} {
            lappend rows $row
        }
    }
    if {![llength $rows]} {
        error "PNR: no spine row on the $side edge for $prefix"
    }
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
    set margin [dbu 20.0]
    set column 0
    while {[llength $flops]} {
        foreach row $rows {
            if {![llength $flops]} {
                break
            }
            set flops [lassign $flops flop]
            set box [$row getBBox]
            set width [[$flop getMaster] getWidth]
            set site [[$row getSite] getWidth]
            set step [expr {((3 * $width) / $site + 1) * $site}]
            if {$side eq "west"} {
                set x [expr {[$box xMin] + $margin + $column * $step}]
            } else {
                set x [expr {[$box xMax] - $margin - $width - $column * $step}]
            }
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            $flop setOrient [$row getOrient]
            $flop setLocation $x [$box yMin]
            $flop setPlacementStatus FIRM
        }
        incr column
    }
}
if {$level eq "vbf_top"} {
    stack_at_edge u_raw_west west
    stack_at_edge u_raw_east east
}

set start [clock seconds]
global_placement -skip_io -density $density
constrain_pins
place_io
# Resizing inside global placement is kept virtual, so the cells and the
# utilization stay those of the netlist with scan flops.  repair_design follows.
# (Placed for routability alone, with the table against the south halo, the
# top overflowed global routing 19,696 times, against 9,317 here.)
global_placement -timing_driven -routability_driven -density $density \
    -keep_resize_below_overflow 0
puts "PNR: global placement took [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Utilization at global placement
# ----------------------------------------------------------------------------

set metrics [open $report_dir/global_place.util w]
puts $metrics [format "%-30s %14.1f um2" "core area" $core_area]
puts $metrics [format "%-30s %14.1f um2" "macros and halos" $blocked]
puts $metrics [format "%-30s %14.1f um2" "standard-cell area" $cell_area]
puts $metrics [format "%-30s %14.2f %%" "utilization" $utilization]
close $metrics
puts [format "PNR: utilization at global placement %.2f %%, density target %s" $utilization $density]
write_stage global_place

estimate_parasitics -placement
report_timing_to $report_dir/global_place.timing.rpt

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location inside each clock domain.  A domain gets
# chains in proportion to its flops, at least one, and its flops are walked
# row by row in a serpentine so that each chain stays compact.  Only the level's
# own scan ports are used: a top port already wired to a partition is skipped.

# A free scan output is tied low, directly or through buffers.
proc tied_low {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match *tielo* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_in {}
set chain_out {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set bus [lindex [split $name {[}] 0]
    if {$bus eq "scan_in" && [llength [$net getITerms]] == 0} {
        lappend chain_in $bterm
    }
    if {$bus eq "scan_out" && [tied_low $net]} {
        lappend chain_out $bterm
    }
}
if {[llength $chain_in] != [llength $chain_out] || [llength $chain_in] == 0} {
    error "PNR: [llength $chain_in] free scan inputs against [llength $chain_out] tied scan outputs"
}

# The clock port is found by walking back through clock gates and buffers.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "PNR: scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend domains $clock $inst
}

set flop_total 0
dict for {clock flops} $domains {
    incr flop_total [llength $flops]
}
set chains_left [llength $chain_in]
set domains_left [dict size $domains]
set plan {}
foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set share [expr {max(1, round(double([llength $flops]) / $flop_total * [llength $chain_in]))}]
    set share [expr {min($share, $chains_left - $domains_left + 1)}]
    incr chains_left -$share
    incr domains_left -1
    if {$domains_left == 0} {
        incr share $chains_left
    }
    lappend plan $clock $share
}

set row [dbu $row_height]
proc serpentine {row a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set arow [expr {$ay / $row}]
    set brow [expr {$by / $row}]
    if {$arow != $brow} {
        return [expr {$arow - $brow}]
    }
    return [expr {$arow % 2 ? $bx - $ax : $ax - $bx}]
}

# The flop nearest a port, taken out of a list: {flop rest}. A tail flop
# is never a synchronizer's first stage, whose output may feed only the
# second stage.
proc take_nearest {flops bterm tail} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {$tail && [string match {*stage\[0\]*} [$flop getName]]} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return [list [lindex $flops $best] [lreplace $flops $best $best]]
}

set chain 0
set orphans {}
set chain_report [open $report_dir/scan_chains.txt w]
foreach {clock share} $plan {
    set flops [lsort -command [list serpentine $row] [dict get $domains $clock]]

    # Each chain's first and last flops are those nearest its scan ports,
    # so that they sit on the port registers' leaves of the tree: a last
    # flop left among the legs was clocked up to 504 ps from the port
    # registers' mean at the slow corner (partition final-10).
    set ends {}
    for {set part 0} {$part < $share} {incr part} {
        lassign [take_nearest $flops [lindex $chain_in [expr {$chain + $part}]] 0] head flops
        lassign [take_nearest $flops [lindex $chain_out [expr {$chain + $part}]] 1] tail flops
        lappend ends [list $head $tail]
    }

    set length [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
        lassign [lindex $ends $part] head tail
        set members [concat [list $head] [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] [list $tail]]
        set in_term [lindex $chain_in $chain]
        set out_term [lindex $chain_out $chain]
        set previous [$in_term getNet]
        foreach flop $members {
            foreach pin {SCD SCE} {
                set iterm [$flop findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            [$flop findITerm SCD] connect $previous
            [$flop findITerm SCE] connect $scan_enable
            set previous [[$flop findITerm Q] getNet]
        }
        lappend orphans [[$out_term getNet] getName]
        $out_term disconnect
        $out_term connect $previous
        puts $chain_report [format "%-14s %-12s %6d flops  %s -> %s" "chain $chain" $clock \
            [llength $members] [$in_term getName] [$out_term getName]]
        incr chain
    }
}
close $chain_report

# Sweep the tie cells and buffers that drove the scan outputs.
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend orphans [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Flops without a reset have RESET_B tied high, and synthesis leaves one tie
# cell for each module, which drove up to 254 pins over several hundred um
# and broke the slew limit at sign-off. Each tied pin gets a tie cell of its
# own beside it.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$port] 0]
}

estimate_parasitics -placement
repair_design

# Setup repair here, so that the placed figures judge the RTL and the
# floorplan rather than unsized cells. The tree stage repairs again. The
# resizer counts macros in the utilization: the partitions leave the top above
# 90% with the spine at 58%, so the top's limit is the whole core, and the
# banks leave the partition at about 73% with its logic at 52% and one tie
# cell for each tied pin, so the partition's limit is 80%.
set start [clock seconds]
set repair_limit [expr {$level eq "vbf_top" ? 100 : 80}]
repair_timing -setup -repair_tns 100 -max_utilization $repair_limit
puts "PNR: setup repair took [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_to $report_dir/place.timing.rpt
report_design_area

write_stage place
write_def $pnr_dir/place.def
write_verilog $pnr_dir/place.v

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

save_image -width 2000 $report_dir/place.png
