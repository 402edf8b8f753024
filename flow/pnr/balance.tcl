# ============================================================================
# balance.tcl
# Partition clock pins against the top's registers
# ============================================================================

# Early and late arrival of the rising clock edge at a pin, averaged, at one
# corner, in ns
proc clock_pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
                && $path_corner eq $corner} {
                lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        error "PNR: no propagated clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The mean arrival over the partition's registers from its clock pin, in
# ns, as its view folder states it for one corner at several input slews:
# {slew arrival ...}
proc partition_mean_arrival {clock corner} {
    set file $::env(ABSTRACT_DIR)/vbf_partition_$corner.arrival
    set channel [open $file r]
    set table {}
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq $clock} {
            set table [lrange $line 1 end]
        }
    }
    close $channel
    if {[llength $table] < 4 || [llength $table] % 2} {
        error "PNR: $file states no mean arrival by slew for $clock"
    }
    return $table
}

# The table's arrival at a slew, linear between its points and beyond them
proc arrival_at_slew {table slew} {
    set last [expr {[llength $table] - 4}]
    for {set index 0} {$index < $last && $slew > [lindex $table [expr {$index + 2}]]} {incr index 2} {}
    lassign [lrange $table $index [expr {$index + 3}]] s0 a0 s1 a1
    return [expr {$a0 + ($slew - $s0) * ($a1 - $a0) / ($s1 - $s0)}]
}

# A partition's registers clocked late or early against the top's own:
# {corner offset ...} in ns, the partition's mean arrival (its clock pin
# plus the mean inside at the pin's slew) less the top's mean, measured
# afresh, since a pin moved onto the trunk loads the top's tree too. tables
# holds {corner table}. With both corners loaded, the pin's largest slew is
# the slow corner's and its smallest the fast corner's.
proc partition_clock_offsets {pin clock tables} {
    set offsets {}
    dict for {corner table} $tables {
        set top [mean_clock_arrival $clock $corner]
        set slew [get_property $pin [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
        set inside [arrival_at_slew $table $slew]
        lappend offsets $corner [expr {[clock_pin_arrival $pin $corner] + $inside - $top}]
    }
    return $offsets
}

# The cell that drives the net on a pin, or "" for a port or no driver
proc pin_driver_cell {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [get_name [get_cells -of_objects $drivers]]
}

# remove_buffers strips every buffer, the tree too, when its argument
# matches nothing, so the one name must match exactly one cell first.
proc remove_one_buffer {name} {
    if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
        error "PNR: no single cell $name to remove"
    }
    remove_buffers $name
}

proc worst_offset {offsets} {
    set worst 0.0
    foreach {corner offset} $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

# The nets above a clock pin, up the chain of buffers that drive it, nearest
# first
proc nets_above {iterm} {
    set found {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend found $net
    }
    return $found
}

# Buffers left with no load, and their nets, up from a net
proc sweep_unloaded {net} {
    set swept 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr swept
        set net $above
    }
    return $swept
}

# Buffers before a pin while the worst offset over the corners falls:
# {offsets names}, from the offsets at the start
proc delay_pin {pin clock tables offsets prefix} {
    global balance_count
    set names {}
    while {[llength $names] < 16 && [lindex $offsets 1] < 0} {
        set name ${prefix}balance_$balance_count
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
            -buffer_name $name -net_name ${prefix}balance_net_$balance_count
        incr balance_count
        set name [pin_driver_cell $pin]
        if {![string match *balance_* $name]} {
            error "PNR: [get_full_name $pin] is driven by '$name' after a balance buffer went in"
        }
        estimate_parasitics -placement
        set trial [partition_clock_offsets $pin $clock $tables]
        if {[worst_offset $trial] >= [worst_offset $offsets]} {
            remove_one_buffer $name
            estimate_parasitics -placement
            break
        }
        set offsets $trial
        lappend names $name
    }
    return [list $offsets $names]
}

# The spine between the partitions, {low high} in um: the top edge of the
# southern partitions and the bottom edge of the northern ones
proc spine_span {} {
    set die [[ord::get_db_block] getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set low [$die yMin]
    set high [$die yMax]
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] <= $middle} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    return [list [um $low] [um $high]]
}

# A point moved clear of every macro and partition (their box and 15 um), to
# the nearer of the box's lower and upper edge
proc clear_of_blocks {x y} {
    set margin 15.0
    foreach inst [block_insts] {
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $margin}]
        set x1 [expr {[um [$box xMax]] + $margin}]
        set y0 [expr {[um [$box yMin]] - $margin}]
        set y1 [expr {[um [$box yMax]] + $margin}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y && $y0 > 0 ? $y0 : $y1}]
        }
    }
    return [list $x $y]
}

# The point at a distance along a path of corner points {x y x y ...}
proc point_along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} {
            break
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set f [expr {$distance / $length}]
            return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $path end-1 end]
}

# The path of a partition's clock feed, {length x y x y ...} in um: from the
# net's driver to the spine's middle height if it lies outside, along the
# spine to the pin's x, and to 30 um from the pin's edge; {} for a net that
# no cell drives
proc feed_path {inst clock net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set box [[$driver getInst] getBBox]
    set x0 [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y0 [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set box [[$inst findITerm $clock] getBBox]
    set x1 [um [$box xCenter]]
    set y1 [um [$box yCenter]]
    lassign [spine_span] low high
    set middle [expr {min(max($y0, $low + 30.0), $high - 30.0)}]
    set end [expr {$y1 < ($low + $high) / 2.0 ? $y1 + 30.0 : $y1 - 30.0}]
    set length [expr {abs($middle - $y0) + abs($x1 - $x0) + abs($end - $middle)}]
    return [list $length $x0 $y0 $x0 $middle $x1 $middle $x1 $end]
}

# A partition's clock pin fed from a net of the top's tree by a chain of
# buf_16 repeaters spread evenly along its feed path. Each stage is then a
# cell driving a short wire, as in the top's own tree, where one buf_16
# drove up to 1,000 um to the pin (tree-15: slews of 0.5 to 0.8 ns at both
# corners, and an arrival that scaled 1.6 between the fast and the slow
# corner against the top registers' 2.0). Returns the repeaters' names,
# nearest the net first.
proc feed_pin {inst clock net count prefix} {
    global balance_count
    set path [lassign [feed_path $inst $clock $net] length]
    set iterm [$inst findITerm $clock]

    # insert_buffer stops with EST-0104 on a pin moved since the last estimate
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set pin [get_pins [$inst getName]/$clock]
    set names {}
    for {set index 1} {$index <= $count} {incr index} {
        set name ${prefix}feed_$balance_count
        set location [clear_of_blocks {*}[point_along $path [expr {$length * $index / $count}]]]
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_16 -location $location \
            -buffer_name $name -net_name ${prefix}feed_net_$balance_count
        incr balance_count
        set name [pin_driver_cell $pin]
        if {![string match *feed_* $name]} {
            error "PNR: [get_full_name $pin] is driven by '$name' after a repeater went in"
        }
        lappend names $name
    }
    return $names
}

# The highest net above a pin that a cell drives, below the clock port
proc tree_source_net {iterm} {
    set source [$iterm getNet]
    foreach net [nets_above $iterm] {
        if {[$net getFirstOutput] ne "NULL"} {
            set source $net
        }
    }
    return $source
}

# Worst offset over the corners and the partitions
proc worst_partition_offset {pins clock tables} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [worst_offset [partition_clock_offsets $pin $clock $tables]])}]
    }
    return $worst
}

# The tree builder balances a partition's clock pin against the early clock
# tree path that the view states (1.96 ns at the slow corner against a mean
# of 2.41), while the partition's registers are clocked at their mean, and
# its last stage drove up to 1,000 um of wire to the pin. Tree-15 left the
# partitions' clk_core registers 0.40 to 0.68 ns after the top's own at the
# slow corner and 0.37 to 0.58 ns at the fast one, and no net up the tree
# put them within the specification's bound at both corners. A clock whose
# partitions lie outside the bound therefore has each partition's pin fed by
# repeaters (feed_pin) from the highest net of the tree, as many on each
# path as the longest needs at 250 um a stage, and buf_16 cells go
# before the top's register tree there while the worst offset over the
# partitions and corners falls. An early pin then gets buf_4 cells
# (delay_pin). Offsets are measured at the slow and the fast corner: a
# partition's clock pin's arrival plus the mean inside that its view folder
# states at the pin's slew, less the top's mean. With adjust 0 they are
# only reported. Returns the report lines.
proc balance_partition_clocks {prefix adjust {corners {slow fast}}} {
    global balance_count
    set balance_count 0
    set bound 0.150
    set lines {}
    set partitions {}
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] eq "vbf_partition"} {
            lappend partitions $inst
        }
    }
    foreach clock {clk_core clk_ingest} {
        set tables [dict create]
        foreach corner $corners {
            dict set tables $corner [partition_mean_arrival $clock $corner]
        }
        set pins {}
        set first [dict create]
        foreach inst $partitions {
            set pin [get_pins [$inst getName]/$clock]
            lappend pins $pin
            dict set first [$inst getName] [partition_clock_offsets $pin $clock $tables]
        }
        set fed [expr {$adjust && [worst_partition_offset $pins $clock $tables] > $bound}]
        set chains [dict create]
        set delays {}
        set source ""

        # Repeaters from the tree's highest net
        if {$fed} {
            set source [tree_source_net [[lindex $partitions 0] findITerm $clock]]
            set longest 0.0
            foreach inst $partitions {
                set longest [expr {max($longest, [lindex [feed_path $inst $clock $source] 0])}]
            }
            set count [expr {max(1, int(ceil($longest / 250.0)))}]
            foreach inst $partitions {
                set iterm [$inst findITerm $clock]
                set original [$iterm getNet]
                dict set chains [$inst getName] [feed_pin $inst $clock $source $count $prefix]
                if {$original ne $source} {
                    sweep_unloaded $original
                }
            }
            estimate_parasitics -placement

            # Delay before the top's own tree
            set heads {}
            dict for {name chain} $chains {
                lappend heads [lindex $chain 0]
            }
            set roots {}
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $heads} {
                    lappend roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            set worst [worst_partition_offset $pins $clock $tables]
            while {[llength $delays] < 16} {
                set name ${prefix}root_delay_$balance_count
                insert_buffer -load_pins $roots -buffer_cell sg13g2_buf_16 \
                    -buffer_name $name -net_name ${prefix}root_delay_net_$balance_count
                incr balance_count
                set name [pin_driver_cell [lindex $roots 0]]
                if {![string match *root_delay_* $name]} {
                    error "PNR: [get_full_name [lindex $roots 0]] is driven by '$name' after a delay buffer went in"
                }
                estimate_parasitics -placement
                set trial [worst_partition_offset $pins $clock $tables]
                if {$trial >= $worst} {
                    remove_one_buffer $name
                    estimate_parasitics -placement
                    break
                }
                set worst $trial
                lappend delays $name
            }
        }

        # Early pins
        foreach inst $partitions pin $pins {
            set names {}
            if {$adjust} {
                lassign [delay_pin $pin $clock $tables [partition_clock_offsets $pin $clock $tables] $prefix] \
                    offsets names
            }
            set chain [expr {[dict exists $chains [$inst getName]] ? [dict get $chains [$inst getName]] : {}}]
            set line [format "%-10s %-10s %-8s %2d repeaters %2d root delays %2d buffers  offset before" \
                [$inst getName] $clock [expr {$fed ? "fed" : "as built"}] [llength $chain] [llength $delays] \
                [llength $names]]
            foreach {corner offset} [dict get $first [$inst getName]] {
                append line [format " %s %+.3f" $corner $offset]
            }
            append line "  after"
            foreach {corner offset} [partition_clock_offsets $pin $clock $tables] {
                append line [format " %s %+.3f" $corner $offset]
            }
            lappend lines $line
            puts "PNR: $line"
        }
    }
    return $lines
}
