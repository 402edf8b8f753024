# ============================================================================
# reroute_procs.tcl
# SRAM routing barriers and nets left in violation
# ============================================================================

# The table SRAM's supply pins run on Metal4 across it, with gaps that the
# detailed router takes for free tracks: in diodes-1 a rerouted table net
# crossed the macro there and kept 18 shorts after 24 iterations. No wire of
# the routed top crosses an SRAM below Metal5 (final-21's DEF), so Metal2 to
# Metal4 are barred over each, one micron inside its edges and clear of its
# pins, while a late stage routes. Returns the obstructions.
proc sram_barriers {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set margin [dbu 1.0]
    set barriers {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach layer {Metal2 Metal3 Metal4} {
            lappend barriers [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
        }
    }
    return $barriers
}

# The signal nets that a detailed router's report names. A net that the
# router ripped up without a new global route keeps a guide over the SRAM,
# and the barriers then leave it no way (diodes-2: net20191, 16 shorts).
proc violating_nets {report} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} {
            lappend nets $name
        }
    }
    set count [regexp -all -line {^\s*violation type:} $text]
    puts "PNR: [file tail $report]: $count violations, nets [lsort -unique $nets]"
    if {$count > 0 && [llength $nets] == 0} {
        error "PNR: $report holds $count violations on no signal net"
    }
    return [lsort -unique $nets]
}

# Each named net gets a diode beside its driver, so that the incremental
# global route takes it up again; returns the count.
proc add_reroute_diodes {names prefix} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "PNR: net $name in violation has no driving cell"
        }
        set inst [odb::dbInst_create $block $diode_master ${prefix}$count]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
    }
    global_connect
    return $count
}
