# ============================================================================
# eco_procs.tcl
# Port buffers, macro-output buffers, chain heads, the partition's full
# reroute and hold mending, shared by the ECO stages
# ============================================================================

# Gives each signal port but the clocks a buffer of its own, unless its net
# meets only cells whose master matches 'exempt'. Buffers and their nets are
# named PREFIX buffer_N and PREFIX net_N: without names of its own,
# insert_buffer crashed (signal 11 in dbBlock::makeNewInstName). Returns the
# ports that got a buffer.
proc buffer_ports {exempt prefix} {
    set added {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match clk_* $name]} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp $exempt [[[$iterm getInst] getMaster] getName]]} {
                incr logic
            }
        }
        if {$logic == 0} {
            continue
        }
        set names [list -buffer_name ${prefix}buffer_[llength $added] -net_name ${prefix}net_[llength $added]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 {*}$names
        } else {
            insert_buffer -load_pins [get_ports [list $name]] -buffer_cell sg13g2_buf_2 {*}$names
        }
        lappend added $name
    }
    return $added
}

# Every signal net loses its wires, and a global route gives each a fresh
# guide for the detailed router, which is left what overflow remains after
# 50 congestion iterations. Returns the nets cleared.
proc route_afresh {report} {
    set rebuilt 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rebuilt
    }
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report
    return $rebuilt
}

# Every instance pin whose hold slack stays under 'margin' after
# repair_timing -hold, and whose setup slack is at least 'room', gets a
# delay cell of its own before it, named PREFIX delay_N on net PREFIX net_N.
# repair_timing -hold leaves a few endpoints under its margin in every
# round (RSZ-0064). Returns the count.
proc mend_hold {margin room prefix} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name $pin]
        if {[dict exists $pins $name]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $room} {
            puts "PNR: hold at $name left, with [format %.3f $setup] ns of setup"
            continue
        }
        dict set pins $name $pin
    }
    set count 0
    foreach name [dict keys $pins] {
        insert_buffer -load_pins [list [dict get $pins $name]] -buffer_cell sg13g2_dlygate4sd3_1 \
            -buffer_name ${prefix}delay_$count -net_name ${prefix}net_$count
        incr count
    }
    return $count
}

# An SRAM output whose capture flop stands far from the macro drove up to
# 67.63 fF against its limit of 64 at sign-off (B_DOUT, 247 um, final-6),
# while the estimates that repair reads stayed under it. Each macro output
# with a load more than 150 um away gets a buffer at the pin, named PREFIX
# buffer_N on net PREFIX net_N.
proc buffer_far_macro_outputs {{prefix macro_out_}} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set far 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                lassign [[$load getInst] getLocation] load_x load_y
                set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
            }
            if {$far <= [dbu 150.0]} {
                continue
            }
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
                -location [list [um $x] [um $y]] -buffer_name ${prefix}buffer_$added -net_name ${prefix}net_$added
            incr added
        }
    }
    puts "PNR: $added macro outputs buffered at the pin"
}

# The first flop of each chain is found from its scan input through the
# buffers and delay cells that repair put on the way.
proc chain_heads {} {
    set heads {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend heads [$inst getName]
                } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w*)$} $cell]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
    return $heads
}

# Hold in shift mode: the shift constraints are read, hold is repaired with
# a margin of 0.05 ns, and each chain's first flop gets a delay cell of its
# own before its scan input. The shift constraints stay in the session.
proc repair_shift_hold {} {
    read_sdc $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin 0.05 -max_utilization 100
    set delayed 0
    foreach head [chain_heads] {
        insert_buffer -load_pins [get_pins -of_objects [get_cells $head] -filter "lib_pin_name == SCD"] \
            -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name scan_in_delay_$delayed -net_name scan_in_delayed_$delayed
        incr delayed
    }
    puts "PNR: $delayed delay cells before the first flops of the chains"
}

# Extraction with the flow's nominal rules, through a SPEF file named
# NAME.spef: extraction alone left the timer on its earlier parasitics
# (partition final-4), so the values are read back from the file.
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::pnr_dir/$name.spef
    read_spef $::pnr_dir/$name.spef
}

# Extraction of a stage's database in an OpenROAD session of its own, so
# that the wires of the session that repairs stay as the router wrote them.
# Extraction orders each net's wires into one path, which drops the
# router's RECT patches (final-14 lost all 72,462), and a detailed route of
# the top after an extraction in its session could not read back the wires
# of 17 port and partition-pin nets (DRT-1010, hold-2). The nominal SPEF is
# read at the slow corner with 12% more capacitance and at the fast corner
# with 12% less, the spread between the kit's rules and nominal that
# sign-off times with, through the SPEF's capacitance unit.
proc extract_apart {stage name} {
    set script $::pnr_dir/$name.extract.tcl
    set channel [open $script w]
    puts $channel "read_db $::pnr_dir/$stage.odb"
    puts $channel "define_process_corner -ext_model_index 0 nominal"
    puts $channel "extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules"
    puts $channel "write_spef $::pnr_dir/$name.spef"
    close $channel
    exec openroad -no_init -exit -threads $::threads $script >& $::pnr_dir/logs/$name.extract.log
    set channel [open $::pnr_dir/$name.spef r]
    set spef [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 PF$} $spef]} {
        error "PNR: $name.spef has no '*C_UNIT 1 PF' line to scale"
    }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set file $::pnr_dir/$name.$corner.spef
        set channel [open $file w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $factor PF"]
        close $channel
        read_spef -corner $corner $file
    }
}

proc slack_line {} {
    return "setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
        hold [format %.3f [sta::worst_slack -min]] ns, hold tns [format %.3f [sta::total_negative_slack -min]] ns"
}

# Each SRAM input left within 0.1 ns of hold, with a nanosecond of setup to
# spare, gets a delay cell before it, named PREFIX delay_N on net PREFIX
# net_N. Returns the count.
proc delay_macro_inputs {prefix} {
    set delayed 0
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold eq "INF" || $hold >= 0.10 || [get_property $pin slack_max] < 1.0} {
            continue
        }
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_dlygate4sd3_1 \
            -buffer_name ${prefix}delay_$delayed -net_name ${prefix}net_$delayed
        incr delayed
    }
    return $delayed
}
