# ============================================================================
# check_floorplan.tcl
# Dumps floorplan, pin and scan facts of one database
# ============================================================================

package require json::write

set database $::env(CHECK_ODB)
set output   $::env(CHECK_JSON)
if {![file exists $database]} {
    error "CHECK: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_json {box} {
    return [json::write array [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Outline, rows and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

set pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend pitches [$layer getName] [json::write object \
            direction [json::write string [$layer getDirection]] \
            pitch [um [$layer getPitch]]]
    }
}

set tracks {}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    set xs [lmap value [$grid getGridX] {um $value}]
    set ys [lmap value [$grid getGridY] {um $value}]
    set x_first [expr {[llength $xs] ? [lindex $xs 0] : 0}]
    set y_first [expr {[llength $ys] ? [lindex $ys 0] : 0}]
    set x_step [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}]
    set y_step [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0}]
    lappend tracks $layer [json::write object x_first $x_first x_step $x_step \
        y_first $y_first y_step $y_step]
}

# ----------------------------------------------------------------------------
# Blocks and cells
# ----------------------------------------------------------------------------

set blocks {}
set cell_area 0.0
set plain_flops 0
set scan_flops 0
set cells_in_keepout 0
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set halo_json [expr {$halo eq "NULL" ? "null" : [box_json $halo]}]
        lappend blocks [json::write object \
            name [json::write string [$inst getName]] \
            master [json::write string [$master getName]] \
            orient [json::write string [$inst getOrient]] \
            status [json::write string [$inst getPlacementStatus]] \
            box [box_json [$inst getBBox]] \
            halo $halo_json]
        if {$halo ne "NULL"} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        continue
    }
    if {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}

# A cell is counted in a keep-out when its centre lies inside a block or halo.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr cells_in_keepout
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [json::write object \
                name [json::write string [$bterm getName]] \
                kind [json::write string $kind] \
                layer [json::write string [[$box getTechLayer] getName]] \
                box [box_json $box]]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Every scan input is followed through buffers to the SCD pin that it feeds,
# then from that flop's Q, until a scan output is reached.
proc scan_loads {net} {
    set found {}
    set outputs {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[$current getName] in $seen} {
            continue
        }
        lappend seen [$current getName]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return [list $found $outputs]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

set chains {}
set chained 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lindex [split $name {[}] 0] ne "scan_in" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set ending ""
    set problem ""
    while {1} {
        lassign [scan_loads $net] flops outputs
        set flops [lsort -unique $flops]
        if {[llength $flops] == 0} {
            set ending [join $outputs " "]
            break
        }
        if {[llength $flops] > 1} {
            set problem "forks into [llength $flops] SCD pins"
            break
        }
        set flop [lindex $flops 0]
        incr length
        if {$length > 1000000} {
            set problem "loops"
            break
        }
        lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
        set enable [[$flop findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            set problem "[$flop getName] has no scan enable"
            break
        }
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$flop getName] has no Q net"
            break
        }
    }
    incr chained $length
    lappend chains [json::write object \
        input [json::write string $name] \
        output [json::write string $ending] \
        length $length \
        clocks [json::write array {*}[lmap clock [lsort -unique $clocks] {json::write string $clock}]] \
        problem [json::write string $problem]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set channel [open $output w]
puts $channel [json::write object \
    design [json::write string [$block getName]] \
    die [box_json $die] \
    core [box_json $core] \
    site [json::write array [um [$site getWidth]] [um [$site getHeight]]] \
    layers [json::write object {*}$pitches] \
    tracks [json::write object {*}$tracks] \
    blocks [json::write array {*}$blocks] \
    cell_area $cell_area \
    cells_in_keepout $cells_in_keepout \
    flops $plain_flops \
    scan_flops $scan_flops \
    chained_flops $chained \
    chains [json::write array {*}$chains] \
    pins [json::write array {*}$pins]]
close $channel
