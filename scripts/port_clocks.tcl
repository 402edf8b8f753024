# ============================================================================
# port_clocks.tcl
# Clock insertion delay at port registers and SRAMs
# ============================================================================

set root         [file dirname [file dirname [file normalize [info script]]]]
set level        $::env(PNR_LEVEL)
set corner       $::env(PORT_CORNER)
set stage        $::env(PORT_STAGE)
set database     $::env(PORT_DB)
set spef         $::env(PORT_SPEF)
set bar_ps       $::env(PORT_BAR_PS)
set macro_bar_ps $::env(PORT_MACRO_BAR_PS)
set report_file  $::env(PORT_REPORT)
set summary      $::env(PORT_SUMMARY)

file mkdir [file dirname $report_file]
set report   [open $report_file w]
fconfigure $report -buffering line
set started  [clock milliseconds]
set findings {}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc write_summary {verdict text} {
    set line [format "%-14s %-5s %-6s %-5s %s" $::level $::corner $::stage $verdict $text]
    set output [open $::summary w]
    puts $output $line
    close $output
    puts $line
}

proc fail {message} {
    puts $::report "\nFAIL  $message"
    close $::report
    write_summary FAIL $message
    error "PORT: $message"
}

proc finding {message} {
    lappend ::findings $message
}

proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "$what $path is missing"
    }
    return $path
}

proc title {text} {
    puts $::report "\n[string repeat = 76]\n$text\n[string repeat = 76]\n"
}

proc ps {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$corner ni {slow fast}} {
    fail "corner $corner is neither slow nor fast"
}
need $database "database"
need $::env(SDC_FUNC) "constraint file"
if {$spef ne ""} {
    need $spef "SPEF"
}
if {$level eq "vbf_top"} {
    need $::env(ABSTRACT_DIR)/vbf_partition.lef "partition LEF"
    need $::env(ABSTRACT_DIR)/vbf_partition_$corner.lib "partition Liberty"
}

# The flow's settings make a report folder under PNR_DIR, so the make
# fragment points PNR_DIR into this build folder and names the database apart.
source $root/flow/pnr/common.tcl

# Views, database and parasitics. The parasitics come before the
# constraints, whose port budgets measure the tree as they are read.
read_views [list $corner]
read_db $database
source $platform/setRC.tcl
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    read_spef $spef
    set parasitics $spef
}

# Constraints as the flow reads them after the tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Report header
title "Clock insertion delay at port registers, $level, $corner corner"
puts $report [format "%-20s %s" "Stage" $stage]
puts $report [format "%-20s %s" "Database" $database]
puts $report [format "%-20s %s" "Parasitics" $parasitics]
puts $report [format "%-20s %s" "Constraints" $::env(SDC_FUNC)]
puts $report [format "%-20s %s ps from the clock's mean over its port registers" "Bar" $bar_ps]
puts $report [format "%-20s %s ps for SRAM clock pins on port paths" "Macro bar" $macro_bar_ps]
puts $report [format "%-20s %s" "Insertion delay" "mean of early and late arrival of the active edge"]

# Clocks
set clocks {}
foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    lappend clocks [get_property $clock name]
}
if {![llength $clocks]} {
    fail "the constraints define no clock"
}

# Block names in the database carry escapes that the timer's names do not.
set blocks {}
foreach instance [block_insts] {
    set object [sta::find_instance [$instance getName]]
    dict set blocks [get_full_name $object] [list [[$instance getMaster] getName] $object]
}

# ============================================================================
# Clock trees
# ============================================================================

proc is_tree_cell {instance} {
    set cell [get_property $instance ref_name]
    if {![info exists ::tree_cell($cell)]} {
        set library_cell [get_lib_cells -of_objects $instance]
        set ::tree_cell($cell) [expr {[get_property $library_cell is_buffer]
                                      || [get_property $library_cell is_inverter]}]
    }
    return $::tree_cell($cell)
}

# Buffers and inverters form the tree and every other load is a sink. The
# walk goes on through a clock gate, whose output net has a tree of its own.
proc walk_tree {clock} {
    set queue {}
    set drivers {}
    foreach source [get_property [get_clocks $clock] sources] {
        if {[$source is_top_level_port]} {
            lappend queue [[$source term] net]
            lappend drivers [get_full_name $source]
        } else {
            lappend queue [$source net]
        }
    }
    set seen {}
    set tree_cells 0
    set sinks 0
    set direct {}
    set largest 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1

        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set from_tree [expr {[llength $driver] && [is_tree_cell [get_cells -of_objects $driver]]}]
        lappend drivers {*}[lmap pin $driver {get_full_name $pin}]
        set leaves 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_cells -of_objects $load]
            # an antenna diode beside a clock input pin is no sink
            if {[string match *antenna* [get_property $instance ref_name]]} {
                continue
            }
            set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
            if {[is_tree_cell $instance]} {
                incr tree_cells
                lappend queue {*}[get_nets -quiet -of_objects $outputs]
                continue
            }
            incr leaves
            if {!$from_tree} {
                lappend direct [get_full_name $load]
            }
            foreach output $outputs {
                if {[sta::is_clock $output]} {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        incr sinks $leaves
        set largest [expr {max($largest, $leaves)}]
    }
    return [list $tree_cells $sinks $direct $largest $drivers]
}

# Tree per clock
set leaf_limit $::env(PORT_LEAF_SINKS)
title "Clock trees"
puts $report [format "%-12s %10s %10s %10s %12s" "Clock" "Tree cells" "Sinks" "Unbuffered" "Largest net"]
set clock_drivers {}
foreach clock $clocks {
    lassign [walk_tree $clock] tree_cells sinks direct largest drivers
    lappend clock_drivers {*}$drivers
    puts $report [format "%-12s %10d %10d %10d %12d" $clock $tree_cells $sinks [llength $direct] $largest]
    if {$sinks == 0} {
        finding "$clock reaches no clock sink"
    }
    if {[llength $direct]} {
        finding "$clock has no clock tree, [llength $direct] of $sinks sinks have no buffer\
            or inverter driving them, such as [lindex $direct 0]"
    }
    if {$largest > $leaf_limit} {
        finding "$clock has no clock tree, one of its nets drives $largest sinks (limit $leaf_limit)"
    }
}
puts $report "\nUnbuffered sinks hang on the clock port, a clock gate or another cell that is\
    no\nbuffer or inverter. Largest net is the most sinks on one clock net."

# The annotation report escapes some characters of the names, so both sides
# are compared without escapes.
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set unannotated [string map {\\ ""} $name] 1
        }
    }
    set bare {}
    foreach name $clock_drivers {
        if {[dict exists $unannotated [string map {\\ ""} $name]]} {
            lappend bare $name
        }
    }
    puts $report [format "\n%-28s %d" "Drivers short of parasitics" [dict size $unannotated]]
    puts $report [format "%-28s %d of %d" "On clock nets" [llength $bare] [llength $clock_drivers]]
    if {[llength $bare]} {
        finding "[llength $bare] clock nets have no parasitics in $spef, such as the one driven by [lindex $bare 0]"
    }
}

# ============================================================================
# Insertion delay
# ============================================================================

# The timer fills in the arrivals at the clock pins only with a search.
sta::worst_slack_cmd max

proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                break
            }
        }
    }
    $edges finish
    return $active
}

# {clock {early late}} in seconds, from the clock edge at the source to the
# active edge at the pin
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set times(min) {}
    set times(max) {}
    if {$edge eq ""} {
        return {}
    }
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            # Ideal arrivals are left out, so a pin that sees only those has none.
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            dict lappend times($side) $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        }
        $paths finish
    }
    set found {}
    dict for {clock early} $times(min) {
        if {[dict exists $times(max) $clock]} {
            dict set found $clock [list [tcl::mathfunc::min {*}$early] \
                [tcl::mathfunc::max {*}[dict get $times(max) $clock]]]
        }
    }
    return $found
}

proc insertion {times} {
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# All register clock pins outside the macros
set clock_pins {}
set register_insertion {}
foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $blocks $instance]} {
        continue
    }
    dict lappend clock_pins $instance $pin
    dict for {clock times} [arrivals $pin] {
        dict set register_insertion $clock [get_full_name $pin] [insertion $times]
    }
}

# ============================================================================
# Port registers
# ============================================================================

# Timing arcs stop at the constants of case analysis, so that scan_en and
# test_mode reach no register here.
set port_side {}
set register_objects {}
set block_port_pins {}

# Capture side. A scan flop's SCD and SCE checks hold only while scan_en is
# high, which the functional mode never sets, so those pins are passed over.
set inputs [all_inputs -no_clocks]
if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs timing] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SCD SCE}} {
            continue
        }
        set object [get_cells -of_objects $pin]
        set instance [get_full_name $object]
        if {[dict exists $blocks $instance]} {
            dict set block_port_pins $instance in 1
        } elseif {[dict exists $clock_pins $instance]} {
            dict set port_side $instance in 1
            dict set register_objects $instance $object
        }
    }
}
# Launch side
set outputs [all_outputs]
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs timing] {
        if {[get_property $pin is_port]} {
            continue
        }
        set object [get_cells -of_objects $pin]
        set instance [get_full_name $object]
        if {[dict exists $blocks $instance]} {
            dict set block_port_pins $instance out 1
        } elseif {[dict exists $clock_pins $instance]} {
            dict set port_side $instance out 1
            dict set register_objects $instance $object
        }
    }
}

# Port registers by clock
set port_registers {}
set unclocked {}
dict for {instance sides} $port_side {
    set side [join [lsort [dict keys $sides]] +]
    set clocked 0
    foreach pin [dict get $clock_pins $instance] {
        dict for {clock times} [arrivals $pin] {
            dict set port_registers $clock $instance [list $side [insertion $times]]
            set clocked 1
        }
    }
    if {!$clocked} {
        lappend unclocked $instance
    }
}
if {[llength $unclocked]} {
    finding "[llength $unclocked] port registers have no clock arrival, such as [lindex $unclocked 0]"
}

# Statistics and bar
title "Port registers, insertion delay in ps"
puts $report [format "%-12s %6s %5s %5s %9s %9s %9s %8s %8s" \
    "Clock" "Count" "In" "Out" "Min" "Mean" "Max" "Skew" "Off"]
set port_mean {}
set against_all {}
set clock_summary {}
foreach clock $clocks {
    if {![dict exists $port_registers $clock]} {
        puts $report [format "%-12s %6d %5s %5s %9s %9s %9s %8s %8s" $clock 0 - - - - - - -]
        finding "$clock reaches no port register"
        lappend clock_summary "$clock none"
        continue
    }
    set registers [dict get $port_registers $clock]
    set values [lmap entry [dict values $registers] {lindex $entry 1}]
    set average [mean $values]
    dict set port_mean $clock $average
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set off [expr {max($high - $average, $average - $low)}]
    set inward 0
    set outward 0
    set outside 0
    foreach entry [dict values $registers] {
        lassign $entry side time
        incr inward [expr {"in" in [split $side +]}]
        incr outward [expr {"out" in [split $side +]}]
        incr outside [expr {abs($time - $average) * 1e12 > $bar_ps}]
    }
    puts $report [format "%-12s %6d %5d %5d %9s %9s %9s %8s %8s" $clock [dict size $registers] \
        $inward $outward [ps $low] [ps $average] [ps $high] [ps [expr {$high - $low}]] [ps $off]]
    lappend clock_summary "$clock [dict size $registers] skew [ps [expr {$high - $low}]] off [ps $off] ps"
    if {$outside} {
        finding "$clock has $outside port registers outside the bar of $bar_ps ps,\
            the farthest [ps $off] ps from the mean"
    }

    if {[dict exists $register_insertion $clock]} {
        set all_values [dict values [dict get $register_insertion $clock]]
        set all_mean [mean $all_values]
        set all_off [expr {max($high - $all_mean, $all_mean - $low)}]
        lappend against_all [format "%-12s %6d %9s %9s %9s" $clock [llength $all_values] [ps $all_mean] \
            [ps [expr {$average - $all_mean}]] [ps $all_off]]
    }
}
puts $report "\nIn and Out count the registers on input and on output paths, and Off is the\
    largest\ndistance from the port registers' mean."

title "Port registers against all registers, ps"
puts $report [format "%-12s %6s %9s %9s %9s" "Clock" "All" "All mean" "Port-all" "Off all"]
puts $report [join $against_all "\n"]
puts $report "\nAll counts the clock's registers outside the macros, Port-all is the port\
    registers'\nmean less their mean, and Off all the farthest port register from it. These\
    figures\nare not held to the bar."

# Ports on a register's data inputs and outputs
proc register_ports {instance} {
    set data_pins {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend data_pins $pin
        }
    }
    set ports {}
    if {[llength $data_pins]} {
        lappend ports {*}[get_fanin -to $data_pins -startpoints_only -flat -trace_arcs timing]
    }
    set output_pins [get_pins -of_objects $instance -filter "direction == output"]
    if {[llength $output_pins]} {
        lappend ports {*}[get_fanout -from $output_pins -endpoints_only -flat -trace_arcs timing]
    }
    set found [lsort -unique [lmap pin $ports {
        if {![get_property $pin is_port]} continue
        get_full_name $pin
    }]]
    if {[llength $found] > 1} {
        return "[lindex $found 0] and [expr {[llength $found] - 1}] more"
    }
    return [lindex $found 0]
}

# Farthest registers
set worst_count $::env(PORT_WORST)
foreach clock [dict keys $port_registers] {
    set ranked {}
    set average [dict get $port_mean $clock]
    dict for {instance entry} [dict get $port_registers $clock] {
        lassign $entry side time
        lappend ranked [list [expr {abs($time - $average)}] $instance $side $time]
    }
    title "Farthest port registers of $clock, ps"
    puts $report [format "%-72s %-6s %9s %9s  %s" "Register" "Side" "Insertion" "From mean" "Ports"]
    foreach entry [lrange [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] 0 [expr {$worst_count - 1}]] {
        lassign $entry distance instance side time
        puts $report [format "%-72s %-6s %9s %9s  %s" $instance $side [ps $time] [ps [expr {$time - $average}]] \
            [register_ports [dict get $register_objects $instance]]]
    }
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Insertion delay of the registers capturing what a macro clock pin launches
proc capture_insertion {pin clock} {
    set launched {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            lappend launched [$edge to_pin]
        }
    }
    $edges finish
    set times {}
    if {![llength $launched]} {
        return $times
    }
    set seen {}
    foreach endpoint [get_fanout -from $launched -endpoints_only -flat -trace_arcs timing] {
        set instance [get_full_name [get_cells -of_objects $endpoint]]
        if {[dict exists $seen $instance] || ![dict exists $::clock_pins $instance]} {
            continue
        }
        dict set seen $instance 1
        foreach register_pin [dict get $::clock_pins $instance] {
            set name [get_full_name $register_pin]
            if {[dict exists $::register_insertion $clock $name]} {
                lappend times [dict get $::register_insertion $clock $name]
            }
        }
    }
    return $times
}

# Macro pins and their reads
title "SRAM clock pins, ps"
puts $report [format "%-44s %-5s %-10s %8s %8s %9s %4s %7s %9s %9s %9s" "Instance" "Pin" "Clock" \
    "Early" "Late" "Insertion" "Port" "Capture" "Cap. mean" "Pin-mean" "Pin-first"]
set read_worst ""
dict for {instance block} $blocks {
    lassign $block master object
    if {![string match RM_IHPSG13_* $master]} {
        continue
    }
    foreach pin [get_pins -of_objects $object] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni {A_CLK B_CLK CLK}} {
            continue
        }
        set pin_arrivals [arrivals $pin]
        if {![dict size $pin_arrivals]} {
            puts $report [format "%-44s %-5s %-10s" $instance $pin_name "none"]
            finding "SRAM clock pin $instance/$pin_name has no clock arrival"
            continue
        }
        dict for {clock times} $pin_arrivals {
            set time [insertion $times]
            set on_port [dict exists $block_port_pins $instance]
            if {$on_port && [dict exists $port_mean $clock]} {
                set distance [expr {abs($time - [dict get $port_mean $clock]) * 1e12}]
                if {$distance > $macro_bar_ps} {
                    finding "SRAM $instance/$pin_name lies [format %.1f $distance] ps from the port registers'\
                        mean of $clock, over the macro bar of $macro_bar_ps ps"
                }
            }
            set captured [capture_insertion $pin $clock]
            set columns [list - - - -]
            if {[llength $captured]} {
                set captured_mean [mean $captured]
                set first [tcl::mathfunc::min {*}$captured]
                set columns [list [llength $captured] [ps $captured_mean] \
                    [ps [expr {$time - $captured_mean}]] [ps [expr {$time - $first}]]]
                if {$read_worst eq "" || $time - $first > $read_worst} {
                    set read_worst [expr {$time - $first}]
                }
            }
            puts $report [format "%-44s %-5s %-10s %8s %8s %9s %4s %7s %9s %9s %9s" $instance $pin_name $clock \
                [ps [lindex $times 0]] [ps [lindex $times 1]] [ps $time] [expr {$on_port ? "yes" : "no"}] \
                {*}$columns]
        }
    }
}
puts $report "\nPort marks a macro on a port path. Capture counts the registers that take the\
    pin's\noutputs, Pin-mean is the pin's insertion less their mean and Pin-first less\
    the\nearliest of them. A positive figure is taken from the read's margin."

# ============================================================================
# Partition clock pins
# ============================================================================

if {$level eq "vbf_top"} {
    title "Partition clock pins, ps"
    puts $report [format "%-16s %-12s %-12s %8s %8s %9s %9s %4s" \
        "Instance" "Pin" "Clock" "Early" "Late" "Insertion" "Port-mean" "Port"]
    dict for {instance block} $blocks {
        lassign $block master object
        if {[string match RM_IHPSG13_* $master]} {
            continue
        }
        foreach pin [get_pins -of_objects $object -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set pin_name [get_property $pin lib_pin_name]
            set pin_arrivals [arrivals $pin]
            if {![dict size $pin_arrivals]} {
                puts $report [format "%-16s %-12s %-12s" $instance $pin_name "no clocked arcs"]
                continue
            }
            dict for {clock times} $pin_arrivals {
                set time [insertion $times]
                set against "-"
                if {[dict exists $port_mean $clock]} {
                    set against [ps [expr {$time - [dict get $port_mean $clock]}]]
                }
                puts $report [format "%-16s %-12s %-12s %8s %8s %9s %9s %4s" $instance $pin_name $clock \
                    [ps [lindex $times 0]] [ps [lindex $times 1]] [ps $time] $against \
                    [expr {[dict exists $block_port_pins $instance] ? "yes" : "no"}]]
            }
        }
    }
    puts $report "\nThe partitions' own registers sit behind these pins and do not show here."
}

# ============================================================================
# Result
# ============================================================================

title "Result"
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
puts $report [format "%-20s %.1f s" "Run time" $elapsed]
if {$read_worst ne ""} {
    lappend clock_summary "SRAM read clock up to [ps $read_worst] ps after its first capture register"
}
set figures [join $clock_summary ", "]
if {[llength $findings]} {
    foreach message $findings {
        puts $report "FAIL  $message"
    }
    close $report
    set count [expr {[llength $findings] == 1 ? "1 finding" : "[llength $findings] findings"}]
    write_summary FAIL "$figures. $count, the first: [lindex $findings 0]"
    exit 1
}
puts $report "PASS"
close $report
write_summary PASS $figures
