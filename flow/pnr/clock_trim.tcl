# ============================================================================
# clock_trim.tcl
# The top's clock trees trimmed on routed, extracted wires
# ============================================================================
#
# Sourced by eco_trim.tcl after balance.tcl. Two faults of the top's trees
# show only on extracted wires:
#
# - Stray leaves. The tree builder hung six clk_ingest leaf buffers in the
#   spine's west on a net from a buffer in its east, behind some 1,300 um of
#   wire: on eco2-5 their registers (among them the ingest data registers)
#   sat 0.48 to 0.54 ns after the clock's mean at the slow corner, and make
#   port-clocks found them 385.9 ps from the port registers' mean on
#   final-19, against the specification's 300 ps (section 6.1). Each leaf
#   that lies more than 200 ps from its clock's mean moves to the nearest
#   net that drives leaves within 150 ps of the mean and has a free load
#   (Liberty's fanout limit of 8); buffers left with no load go. Leaves
#   move for the clocks named (clk_ingest): clk_core's stray leaves, 0.20
#   to 0.59 ns late at the slow corner on eco2-5, clock no port register
#   (make port-clocks: 154.8 ps on final-19), and a trial that moved 26 of
#   them onto the nets that the rule found left them and those nets' own
#   leaves 0.31 to 0.56 ns late, where the mean was predicted, since each
#   of those nets then drove up to four more leaves over long wires.
#
# - Clock reference. The partitions' registers must lie within 150 ps of
#   the top's own registers' mean arrival (specification, section 6.1). On
#   eco2-5 the partitions' clk_core registers read 0.120 to 0.177 ns early
#   at the slow corner, and clk_ingest's -0.157 to +0.164 ns. buf_16 cells
#   are added before the top's register tree (or the tree stage's are taken
#   out) and before single partition pins, in the counts that bring the
#   worst offset over the partitions and the slow and fast corners lowest.
#
# An edited net loses its extracted parasitics, and timing it without wire
# misreads it by up to 0.3 ns, so every figure is measured once before any
# edit, and the result is predicted from the measured delay of a buf_16
# stage and the measured arrivals of the leaves' new nets. The stage reads
# the result again on its own rerouted wires.

# Nets whose pins the trim changed without changing a cell; eco_trim.tcl
# clears their wires for rerouting.
set ::clock_trim_nets {}

proc ct_is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc ct_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc ct_center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ct_distance {a b} {
    lassign $a x0 y0
    lassign $b x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Loads of a net that are neither antenna diodes nor supply pins
proc ct_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [ct_is_diode [$iterm getInst]]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

# The clock's tree below its port through buffers: {leaves registers}, where
# leaves maps each buffer that drives register clock pins to its output net
# and those pins, and registers counts the pins reached.
proc ct_walk {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "PNR: no port $clock"
    }
    set queue [list [$port getNet]]
    set leaves [dict create]
    set registers 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [ct_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[ct_is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            incr registers [llength $sinks]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [ct_is_buffer [$driver getInst]]} {
                dict set leaves [[$driver getInst] getName] [list $net $sinks]
            }
        }
    }
    return [list $leaves $registers]
}

proc ct_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean arrival over a list of register clock pins at a corner
proc ct_sink_mean {sinks corner} {
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [clock_pin_arrival [ct_sta_pin $iterm] $corner]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# The delay of a buf_16 stage that drives one load over a short wire, per
# corner: the median over such stages of the clock's tree above its leaves
proc ct_stage_delay {clock corners} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $clock] getNet]]
    set stages {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [ct_loads $net] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [ct_is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} {
                    continue
                }
                lappend queue $out
                set loads [ct_loads $out]
                if {[[$inst getMaster] getName] eq "sg13g2_buf_16" && [llength $loads] == 1
                    && [ct_is_buffer [[lindex $loads 0] getInst]]} {
                    lappend stages [$inst getName]
                }
            }
        }
    }
    if {[llength $stages] < 3} {
        error "PNR: $clock has [llength $stages] buf_16 stages with one load to measure"
    }
    set result [dict create]
    foreach corner $corners {
        set delays {}
        foreach name $stages {
            lappend delays [expr {[clock_pin_arrival [get_pins $name/X] $corner]
                - [clock_pin_arrival [get_pins $name/A] $corner]}]
        }
        set delays [lsort -real $delays]
        dict set result $corner [lindex $delays [expr {[llength $delays] / 2}]]
    }
    return $result
}

# The buffer that heads the top's own register tree of a clock, and the
# tree stage's delays before it (nearest the port first)
proc ct_register_root {clock} {
    set block [ord::get_db_block]
    set net [$block findNet ${clock}_regs]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "PNR: no net ${clock}_regs with a driver"
    }
    set root [[$net getFirstOutput] getInst]
    set delays {}
    set inst $root
    while {1} {
        set above [[[$inst findITerm A] getNet] getFirstOutput]
        if {$above eq "NULL" || ![ct_is_buffer [$above getInst]]} {
            break
        }
        set inst [$above getInst]
        if {[string match *root_delay_* [$inst getName]]} {
            set delays [linsert $delays 0 [$inst getName]]
        }
    }
    return [list [$root getName] $delays]
}

# ----------------------------------------------------------------------------
# Plan: every figure measured before any edit
# ----------------------------------------------------------------------------

proc plan_clock_trim {clocks corners movers} {
    set plan [dict create]
    set partitions {}
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] eq "vbf_partition"} {
            lappend partitions $inst
        }
    }
    foreach clock $clocks {
        lassign [ct_walk $clock] leaves registers
        set stage [ct_stage_delay $clock $corners]

        # Each leaf's registers' mean arrival, and the tree's mean
        set arrival [dict create]
        set mean [dict create]
        foreach corner $corners {
            set sum 0.0
            dict for {leaf entry} $leaves {
                set value [ct_sink_mean [lindex $entry 1] $corner]
                dict set arrival $leaf $corner $value
                set sum [expr {$sum + $value * [llength [lindex $entry 1]]}]
            }
            dict set mean $corner [expr {$sum / $registers}]
        }
        set slow [lindex $corners 0]

        # Nets that drive leaves within 150 ps of the mean, with their free loads
        set free [dict create]
        set bad {}
        dict for {leaf entry} $leaves {
            # A buffer that also drives buffers heads a subtree, and stays
            set heads 0
            foreach iterm [ct_loads [lindex $entry 0]] {
                if {[ct_is_buffer [$iterm getInst]]} {
                    set heads 1
                }
            }
            if {$clock in $movers && abs([dict get $arrival $leaf $slow] - [dict get $mean $slow]) > 0.200
                && !$heads} {
                lappend bad $leaf
            }
        }
        set block [ord::get_db_block]
        dict for {leaf entry} $leaves {
            set net [[[$block findInst $leaf] findITerm A] getNet]
            set name [$net getName]
            if {$leaf in $bad || [dict exists $free $name]} {
                continue
            }
            set good 1
            set siblings {}
            foreach iterm [ct_loads $net] {
                set sibling [[$iterm getInst] getName]
                if {![dict exists $leaves $sibling] || $sibling in $bad
                    || abs([dict get $arrival $sibling $slow] - [dict get $mean $slow]) > 0.150} {
                    set good 0
                }
                lappend siblings $sibling
            }
            if {$good && [llength $siblings] < 8} {
                dict set free $name [list [expr {8 - [llength $siblings]}] $siblings]
            }
        }

        # Each stray leaf to the nearest such net
        set moves {}
        set shift [dict create]
        foreach corner $corners {
            dict set shift $corner 0.0
        }
        foreach leaf $bad {
            set inst [$block findInst $leaf]
            set here [ct_center $inst]
            set best ""
            set best_distance 1e9
            dict for {name entry} $free {
                lassign $entry slots siblings
                if {$slots <= 0} {
                    continue
                }
                set driver [[$block findNet $name] getFirstOutput]
                set distance [ct_distance $here [ct_center [$driver getInst]]]
                if {$distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
            set count [llength [lindex [dict get $leaves $leaf] 1]]
            if {$best eq ""} {
                lappend moves [list $leaf "" $count {}]
                continue
            }
            lassign [dict get $free $best] slots siblings
            dict set free $best [list [expr {$slots - 1}] $siblings]
            # Predicted: the new siblings' registers' mean at each corner
            set predicted {}
            foreach corner $corners {
                set sum 0.0
                foreach sibling $siblings {
                    set sum [expr {$sum + [dict get $arrival $sibling $corner]}]
                }
                set value [expr {$sum / [llength $siblings]}]
                lappend predicted $corner $value
                dict set shift $corner [expr {[dict get $shift $corner]
                    + $count * ($value - [dict get $arrival $leaf $corner]) / double($registers)}]
            }
            lappend moves [list $leaf $best $count $predicted [dict get $arrival $leaf]]
        }

        # Partition offsets, with the top's mean moved by the leaves
        set tables [dict create]
        foreach corner $corners {
            dict set tables $corner [partition_mean_arrival $clock $corner]
        }
        set offsets [dict create]
        foreach inst $partitions {
            set pin [get_pins [$inst getName]/$clock]
            set list {}
            foreach {corner offset} [partition_clock_offsets $pin $clock $tables] {
                lappend list $corner [expr {$offset - [dict get $shift $corner]}]
            }
            dict set offsets [$inst getName] $list
        }
        lassign [ct_register_root $clock] root delays

        # Counts: r buf_16 cells before the register tree (negative: the
        # tree stage's taken out), p of them before each partition pin
        set best_r 0
        set best_p {}
        set best_worst ""
        for {set r [expr {-[llength $delays]}]} {$r <= 4} {incr r} {
            set worst 0.0
            set counts {}
            dict for {name list} $offsets {
                set pick 0
                set pick_worst ""
                for {set p 0} {$p <= 3} {incr p} {
                    set w 0.0
                    foreach {corner offset} $list {
                        set s [dict get $stage $corner]
                        set w [expr {max($w, abs($offset - $r * $s + $p * $s))}]
                    }
                    if {$pick_worst eq "" || $w < $pick_worst - 0.005} {
                        set pick $p
                        set pick_worst $w
                    }
                }
                lappend counts $name $pick
                set worst [expr {max($worst, $pick_worst)}]
            }
            if {$best_worst eq "" || $worst < $best_worst - 0.005} {
                set best_r $r
                set best_p $counts
                set best_worst $worst
            }
        }
        set before 0.0
        dict for {name list} $offsets {
            set before [expr {max($before, [worst_offset $list])}]
        }
        dict set plan $clock [dict create stage $stage mean $mean registers $registers moves $moves \
            offsets $offsets root $root delays $delays r $best_r p $best_p worst_before $before \
            worst_after $best_worst]
    }
    return $plan
}

# Report lines of a plan
proc clock_trim_report {plan} {
    set lines {}
    dict for {clock entry} $plan {
        set line "$clock: [dict get $entry registers] registers, mean"
        dict for {corner value} [dict get $entry mean] {
            append line [format " %s %.3f" $corner $value]
        }
        append line ", buf_16 stage"
        dict for {corner value} [dict get $entry stage] {
            append line [format " %s %.3f" $corner $value]
        }
        lappend lines "$line ns"
        foreach move [dict get $entry moves] {
            lassign $move leaf net count predicted was
            if {$net eq ""} {
                lappend lines "  leaf $leaf ($count registers) finds no net with a free load, stays"
                continue
            }
            set line "  leaf $leaf ($count registers) to $net:"
            foreach {corner value} $was {
                append line [format " %s %.3f" $corner $value]
            }
            append line " ->"
            foreach {corner value} $predicted {
                append line [format " %s %.3f" $corner $value]
            }
            lappend lines "$line ns (predicted)"
        }
        lappend lines "  register tree root [dict get $entry root], tree-stage delays before it: [llength [dict get $entry delays]]; buf_16 cells added before it: [dict get $entry r]"
        dict for {name list} [dict get $entry offsets] {
            set p [dict get [dict get $entry p] $name]
            set line [format "  %-10s offset" $name]
            foreach {corner offset} $list {
                append line [format " %s %+.3f" $corner $offset]
            }
            append line " -> $p buf_16 before the pin ->"
            foreach {corner offset} $list {
                set s [dict get [dict get $entry stage] $corner]
                append line [format " %s %+.3f" $corner [expr {$offset - [dict get $entry r] * $s + $p * $s}]]
            }
            lappend lines "$line (predicted)"
        }
        lappend lines [format "  worst partition offset %.3f ns before, %.3f ns predicted after" \
            [dict get $entry worst_before] [dict get $entry worst_after]]
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A buffer left with no load goes, with its net and the diodes on it, and so
# on up the tree. Returns the count.
proc ct_sweep {net} {
    set swept 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [ct_loads $net]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver [$driver getInst]
        foreach iterm [$net getITerms] {
            if {[ct_is_diode [$iterm getInst]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr swept
        set net $above
    }
    # The net above lost a load and keeps its wire to the rest
    if {$net ne "NULL"} {
        lappend ::clock_trim_nets [$net getName]
    }
    return $swept
}

# A buffer taken out: its loads move to its input net, which is returned.
# remove_buffers stops with GRT-0703 on a routed net while the incremental
# global route is open.
proc ct_remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return [$input getName]
}

proc ct_near_pin {iterm} {
    set box [$iterm getBBox]
    return [clear_of_blocks [um [$box xCenter]] [um [$box yCenter]]]
}

proc apply_clock_trim {plan prefix} {
    set block [ord::get_db_block]
    set count 0
    set lines {}
    dict for {clock entry} $plan {
        # Stray leaves
        set swept 0
        foreach move [dict get $entry moves] {
            lassign $move leaf net
            if {$net eq ""} {
                continue
            }
            set iterm [[$block findInst $leaf] findITerm A]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [$block findNet $net]
            lappend ::clock_trim_nets $net
            incr swept [ct_sweep $old]
        }
        # Register tree
        set r [dict get $entry r]
        set root [dict get $entry root]
        for {set index 0} {$index < -$r} {incr index} {
            set name [lindex [dict get $entry delays] end-$index]
            lappend ::clock_trim_nets [ct_remove_buffer [$block findInst $name]]
        }
        for {set index 0} {$index < $r} {incr index} {
            set pin [get_pins $root/A]
            set location [ct_center [$block findInst $root]]
            insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_16 -location $location \
                -buffer_name ${prefix}root_delay_$count -net_name ${prefix}root_delay_net_$count
            incr count
        }
        # Partition pins
        dict for {name p} [dict get $entry p] {
            set iterm [[$block findInst $name] findITerm $clock]
            for {set index 0} {$index < $p} {incr index} {
                insert_buffer -load_pins [list [get_pins $name/$clock]] -buffer_cell sg13g2_buf_16 \
                    -location [ct_near_pin $iterm] \
                    -buffer_name ${prefix}pin_delay_$count -net_name ${prefix}pin_delay_net_$count
                incr count
            }
        }
        lappend lines "$clock: [llength [dict get $entry moves]] leaves moved, $swept buffers swept, $r before the register tree, pins [dict get $entry p]"
    }
    # A net listed after one sweep can go in a later one, with its driver
    set kept {}
    foreach name [lsort -unique $::clock_trim_nets] {
        if {[$block findNet $name] ne "NULL"} {
            lappend kept $name
        }
    }
    set ::clock_trim_nets $kept
    return $lines
}
