# ============================================================================
# floorplan.tcl
# Outline, macro and pin placement for both levels
# ============================================================================

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Swap to scan flops now: scan_replace crashes once the power grid exists, and
# the outline must be sized with the larger scan flops in.
scan_replace

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cell_count
    }
}

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %12d" "standard cells" $cell_count]
puts $report [format "%-28s %12.1f um2" "standard-cell area" $cell_area]

proc place_block {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $::macro_halo] [dbu $::macro_halo] \
        [dbu $::macro_halo] [dbu $::macro_halo]
}

# The core stops one site and one row inside the outline. The cells' wells
# and rails, and the grid's via stacks on the outer rails, reach up to
# 0.63 um past a row's edge, and a level's layout must stay inside its
# outline, since the abstract states it.
proc core_area {width height} {
    return [list $::site_width $::row_height [expr {$width - $::site_width}] [expr {$height - $::row_height}]]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

if {$level eq "vbf_partition"} {

    # ------------------------------------------------------------------------
    # Partition outline
    # ------------------------------------------------------------------------

    # The outline is solved from the banks and the free area that gives 52% at
    # global placement.  With bank plus halo Wm x Hm, band height B and column
    # width C, the free area is (2 Wm + C)(2 Hm + B) - n Wm Hm for n banks.
    # The band arms take band_share of it, 2 Wm B = band_share x free, which
    # fixes B, and C follows.  Width is rounded to whole sites, height to rows.
    set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [block_insts]]
    set bank_count [llength $banks]
    if {$bank_count < 3 || $bank_count > 4} {
        error "PNR: expected 3 or 4 trace banks, found $bank_count"
    }
    set bank_master [[lindex $banks 0] getMaster]
    set bank_width  [um [$bank_master getWidth]]
    set bank_height [um [$bank_master getHeight]]
    set slot_width  [expr {$bank_width + $macro_halo}]
    set slot_height [expr {$bank_height + $macro_halo}]

    # Each channel's capture flops, interpolator and weight go in the band, the
    # legs and everything outside the channels in the column.  The band's share
    # is measured from the netlist hierarchy, or taken from the first sizing
    # estimate (268 um of band) when the names carry no hierarchy.
    set band_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match g_channel*u_channel/* $name] && ![string match */g_leg* $name]} {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                set band_area [expr {$band_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    set band_share [expr {$band_area > 0 ? $band_area / $cell_area : 0.41}]
    set free_area [expr {$cell_area / $utilization_target}]
    set band   [expr {$band_share * $free_area / (2.0 * $slot_width)}]
    set column [expr {($free_area + $bank_count * $slot_width * $slot_height) \
                      / (2.0 * $slot_height + $band) - 2.0 * $slot_width}]

    set sites [expr {round((2.0 * $slot_width + $column) / $site_width)}]
    set rows  [expr {round((2.0 * $slot_height + $band) / $row_height)}]
    set width  [format %.2f [expr {$sites * $site_width}]]
    set height [format %.2f [expr {$rows * $row_height}]]
    set column [expr {$width - 2.0 * $slot_width}]
    set band   [expr {$height - 2.0 * $slot_height}]
    set logic_area [expr {$width * $height - $bank_count * $slot_width * $slot_height}]

    puts $report [format "%-28s %12d" "trace banks" $bank_count]
    puts $report [format "%-28s %12.2f x %.2f um" "bank" $bank_width $bank_height]
    puts $report [format "%-28s %12.1f um2" "band cell area" $band_area]
    puts $report [format "%-28s %12.3f" "band share of free area" $band_share]
    puts $report [format "%-28s %12.2f um" "band height" $band]
    puts $report [format "%-28s %12.2f um" "column width" $column]
    puts $report [format "%-28s %12s x %s um (%d sites, %d rows)" "outline" $width $height $sites $rows]
    puts $report [format "%-28s %12.1f um2" "core less banks and halos" $logic_area]
    puts $report [format "%-28s %12.2f %%" "planned utilization" [expr {100.0 * $cell_area / $logic_area}]]

    initialize_floorplan -die_area "0 0 $width $height" -core_area [core_area $width $height] -site CoreSite
    set_tracks

    # ------------------------------------------------------------------------
    # Trace banks
    # ------------------------------------------------------------------------

    # Lower banks MX and upper banks R0 turn every pin edge to the band.  With
    # three banks the upper east corner is left to logic.
    set corners [list \
        [list 0 0 MX] \
        [list [expr {$width - $bank_width}] 0 MX] \
        [list 0 [expr {$height - $bank_height}] R0] \
        [list [expr {$width - $bank_width}] [expr {$height - $bank_height}] R0]]
    foreach bank $banks corner [lrange $corners 0 [expr {$bank_count - 1}]] {
        place_block $bank {*}$corner
        puts $report [format "%-28s %12s at %.2f %.2f" [$bank getName] [lindex $corner 2] \
            [lindex $corner 0] [lindex $corner 1]]
    }
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    # ------------------------------------------------------------------------
    # Partition pins
    # ------------------------------------------------------------------------

    foreach {side region names} [constrain_pins] {
        puts $report [format "%-28s %12d pins, %s" "$side edge" [llength $names] $region]
    }
    place_io

} else {

    # ------------------------------------------------------------------------
    # Top outline
    # ------------------------------------------------------------------------

    # The spine is 120 rows high. The top synthesizes to about 2.4 times its
    # planned cells, and at the plan's 83 rows its logic filled 58% of the
    # spine and global routing overflowed in the middle, where the long
    # buses run. The 1.6:1 ratio then sets the width, and what it leaves
    # beyond two partitions and the 60 um channel is a bay at the east end,
    # beside the east partitions, for the FIFOs and the cross-partition sum.
    set partitions {}
    set tables {}
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] eq "vbf_partition"} {
            lappend partitions $inst
        } else {
            lappend tables $inst
        }
    }
    if {[llength $partitions] != 4 || [llength $tables] != 1} {
        error "PNR: expected 4 partitions and 1 geometry table, found [llength $partitions] and [llength $tables]"
    }
    set part_master [[lindex $partitions 0] getMaster]
    set part_width  [um [$part_master getWidth]]
    set part_height [um [$part_master getHeight]]

    set spine_rows 120
    set channel 60.0
    set east_x [expr {$part_width + $channel}]
    if {[$part_master getWidth] % [dbu $vertical_pitch] != 0 || [dbu $channel] % [dbu $vertical_pitch] != 0} {
        error "PNR: east partition offset $east_x um is not a whole number of Metal2 and Metal4 pitches"
    }
    set spine  [format %.2f [expr {$spine_rows * $row_height}]]
    set height [format %.2f [expr {2.0 * $part_height + $spine}]]
    set bay    [format %.2f [expr {floor((1.6 * $height - 2.0 * $part_width - $channel) / $vertical_pitch) * $vertical_pitch}]]
    set width  [format %.2f [expr {2.0 * $part_width + $channel + $bay}]]
    set north_y [expr {$part_height + $spine}]

    puts $report [format "%-28s %12.2f x %.2f um" "partition" $part_width $part_height]
    puts $report [format "%-28s %12.2f um" "channel" $channel]
    puts $report [format "%-28s %12.2f um" "east bay" $bay]
    puts $report [format "%-28s %12.2f um (%d rows)" "spine height" $spine [expr {round($spine / $row_height)}]]
    puts $report [format "%-28s %12s x %s um (ratio %.4f)" "outline" $width $height [expr {$width / $height}]]
    puts $report [format "%-28s %12.2f um (%d pitches)" "east offset" $east_x [expr {round($east_x / $vertical_pitch)}]]

    initialize_floorplan -die_area "0 0 $width $height" -core_area [core_area $width $height] -site CoreSite
    set_tracks

    # ------------------------------------------------------------------------
    # Partitions and geometry table
    # ------------------------------------------------------------------------

    # North partitions R0 and south MX, so every pin edge faces the spine.
    foreach part $partitions {
        switch -glob -- [$part getName] {
            *nw     { set place [list 0 $north_y R0] }
            *ne     { set place [list $east_x $north_y R0] }
            *sw     { set place [list 0 0 MX] }
            *se     { set place [list $east_x 0 MX] }
            default { error "PNR: partition [$part getName] has no quadrant in its name" }
        }
        place_block $part {*}$place
        puts $report [format "%-28s %12s at %.2f %.2f" [$part getName] [lindex $place 2] \
            [lindex $place 0] [lindex $place 1]]
    }

    # The table (784 x 64 um) lies in the middle of the spine. Against the
    # south partitions' halo (mirrored, pins north) it did not route better:
    # with placement for routability alone, global routing overflowed 19,696
    # times against 9,317 here with timing-driven placement.
    set table [lindex $tables 0]
    set table_master [$table getMaster]
    set table_x [snap [expr {($width - [um [$table_master getWidth]]) / 2.0}] $site_width]
    # R0 puts its pins on the south edge, which must face the spine's
    # middle, so the table's row is rounded up: rounded to the nearest, its
    # middle lay 2.0 um south of the spine's, with the pin edge facing away.
    set table_y [expr {ceil(($part_height + ($spine - [um [$table_master getHeight]]) / 2.0) / $row_height) * $row_height}]
    place_block $table $table_x $table_y R0
    puts $report [format "%-28s %12s at %.2f %.2f" [$table getName] R0 $table_x $table_y]
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

    # The channels between west and east partitions carry the APB, clock
    # and reset ports to the spine. Global placement filled the north one
    # with 189 cells of the APB registers and the sequencer (place-10), and
    # their nets overflowed the global route where the channel meets the
    # spine, on tiles over the partitions' corners of no capacity; the
    # detailed router then left shorts with u_part_ne there (final-13).
    # A soft blockage keeps global placement out of both channels and still
    # lets repair and legalization put buffers in them.
    foreach {y0 y1} [list 0.0 $part_height $north_y $height] {
        set blockage [odb::dbBlockage_create [ord::get_db_block] \
            [dbu $part_width] [dbu $y0] [dbu $east_x] [dbu $y1]]
        $blockage setSoft
        puts $report [format "%-28s %12s x %.2f to %.2f, y %.2f to %.2f" "channel blockage" soft \
            $part_width $east_x $y0 $y1]
    }

    # ------------------------------------------------------------------------
    # Top pins by interface
    # ------------------------------------------------------------------------

    foreach {side region names} [constrain_pins] {
        puts $report [format "%-28s %12d pins, %s" "$side edge" [llength $names] $region]
    }
    place_io
}

close $report
write_stage floorplan
