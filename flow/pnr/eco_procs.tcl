# ============================================================================
# eco_procs.tcl
# Port buffers and antenna diodes, shared by the ECO and hold stages
# ============================================================================

# Gives each signal port but the clocks a buffer of its own, unless its net
# meets only cells whose master matches 'exempt'. Buffers and their nets are
# named PREFIX buffer_N and PREFIX net_N: without names of its own,
# insert_buffer crashed (signal 11 in dbBlock::makeNewInstName). Returns the
# ports that got a buffer.
proc buffer_ports {exempt prefix} {
    set added {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match clk_* $name]} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp $exempt [[[$iterm getInst] getMaster] getName]]} {
                incr logic
            }
        }
        if {$logic == 0} {
            continue
        }
        set names [list -buffer_name ${prefix}buffer_[llength $added] -net_name ${prefix}net_[llength $added]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 {*}$names
        } else {
            insert_buffer -load_pins [get_ports [list $name]] -buffer_cell sg13g2_buf_2 {*}$names
        }
        lappend added $name
    }
    return $added
}

# The gate pins that check_antennas reports over the rule
proc antenna_pins {file} {
    set pins {}
    set pin ""
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            lappend pins $pin
            set pin ""
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# A diode named PREFIX N on the spot of each gate that the report names, on
# the gate's net, left for detailed placement to legalize. Returns the count.
proc place_diodes {file prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach pin [antenna_pins $file] {
        set gate [$block findInst [file dirname $pin]]
        if {$gate eq "NULL"} {
            error "PNR: antenna report names $pin, whose cell is not in the database"
        }
        set diode [odb::dbInst_create $block $master $prefix$diodes]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [[$gate findITerm [file tail $pin]] getNet]
        incr diodes
    }
    return $diodes
}

# Every signal net loses its wires, and the level's global route gives each
# a fresh guide for the detailed router. Returns the nets cleared.
#
# As in the global-route stage, the top leaves what overflow remains to the
# detailed router after 15 iterations; the partition after 50, with the
# detailed router's own check as the judge.
proc route_afresh {report} {
    set rebuilt 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rebuilt
    }
    if {$::level eq "vbf_top"} {
        set_top_routing_capacity
        global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $report
    } else {
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.50
        set_global_routing_layer_adjustment Metal4 0.15
        set_global_routing_layer_adjustment Metal5 0.15
        global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report
    }
    return $rebuilt
}
