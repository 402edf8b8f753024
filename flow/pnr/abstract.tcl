# ============================================================================
# abstract.tcl
# Partition LEF and one Liberty view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

# Each session loads exactly one corner: with two loaded, every view gets the
# slow clock-to-output and the top cannot see hold.
set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)
# ABSTRACT_ODB names sign-off's copy of the layout, whose flat names its
# parasitics use, for the check of the views; the flow leaves it unset.
read_views $corner
read_db [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "$pnr_dir/$stage.odb"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# The top drives every pin with its own cells, so the views are written from
# the constraints without their driving cells, which write_timing_model
# would count into every arc. A later set_drive 0 does not replace a driving
# cell: the views of final-10 counted the buf_2 at each clock port into the
# clock arcs, and the partitions' registers were clocked 0.37 ns earlier in
# the flat design than those views stated at the slow corner.
set channel [open $::env(SDC_FUNC) r]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $constraints "" constraints] == 0} {
    error "PNR: $::env(SDC_FUNC) sets no driving cell to leave out"
}
set undriven $abstract_dir/vbf_partition_$corner.undriven.sdc
set channel [open $undriven w]
puts -nonewline $channel $constraints
close $channel
read_sdc $undriven
source $::platform/setRC.tcl
set_clock_latency -source 0 [all_clocks]
if {$stage eq "place"} {
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    set_propagated_clock [all_clocks]

    # Each corner's view reads that corner's parasitics as sign-off derives
    # them: the nominal extraction with its capacitance scaled by 1.12 at
    # the slow corner and 0.88 at the fast one, through the SPEF's unit.
    # ABSTRACT_SPEF names other parasitics for a probe; the flow leaves it unset.
    if {[info exists ::env(ABSTRACT_SPEF)]} {
        set spef $::env(ABSTRACT_SPEF)
    } else {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set channel [open $pnr_dir/final.spef r]
        set text [read $channel]
        close $channel
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
            error "PNR: final.spef has no single '*C_UNIT 1 PF' line to scale"
        }
        set spef $abstract_dir/vbf_partition_$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel $text
        close $channel
        unset text
    }
    # Sign-off writes a flat layout's names with '|' as the divider.
    set channel [open $spef r]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
        error "PNR: $spef has no DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

write_timing_model -library_name vbf_partition_$corner -cell_name vbf_partition \
    $abstract_dir/vbf_partition_$corner.lib
puts "PNR: wrote $abstract_dir/vbf_partition_$corner.lib"

# Mean clock arrival over the registers of each clock, counted from the
# clock pin as the budgets count it, at several input slews, for the top's
# tree to balance the partitions against its own registers. The top's tree
# reaches the pins with 0.25 to 0.45 ns of slew at the slow corner.
set channel [open $abstract_dir/vbf_partition_$corner.arrival w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "%-12s" $name]
    foreach slew {0.0 0.2 0.4 0.8} {
        set_input_transition $slew [get_ports $name]
        append line [format "  %.1f %8.4f" $slew [mean_clock_arrival $name]]
    }
    set_input_transition 0.0 [get_ports $name]
    puts $channel $line
}
close $channel

# The only TopMetal1 shapes are the supply stripes, which are pins.  Their
# blanket obstruction is dropped so that the top can draw its stripes on them.
# Every other obstruction stands as written, and must lie inside the outline.
if {$corner eq "slow"} {
    set lef $abstract_dir/vbf_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] left bottom right top

    set channel [open $lef r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set skip 0
    set in_obs 0
    set outside 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && $word eq "LAYER"} {
            set skip [expr {[lindex $line 1] eq "TopMetal1"}]
        } elseif {$word eq "RECT"} {
            lassign [lrange $line 1 4] x0 y0 x1 y1
            if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
                puts "PNR: outside the outline: $line"
                incr outside
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    if {$outside > 0} {
        error "PNR: $outside abstract shapes lie outside the outline"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "PNR: wrote $lef"
}
