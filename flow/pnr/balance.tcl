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

# The tree builder balances a partition's clock pin against the early clock
# tree path that the view states, while the partition's registers are
# clocked at their mean: tree-13 put the partitions' clk_core
# registers 0.40 to 0.68 ns after the top's own at the slow corner, and the
# views of final-10, which counted a driving cell into the path, had put
# them 0.16 to 0.31 ns before in final-16. The flat design and the top's
# sign-off then count the port budgets from different means. Each
# partition's offset is measured at the slow and the fast corner, its
# clock pin's arrival plus the mean inside that the view folder states at
# the pin's slew, less the top's mean. A late partition's pin is tried on
# each net up the chain of buffers that drives it, each with the buf_4
# cells before the pin that lower the worst offset over the corners, and
# stays where that offset is least; an early one only gets the buffers.
# With adjust 0 the offsets are only reported. Returns the report lines.
proc balance_partition_clocks {prefix adjust {corners {slow fast}}} {
    global balance_count
    set balance_count 0
    set lines {}
    set means [dict create]
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        foreach clock {clk_core clk_ingest} {
            set pin [get_pins [$inst getName]/$clock]
            if {![dict exists $means $clock]} {
                foreach corner $corners {
                    dict set means $clock $corner [partition_mean_arrival $clock $corner]
                }
            }
            set tables [dict get $means $clock]
            set first [partition_clock_offsets $pin $clock $tables]
            set offsets $first
            set levels 0
            set swept 0
            set added 0

            if {$adjust} {
                lassign [delay_pin $pin $clock $tables $offsets $prefix] offsets names
                set added [llength $names]
            }

            # Up the tree, each level with its own buffers
            if {$adjust && [lindex $first 1] > 0} {
                set iterm [$inst findITerm $clock]
                set original [$iterm getNet]
                set best $original
                set level 0
                foreach net [nets_above $iterm] {
                    incr level
                    $iterm disconnect
                    $iterm connect $net
                    estimate_parasitics -placement
                    set trial [partition_clock_offsets $pin $clock $tables]
                    lassign [delay_pin $pin $clock $tables $trial $prefix] trial names
                    puts [format "PNR: %s %s level %d with %d buffers: %s" [$inst getName] $clock $level \
                        [llength $names] $trial]
                    foreach name [lreverse $names] {
                        remove_one_buffer $name
                    }
                    if {[worst_offset $trial] < [worst_offset $offsets]} {
                        set offsets $trial
                        set best $net
                        set levels $level
                    }
                }
                $iterm disconnect
                $iterm connect $best
                if {$best ne $original} {
                    set swept [sweep_unloaded $original]
                }
                estimate_parasitics -placement
                set offsets [partition_clock_offsets $pin $clock $tables]
                lassign [delay_pin $pin $clock $tables $offsets $prefix] offsets names
                set added [llength $names]
            }

            set line [format "%-10s %-10s %2d levels up %2d buffers swept %2d added  offset before" \
                [$inst getName] $clock $levels $swept $added]
            foreach {corner offset} $first {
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
