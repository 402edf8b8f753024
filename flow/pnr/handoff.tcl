# ============================================================================
# handoff.tcl
# One corner of the hand-off package in one session
# ============================================================================

source [file dirname [info script]]/common.tcl

set step    $::env(HANDOFF_STEP)
set corner  $::env(HANDOFF_CORNER)
set package $::env(HANDOFF_PACKAGE)
set work    $::env(HANDOFF_WORK)
file mkdir $package $work

read_views $corner
read_db $::env(HANDOFF_SOURCE)/final.odb

# ============================================================================
# Netlists and abstract
# ============================================================================

if {$step eq "views"} {
    write_verilog $package/$level.v
    write_verilog -include_pwr_gnd $package/$level.supply.v
    write_abstract_lef -bloat_occupied_layers $work/$level.raw.lef

    set die [[ord::get_db_block] getDieArea]
    set channel [open $work/$level.outline w]
    puts $channel [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    close $channel
    puts "HANDOFF: $level netlists and abstract written"
    exit
}

# ============================================================================
# Parasitics
# ============================================================================

# The package's SPEF of this corner, which the make step scaled from the
# nominal extraction as sign-off scales it
set spef $package/${level}_$corner.spef
set channel [open $spef r]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
    error "HANDOFF: $spef has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ============================================================================
# Constraints
# ============================================================================

set sdc $::env(HANDOFF_SDC)

# With the flow's constraints, each port's worst setup path is also marked
# as bounded by a path delay or timed by an ordinary check. The slacks are
# read first, because a search through a port leaves its filter on them.
proc write_slacks {channel {classify 0}} {
    set ports [get_ports *]
    set rows {}
    foreach port $ports {
        lappend rows [list slack [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    # A clock port's slack is that of the paths its clock launches.
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] $clock
        }
    }
    set marked {}
    foreach row $rows port $ports {
        set kind -
        if {$classify} {
            set kind check
            set through [list -through $port]
            if {[dict exists $sources [lindex $row 1]]} {
                set through [list -from [dict get $sources [lindex $row 1]]]
            }
            set ends [find_timing_paths {*}$through -path_delay max -group_path_count 1]
            if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
                set kind bound
            }
        }
        lappend marked [linsert $row end $kind]
    }
    foreach row [lsort -index 1 $marked] {
        puts $channel [join $row \t]
    }
}

# The flow's constraints, read as sign-off reads them, give each clock's
# reference register and its early and late arrival at this corner.
if {$step eq "measure"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set channel [open $::env(HANDOFF_RESULT) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set clock [lindex [split $key ,] 0]
        set pin $::clock_arrival::chosen($key)
        set vertex [lindex [$pin vertices] 0]
        # The mean runs the timing update, which the arrivals below need.
        set mean [format %.6f [mean_clock_arrival $clock]]
        set arrival {}
        foreach side {min max} {
            set times [::clock_arrival::edges $vertex rise $side]
            if {![dict exists $times [list $clock $corner rise]]} {
                error "HANDOFF: no rising $clock arrival at [get_full_name $pin]"
            }
            lappend arrival [format %.6f [expr {[dict get $times [list $clock $corner rise]] * 1e9}]]
        }
        puts $channel [join [list reference $clock [get_full_name $pin] {*}$arrival $mean] \t]
    }
    write_slacks $channel 1
    close $channel
    puts "HANDOFF: $level $corner [file tail $sdc] measured"
    exit
}

# The written constraints, alone, for the same slacks
if {$step eq "check"} {
    read_sdc $sdc
    set channel [open $::env(HANDOFF_RESULT) w]
    write_slacks $channel
    close $channel
    puts "HANDOFF: $level $corner [file tail $sdc] timed"
    exit
}

# ============================================================================
# Timing model
# ============================================================================

# The constraints carry no driving cell, which write_timing_model would
# otherwise count into every arc.
if {$step eq "model"} {
    read_sdc $sdc
    write_timing_model -library_name ${level}_$corner -cell_name $level $package/${level}_$corner.lib
    puts "HANDOFF: wrote $package/${level}_$corner.lib"
    exit
}

error "HANDOFF: unknown step $step"
