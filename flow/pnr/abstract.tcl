# ============================================================================
# abstract.tcl
# Partition LEF and one Liberty view per session
# ============================================================================

source [file dirname [info script]]/common.tcl

# Each session loads exactly one corner: with two loaded, every view gets the
# slow clock-to-output and the top cannot see hold.
set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_STAGE)
read_stage $stage $corner
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_constraints
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

# The top adds its own drivers, so the view carries no driving cell, which
# write_timing_model would otherwise count into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
if {$stage eq "place"} {
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    # ABSTRACT_SPEF names other parasitics for a probe; the flow leaves it unset.
    if {[info exists ::env(ABSTRACT_SPEF)]} {
        read_spef $::env(ABSTRACT_SPEF)
    } else {
        read_spef $pnr_dir/final.spef
    }
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

write_timing_model -library_name vbf_partition_$corner -cell_name vbf_partition \
    $abstract_dir/vbf_partition_$corner.lib
puts "PNR: wrote $abstract_dir/vbf_partition_$corner.lib"

# The only TopMetal1 shapes are the supply stripes, which are pins.  Their
# blanket obstruction is dropped so that the top can draw its stripes on them.
#
# The blanket obstructions reach 0.63 um past the outline and bury the pins,
# and the top's detailed router found no access point on the east
# partitions' clock pins (DRT-0073), so they are clipped to the outline.
if {$corner eq "slow"} {
    set lef $abstract_dir/vbf_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

    set channel [open $lef r]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set skip 0
    set in_obs 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && $word eq "LAYER"} {
            set skip [expr {[lindex $line 1] eq "TopMetal1"}]
        } elseif {$in_obs && $word eq "RECT"} {
            lassign [lrange $line 1 4] x0 y0 x1 y1
            lassign $outline left bottom right top
            set line [format "     RECT  %s %s %s %s ;" [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "PNR: wrote $lef"
}
