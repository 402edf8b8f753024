# ============================================================================
# eco_reroute.tcl
# Incremental routing of the cells and nets that a late top stage changed
# ============================================================================
#
# Shared by the clock trim (eco_clocks.tcl) and the trim of the last
# violations (eco_trim.tcl). A stage takes a snapshot of the cells, removes
# the fillers and starts an incremental global route before its edits, and
# calls reroute_changed after them.

# Each cell's master and location, by name
proc cell_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $before
}

# Legalizes only new and resized cells, clears the wires of every net on a
# new, resized or moved cell and of the named nets (whose pins changed
# without a cell changing), routes them again with up to three antenna
# rounds, fills and writes the stage. Returns {added area antenna_nets}.
proc reroute_changed {before target {nets {}}} {
    set block [ord::get_db_block]
    set report_dir $::report_dir

    # Only new and resized cells are legalized; the others stay as routed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net on a new, resized or moved cell loses its wires and is
    # routed again; the others keep theirs.
    set changed 0
    set added 0
    set area 0.0
    set cleared 0
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set new [expr {![dict exists $before [$inst getName]]}]
        if {$new} {
            incr added
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        if {$new || [dict get $before [$inst getName]] ne $now} {
            incr changed
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "PNR: net $name to route again is gone"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "PNR: $target changed $changed cells, $added of them new ([format %.1f $area] um2), cleared $cleared nets"
    global_route -end_incremental -allow_congestion -verbose
    set start [clock seconds]
    detailed_route -output_drc $report_dir/$target.drc.rpt -droute_end_iter 24 -verbose 1
    puts "PNR: $target detailed routing took [expr {[clock seconds] - $start}] s"

    for {set round 1} {$round <= 3} {incr round} {
        set antenna_nets [check_antennas -report_file $report_dir/$target.antenna.$round.rpt]
        puts "PNR: $target antenna round $round: $antenna_nets nets"
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
        detailed_route -output_drc $report_dir/$target.drc.rpt -droute_end_iter 24 -verbose 1
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set antenna_nets [check_antennas -report_file $report_dir/$target.antenna.rpt]
    write_stage $target
    return [list $added $area $antenna_nets]
}
