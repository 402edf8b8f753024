# ============================================================================
# pdn.tcl
# Power grid for both levels
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid dimensions
# ----------------------------------------------------------------------------

set rail_width      0.44
set top_width       2.20
set top_spacing     4.00
set top_pitch       75.60
set top_offset      13.60
set strap_width     2.20
set strap_spacing   2.00
set strap_pitch     20.16

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Both levels export their TopMetal1 stripes as supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

if {$level eq "vbf_partition"} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
        -pitch $top_pitch -offset $top_offset -extend_to_boundary
} else {

    # The top's stripes lie on the partitions' own, found from each placed
    # partition's TopMetal1 pins, and each column of partitions gets its set.
    # Each net is drawn on its own, and pdngen takes the offset as the centre.
    set columns [dict create]
    set partitions {}
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "PNR: [$inst getName] is [$inst getOrient], stripes are read for R0 and MX only"
        }
        lappend partitions $inst
        set origin [um [lindex [$inst getLocation] 0]]
        foreach mterm [[$inst getMaster] getMTerms] {
            switch [$mterm getSigType] {
                POWER   { set net VDD }
                GROUND  { set net VSS }
                default { continue }
            }
            set centres {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                        lappend centres [expr {$origin + ([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
                    }
                }
            }
            set centres [lsort -real -unique $centres]
            if {[llength $centres] < 2} {
                error "PNR: [$inst getName] shows fewer than two TopMetal1 $net stripes"
            }
            dict set columns $origin $net $centres
        }
    }

    # The east column's stripes continue at the same pitch over the bay
    # beside the east partitions, whose rows have no other supply.
    set die_right [um [[$block getDieArea] xMax]]
    set east_origin [tcl::mathfunc::max {*}[dict keys $columns]]
    dict for {origin nets} $columns {
        dict for {net centres} $nets {
            set first [lindex $centres 0]
            set pitch [expr {[lindex $centres 1] - $first}]
            set count [llength $centres]
            if {$origin == $east_origin} {
                while {$first + $count * $pitch + $top_width < $die_right} {
                    incr count
                }
            }
            add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -nets $net \
                -pitch $pitch -offset $first -number_of_straps $count -extend_to_boundary
            puts [format "PNR: %s TopMetal1 stripes over the column at %.2f um: %d from %.2f, pitch %.2f" \
                $net $origin $count $first $pitch]
        }
    }

    # One stripe pair down the channel between the west and east partitions
    set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
    set channel_centre [expr {$partition_width + 30.0}]
    set half_pair [expr {($top_width + $top_spacing) / 2.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -nets VDD \
        -pitch $top_pitch -offset [expr {$channel_centre - $half_pair}] -number_of_straps 1 -extend_to_boundary
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -nets VSS \
        -pitch $top_pitch -offset [expr {$channel_centre + $half_pair}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The stock grid never reaches an SRAM.  Its supplies are upright Metal4 bars,
# so Metal5 stripes cross them and TopMetal1 picks the stripes up.
set sram_masters {}
foreach inst [block_insts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen stops the core stripes at each partition's halo, so the top's own
# stripes are drawn on each partition's TopMetal1 pins, from the die's bottom
# to its top, which also bridges the halos and the spine.
set drawn {}
foreach inst [block_insts] {
    if {$level ne "vbf_top" || [[$inst getMaster] getName] ne "vbf_partition"} {
        continue
    }
    set origin_x [lindex [$inst getLocation] 0]
    set die [$block getDieArea]
    foreach mterm [[$inst getMaster] getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$block findNet [expr {$kind eq "POWER" ? "VDD" : "VSS"}]]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set x0 [expr {$origin_x + [$box xMin]}]
                set x1 [expr {$origin_x + [$box xMax]}]
                if {[$layer getName] ne "TopMetal1" || "$x0 $x1" in $drawn} {
                    continue
                }
                lappend drawn "$x0 $x1"
                odb::dbSBox_create $wire $layer $x0 [$die yMin] $x1 [$die yMax] STRIPE
            }
        }
    }
}

# pdngen also pins every rail and strap that touches the outline, so drop all
# supply pins but the TopMetal1 stripes.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

write_stage pdn
