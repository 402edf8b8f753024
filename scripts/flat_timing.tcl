# ============================================================================
# flat_timing.tcl
# Flat timing of vbf_top through its four partitions
# ============================================================================

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set parasitics  $::env(FLAT_PARASITICS)
set report_file $::env(FLAT_REPORT)
set summary     $::env(FLAT_SUMMARY)
set partitions  {u_part_nw u_part_ne u_part_sw u_part_se}

file mkdir [file dirname $report_file]
set report [open $report_file w]
set started [clock milliseconds]
set marked  $started
set times   {}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Timer output of a script, warnings included
proc capture {body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$message\n$text"
    }
    return $text
}

proc warnings {text} {
    return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

proc fail {message} {
    puts $::report "\nFAIL  $message"
    close $::report
    set line [open $::summary w]
    puts $line [format "%-5s  %-5s  FAIL  %s" $::corner $::mode [lindex [split $message "\n"] 0]]
    close $line
    error "FLAT: $message"
}

proc mark {step} {
    set now [clock milliseconds]
    lappend ::times $step [expr {($now - $::marked) / 1000.0}]
    set ::marked $now
}

proc title {text} {
    puts $::report "\n[string repeat = 76]\n$text\n[string repeat = 76]\n"
}

proc ns {seconds} {
    return [format "%.3f" [sta::time_sta_ui $seconds]]
}

proc need {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "$what $path is missing"
    }
    return $path
}

proc revision {path} {
    set file [open $path]
    set header [read $file 4096]
    close $file
    if {![regexp {\$Revision:\s*(\S+)\s*\$} $header -> number]} {
        fail "Liberty $path names no revision"
    }
    return $number
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

set cell_corner(slow)  slow_1p08V_125C
set cell_corner(typ)   typ_1p20V_25C
set cell_corner(fast)  fast_1p32V_m40C
set sram_corner(slow)  slow_1p08V_125C
set sram_corner(typ)   typ_1p20V_25C
set sram_corner(fast)  fast_1p32V_m55C
set check_name(max)    setup
set check_name(min)    hold

if {![info exists cell_corner($corner)]} {
    fail "corner $corner is none of slow, typ and fast"
}
if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
}

# The cells' Liberty is the platform's, which the layout flow and sign-off
# read too. The kit's own copy is a later revision (0.1.4 against 0.1.3) with
# wider pin capacitance ranges, and times the same netlists up to 0.37 ns
# slower at the slow corner.
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $::env(FLAT_CELL_LIB_DIR)
set libraries [list [need $cell_dir/sg13g2_stdcell_$cell_corner($corner).lib "Liberty"]]
set cell_revision [revision [lindex $libraries 0]]
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries [need $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib "Liberty"]
}

set top_netlist       [need $::env(FLAT_TOP_NETLIST) "top netlist"]
set partition_netlist [need $::env(FLAT_PARTITION_NETLIST) "partition netlist"]
set sdc               [need $::env(FLAT_SDC) "$mode constraint file"]

switch $parasitics {
    spef {
        set top_spef       [need $::env(FLAT_TOP_SPEF) "top SPEF"]
        set partition_spef [need $::env(FLAT_PARTITION_SPEF) "partition SPEF"]
    }
    none {
        set top_spef       "none"
        set partition_spef "none"
    }
    default {
        fail "parasitics $parasitics is neither spef nor none"
    }
}

# Report header
title "Flat timing of vbf_top, $corner corner, $mode mode, setup and hold"
puts $report [format "%-20s %s" "Top netlist" $top_netlist]
puts $report [format "%-20s %s" "Partition netlist" $partition_netlist]
puts $report [format "%-20s %s" "Top SPEF" $top_spef]
puts $report [format "%-20s %s" "Partition SPEF" $partition_spef]
puts $report [format "%-20s %s" "Constraints" $sdc]
foreach library $libraries {
    puts $report [format "%-20s %s" "Liberty" $library]
}
puts $report [format "%-20s %s" "Cell revision" $cell_revision]

foreach library $libraries {
    read_liberty $library
}
mark "Liberty"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Module names of a netlist
proc modules {path} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

# The reader keeps the last body of a module without a warning, so only
# vbf_partition itself, whose body must come from the partition, may be
# defined in both netlists.
set partition_modules [modules $partition_netlist]
set shared {}
foreach name [modules $top_netlist] {
    if {$name ne "vbf_partition" && $name in $partition_modules} {
        lappend shared $name
    }
}
if {[llength $shared]} {
    fail "modules defined in both netlists, [join [lrange $shared 0 9] {, }]"
}

set link_log [capture {
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design vbf_top
}]
mark "Link"

foreach partition $partitions {
    set instance [sta::find_instance $partition]
    if {$instance eq "NULL" || [[$instance cell] name] ne "vbf_partition"} {
        fail "$partition is no vbf_partition instance of the top netlist"
    }
}

# An unresolved module links as an empty cell, so every leaf must have a
# Liberty cell behind it.
set boxes {}
set leaves [dict create vbf_top 0 {*}[concat {*}[lmap partition $partitions {list $partition 0}]]]
foreach instance [sta::network_leaf_instances] {
    set name [sta::get_full_name $instance]
    set owner [lindex [split $name /] 0]
    dict incr leaves [expr {[dict exists $leaves $owner] ? $owner : "vbf_top"}]
    if {[$instance liberty_cell] eq "NULL"} {
        lappend boxes "$name ([[$instance cell] name])"
    }
}

title "Netlist"
puts $report [format "%-20s %10s" "Level" "Leaf cells"]
dict for {owner count} $leaves {
    puts $report [format "%-20s %10d" $owner $count]
}
puts $report [format "%-20s %10d" "Total" [sta::network_leaf_instance_count]]
foreach line [warnings $link_log] {
    puts $report "  $line"
}
if {[llength $boxes]} {
    fail "[llength $boxes] black boxes after linking, [join [lrange $boxes 0 9] {, }]"
}
mark "Black boxes"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top is read first. A partition's port nets then join the top's nets at
# the partition pins, where the reverse order drops the partition's side.
title "Parasitics"
if {$parasitics eq "spef"} {
    set spef_log [capture {read_spef $top_spef}]
    foreach partition $partitions {
        append spef_log [capture {read_spef -path $partition $partition_spef}]
    }
    if {[llength [warnings $spef_log]]} {
        fail "SPEF names that the netlists lack\n[join [lrange [warnings $spef_log] 0 19] \n]"
    }
    mark "SPEF"

    # Unannotated drivers, loaded or not
    set annotation [capture {report_parasitic_annotation -report_unannotated}]
    set section     ""
    set unannotated {}
    set unloaded    0
    set partial     0
    foreach line [split $annotation "\n"] {
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
            set section unannotated
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "partial"} {
                incr partial
                lappend unannotated $name
                continue
            }
            set vertex [lindex [[sta::find_pin $name] vertices] 0]
            set loads 0
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    incr loads
                }
            }
            $edges finish
            if {$loads} {
                lappend unannotated $name
            } else {
                incr unloaded
            }
        } elseif {![regexp {^  \S+$} $line]} {
            fail "unread line in the parasitic annotation report: $line"
        }
    }
    set allowed $::env(FLAT_UNANNOTATED_MAX)
    puts $report [format "%-32s %d" "Loaded drivers unannotated" [expr {[llength $unannotated] - $partial}]]
    puts $report [format "%-32s %d" "Drivers partially annotated" $partial]
    puts $report [format "%-32s %d" "Unloaded drivers unannotated" $unloaded]
    puts $report [format "%-32s %d" "Allowed" $allowed]
    foreach name [lrange $unannotated 0 19] {
        puts $report "  $name"
    }
    if {[llength $unannotated] > $allowed} {
        fail "[llength $unannotated] loaded drivers lack parasitics, more than the $allowed allowed"
    }
    set parasitics_note "SPEF, [llength $unannotated] drivers unannotated"
    mark "Annotation"

    # Port budgets from the propagated mean arrival
    set ::clock_tree_built 1
} else {
    puts $report "None. Wires have no load, and clocks stay ideal."
    set parasitics_note "no parasitics, ideal clocks"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_log [capture {read_sdc $sdc}]
if {$parasitics eq "spef"} {
    set_propagated_clock [all_clocks]
}

# Sign-off derates cells and nets by 5% early and late, whatever the SDC sets.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

title "Constraints"
puts $report "Derates 0.95 early and 1.05 late on cell and net delays"
# Budget reference pins
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $report [format "Budget reference of %-10s %s" $clock $pin]
    }
    # The budgets count from the mean over every register, the partitions'
    # included, where the top's sign-off, which reads the partitions as
    # macros, counts from the top's own registers. Both means are listed,
    # so that a port path's slack can be read against either.
    puts $report ""
    puts $report [format "%-12s %10s %10s %12s %10s %12s" "Clock" "Registers" "Mean (ns)" \
                      "Top's own" "Mean (ns)" "Top - all"]
    set arrivals [::clock_arrival::latencies]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        if {![dict exists $arrivals $clock]} {
            fail "no register arrival of $clock to compare the budget reference with"
        }
        set all {}
        set own {}
        dict for {pin corners} [dict get $arrivals $clock] {
            if {[dict size $corners] != 1} {
                fail "[sta::get_full_name $pin] has [dict size $corners] corners, where one is loaded"
            }
            set time [lindex [dict values $corners] 0]
            lappend all $time
            if {[lindex [split [sta::get_full_name $pin] /] 0] ni $partitions} {
                lappend own $time
            }
        }
        if {![llength $own]} {
            fail "$clock reaches no register of the top's own"
        }
        set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        puts $report [format "%-12s %10d %10s %12d %10s %12s" $clock [llength $all] [ns $all_mean] \
                          [llength $own] [ns $own_mean] [ns [expr {$own_mean - $all_mean}]]]
    }
} else {
    puts $report "Port budgets count from the ideal clock edges"
}
if {[llength [warnings $sdc_log]]} {
    fail "constraints that match nothing or do not apply\n[join [warnings $sdc_log] \n]"
}
mark "Constraints"

set setup_log [capture {check_setup -verbose}]
if {[llength [warnings $setup_log]]} {
    fail "check_setup is not clean\n[string trim $setup_log]"
}
puts $report "check_setup clean"
mark "Check setup"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# One session of a corner and mode holds the early and late arrivals both, so
# setup and hold are read from the same update.
foreach path_delay {max min} {
    set worst($path_delay)     [sta::worst_slack_cmd $path_delay]
    set total($path_delay)     [sta::total_negative_slack_cmd $path_delay]
    set violating($path_delay) [sta::endpoint_violation_count $path_delay]
}
mark "Slack"

title "Slack"
puts $report [format "%-24s %10s %10s" "" "Setup" "Hold"]
puts $report [format "%-24s %10s %10s" "WNS, ns" [ns $worst(max)] [ns $worst(min)]]
puts $report [format "%-24s %10s %10s" "TNS, ns" [ns $total(max)] [ns $total(min)]]
puts $report [format "%-24s %10d %10d" "Violating endpoints" $violating(max) $violating(min)]
puts $report [format "%-24s %10d" "Endpoints" [sta::endpoint_count]]

# ----------------------------------------------------------------------------
# Partition edges
# ----------------------------------------------------------------------------

# Worst slack of the paths through any of the pins
proc worst_through {pins path_delay} {
    set slack ""
    foreach path_end [find_timing_paths -through $pins -path_delay $path_delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return "none"
    }
    return [format "%.3f" $slack]
}

title "Worst slack through partition edges, ns"
puts $report [format "%-12s %12s %12s %12s %12s" "Partition" "Setup in" "Setup out" "Hold in" "Hold out"]
array set edge_worst {max "" min ""}
foreach partition $partitions {
    set row {}
    foreach path_delay {max min} {
        foreach direction {input output} {
            set value [worst_through [get_pins $partition/* -filter "direction == $direction"] $path_delay]
            lappend row $value
            if {$value ne "none" && ($edge_worst($path_delay) eq "" || $value < $edge_worst($path_delay))} {
                set edge_worst($path_delay) $value
            }
        }
    }
    puts $report [format "%-12s %12s %12s %12s %12s" $partition {*}$row]
}
mark "Edge slack"

set paths $::env(FLAT_PATHS)
set edges [get_pins [lmap partition $partitions {string cat $partition /*}]]
foreach path_delay {max min} {
    title "Worst $check_name($path_delay) paths across partition edges, $paths per path group"
    puts $report [capture {
        report_checks -path_delay $path_delay -through $edges -group_path_count $paths \
            -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }]
}
mark "Edge paths"

foreach path_delay {max min} {
    title "Worst $check_name($path_delay) endpoints, $paths per path group"
    puts $report [capture {
        report_checks -path_delay $path_delay -group_path_count $paths -endpoint_path_count 1 \
            -format end -digits 3
    }]
}
mark "Endpoints"

# ----------------------------------------------------------------------------
# Run time and summary
# ----------------------------------------------------------------------------

title "Run time, s"
foreach {step seconds} $times {
    puts $report [format "%-16s %8.1f" $step $seconds]
}
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]
puts $report [format "%-16s %8.1f" "Total" $elapsed]
close $report

# Both lines of a session carry its whole run time.
set output [open $summary w]
foreach path_delay {max min} {
    if {$edge_worst($path_delay) eq ""} {
        set edge_worst($path_delay) "none"
    }
    set line [format "%-5s  %-5s  %-5s  WNS %8s ns  TNS %10s ns  %6d violating  edge WNS %8s ns  %6.0f s  %s, cells %s" \
                  $corner $mode $check_name($path_delay) [ns $worst($path_delay)] [ns $total($path_delay)] \
                  $violating($path_delay) $edge_worst($path_delay) $elapsed $parasitics_note $cell_revision]
    puts $output $line
    puts $line
}
close $output
