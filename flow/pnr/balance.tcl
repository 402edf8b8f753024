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
# plus the mean inside at the pin's slew) less the top's mean. means holds
# {corner {table top}}. With both corners loaded, the pin's largest slew is
# the slow corner's and its smallest the fast corner's.
proc partition_clock_offsets {pin means} {
    set offsets {}
    dict for {corner pair} $means {
        lassign $pair table top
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

# The top's tree is built against the insertion that the partitions' views
# state, the late clock-tree path, while their registers are clocked at a
# mean below it, so the partitions' registers came out 0.233 ns (clk_core)
# and 0.526 ns (clk_ingest) before the top's own at the slow corner
# (final-16), and the port budgets of the top and of the flat design
# counted from different means. Buffers before each partition clock pin
# bring the partition's mean to the top's, one at a time while the worst
# offset over the corners falls. A partition clocked late loses such
# buffers first. Returns the report lines.
proc balance_partition_clocks {prefix {corners {slow fast}}} {
    set lines {}
    set count 0
    set means [dict create]
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        foreach clock {clk_core clk_ingest} {
            set pin [get_pins [$inst getName]/$clock]
            if {![dict exists $means $clock]} {
                foreach corner $corners {
                    dict set means $clock $corner [list [partition_mean_arrival $clock $corner] \
                        [mean_clock_arrival $clock $corner]]
                }
            }
            set first [partition_clock_offsets $pin [dict get $means $clock]]
            set offsets $first
            set added 0
            set removed 0

            # Balance buffers of an earlier stage that leave the partition late
            while {[lindex $offsets 1] > 0} {
                set driver [pin_driver_cell $pin]
                if {![string match *balance_* $driver]} {
                    break
                }
                remove_one_buffer $driver
                set trial [partition_clock_offsets $pin [dict get $means $clock]]
                incr removed
                if {[worst_offset $trial] >= [worst_offset $offsets]} {
                    set offsets $trial
                    break
                }
                set offsets $trial
            }

            while {$added < 16 && [lindex $offsets 1] < 0} {
                set name ${prefix}balance_$count
                insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
                    -buffer_name $name -net_name ${prefix}balance_net_$count
                incr count
                set name [pin_driver_cell $pin]
                if {![string match *balance_* $name]} {
                    error "PNR: [get_full_name $pin] is driven by '$name' after a balance buffer went in"
                }
                set trial [partition_clock_offsets $pin [dict get $means $clock]]
                if {[worst_offset $trial] >= [worst_offset $offsets]} {
                    remove_one_buffer $name
                    break
                }
                set offsets $trial
                incr added
            }

            set line [format "%-10s %-10s %3d added %3d removed  offset before" [$inst getName] $clock $added $removed]
            foreach {corner offset} $first {
                append line [format " %s %+.3f" $corner $offset]
            }
            append line "  after"
            foreach {corner offset} [partition_clock_offsets $pin [dict get $means $clock]] {
                append line [format " %s %+.3f" $corner $offset]
            }
            lappend lines $line
            puts "PNR: $line"
        }
    }
    return $lines
}
