# ============================================================================
# clock_reference.tcl
# Partition registers against the top's own, mean arrival
# ============================================================================

set root    [file dirname [file dirname [file normalize [info script]]]]
set bar_ps  $::env(REF_BAR_PS)
set report  $::env(REF_REPORT)
set summary $::env(REF_SUMMARY)

proc finish {verdict text} {
    set channel [open $::summary w]
    puts $channel [format "%-8s %-5s %s" vbf_top $verdict $text]
    close $channel
    puts "REF: $verdict $text"
    if {$verdict ne "PASS"} {
        exit 1
    }
}

# Inputs
foreach {what path} [list database $::env(REF_DB) SPEF $::env(REF_SPEF) \
                         "partition views" $::env(ABSTRACT_DIR)/vbf_partition_slow.arrival] {
    if {$path eq "" || ![file isfile $path]} {
        finish FAIL "$what $path is missing"
    }
}

source $root/flow/pnr/common.tcl
source $root/flow/pnr/balance.tcl
read_views {slow fast}
read_db $::env(REF_DB)
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# The nominal SPEF at each corner, its capacitance scaled as sign-off
# scales it (1.12 slow, 0.88 fast)
set channel [open $::env(REF_SPEF) r]
set spef [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $spef]} {
    finish FAIL "$::env(REF_SPEF) has no '*C_UNIT 1 PF' line to scale"
}
foreach {corner factor} {slow 1.12 fast 0.88} {
    set file [file dirname $report]/$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $factor PF"]
    close $channel
    read_spef -corner $corner $file
}

# Offsets
set channel [open $report w]
puts $channel [format "%-10s %-11s %10s %10s" partition clock "slow (ns)" "fast (ns)"]
set worst 0.0
set where ""
set count 0
foreach inst [block_insts] {
    if {[[$inst getMaster] getName] ne "vbf_partition"} {
        continue
    }
    foreach clock {clk_core clk_ingest} {
        set tables [dict create]
        foreach corner {slow fast} {
            dict set tables $corner [partition_mean_arrival $clock $corner]
        }
        set offsets [partition_clock_offsets [get_pins [$inst getName]/$clock] $clock $tables]
        puts $channel [format "%-10s %-11s %+10.3f %+10.3f" [$inst getName] $clock \
            [dict get $offsets slow] [dict get $offsets fast]]
        foreach {corner offset} $offsets {
            if {abs($offset) > $worst} {
                set worst [expr {abs($offset)}]
                set where "[$inst getName] $clock $corner"
            }
        }
        incr count
    }
}
close $channel

if {$count != 8} {
    finish FAIL "$count partition clock pins found, where there are 8"
}
set text [format "worst offset %.1f ps (%s), bar %s ps" [expr {$worst * 1000}] $where $bar_ps]
if {$worst * 1000 > $bar_ps} {
    finish FAIL $text
}
finish PASS $text
