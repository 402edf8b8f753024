# ============================================================================
# eco_trim.tcl
# The last violations of the top, mended on its routed database
# ============================================================================
#
# Reads the clock trim's database (clocks, after the second ECO round),
# its wires extracted in a session of their own and scaled to each corner
# as sign-off scales them, and mends what is left, the paths whose clocks
# the clock trim moved among them, by changes that need no new wire
# estimate:
#
# - each driver of a pin over its slew or capacitance limit is resized to
#   the x8 buffer if it is a smaller buffer, and otherwise gets an x8
#   buffer at its output, which then drives the net's wire;
# - each driver over the fanout limit (antenna diodes aside, as sign-off
#   counts) hands its farthest loads to an x4 buffer;
# - setup is repaired by sizing and pin swaps alone, so that no new net is
#   timed without wires;
# - hold endpoints under a margin get a delay cell each.
#
# Repair on the SPEF's wires times every new net with no wire at all: in
# eco2's third attempt repair_design put x1 wire buffers on long port nets
# that the reroute then loaded with 0.33 pF, and a repair on placement
# estimates (eco2) missed nets whose routes go round the partitions and
# macros (u_seed_engine/u_table_port/_422_ at 0.281 pF, 4.18 ns of slew).
#
# Only the nets on changed cells lose their wires and are routed again
# (incremental global and detailed routing, eco_reroute.tcl); the session
# extracts nothing before routing, since extraction orders the wires into
# paths that the detailed router could not read back (DRT-1010, hold-2).

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/eco_reroute.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_stage $source
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_max_fanout 8 [current_design]

extract_apart $source $target
puts "PNR: $target before: [slack_line]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Pins over their limits, by kind, from report_check_types. Each line of a
# section reads PIN LIMIT VALUE SLACK (VIOLATED), the slack left out on
# some fanout lines; a line of any other form stops the stage.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set found [dict create slew {} capacitance {} fanout {}]
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            continue
        }
        # The fanout section can leave the slack column empty
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)(\s+\S+)?\s+\(VIOLATED\)$} $line -> pin]} {
            if {$kind eq ""} {
                error "PNR: violator before any section: $line"
            }
            dict lappend found $kind $pin
            continue
        }
        # Corner headers and the like carry no pin
        if {[string match "Corner:*" $line] || [string match "*Limit*" $line]} {
            continue
        }
        error "PNR: report_check_types line not understood: $line"
    }
    return $found
}

# A pin by the name that the report prints: its cell is matched literally,
# and the pin among the cell's by its full name (a macro's bus pins match
# no escaped pattern).
proc literal {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_pin {name} {
    set cut [string last / $name]
    set cell [get_cells -quiet [literal [string range $name 0 [expr {$cut - 1}]]]]
    if {[llength $cell] != 1} {
        error "PNR: no single cell for pin $name"
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_full_name $pin] eq $name} {
            return $pin
        }
    }
    error "PNR: pin $name not found"
}

proc driver_of {pin_name} {
    set pin [find_pin $pin_name]
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return $drivers
}

set before [cell_snapshot]
remove_fillers
set_top_routing_capacity
global_route -start_incremental

set buffer_x8 [[ord::get_db] findMaster sg13g2_buf_8]
set start [clock seconds]
set violators [electrical_violators]
puts "PNR: $target over the limits: [llength [dict get $violators slew]] slew,\
    [llength [dict get $violators capacitance]] capacitance, [llength [dict get $violators fanout]] fanout pins"
set drivers [dict create]
foreach kind {slew capacitance} {
    foreach pin [dict get $violators $kind] {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            puts "PNR: $target no single driver for $pin, left"
            continue
        }
        dict set drivers [get_full_name $driver] 1
    }
}
set resized 0
set buffered 0
foreach name [dict keys $drivers] {
    set pin [find_pin $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
        $inst swapMaster $buffer_x8
        incr resized
    } else {
        # At the driving pin: a macro's or partition's pin lies far from
        # its origin
        set net [get_nets -of_objects $pin]
        if {[[$inst getMaster] isBlock]} {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        } else {
            lassign [$inst getLocation] x y
        }
        insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] \
            -buffer_name ${target}_drive_$buffered -net_name ${target}_drive_net_$buffered
        incr buffered
    }
}
puts "PNR: $target slew and capacitance: $resized buffers resized to x8, $buffered x8 buffers added"

set split 0
foreach pin [dict get $violators fanout] {
    set driver [driver_of $pin]
    set net [get_nets -of_objects $driver]
    # Antenna diodes count as loads in the report but not at sign-off, and
    # stay on the net that they protect.
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
            lappend loads $load
        }
    }
    set excess [expr {[llength $loads] - 7}]
    if {$excess <= 0} {
        continue
    }
    if {$excess > 7} {
        error "PNR: [get_full_name $driver] drives [llength $loads] loads, more than one buffer takes"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set far [lsort -decreasing -real -index 1 [lmap load $loads {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        lassign [$inst getLocation] lx ly
        list $load [expr {abs($lx - $dx) + abs($ly - $dy)}]
    }]]
    set moved [lmap item [lrange $far 0 $excess] {lindex $item 0}]
    insert_buffer -load_pins $moved -buffer_cell sg13g2_buf_4 \
        -buffer_name ${target}_fanout_$split -net_name ${target}_fanout_net_$split
    incr split
}
puts "PNR: $target fanout: $split drivers split"

# Setup by sizing and pin swaps alone. The margin covers the budget
# reference: this session holds two corners, and the constraints' reference
# register (the one nearest the clock's mean arrival) then differs from the
# one that sign-off picks with one corner loaded. On final-19 sign-off
# counted partial_tvalid's budget from a register clocked 0.042 ns later
# than this stage's, and read -0.014 ns where the stage read +0.029 ns;
# rerouting the changed nets took another 0.030 ns (trim-5).
repair_timing -setup -setup_margin 0.12 -repair_tns 100 -max_utilization 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
puts "PNR: $target after setup repair: [slack_line]"
puts "PNR: [mend_hold 0.03 0.3 ${target}_mend_] hold endpoints mended with a delay cell"
puts "PNR: $target after repair: [slack_line]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "PNR: $target repair took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Route
# ============================================================================

lassign [reroute_changed $before $target] added area antenna_nets

# ============================================================================
# Report
# ============================================================================

# Read on the database as written, extracted apart
extract_apart $target ${target}_after
puts "PNR: $target after: [slack_line]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set metrics [open $report_dir/$target.txt w]
puts $metrics [slack_line]
puts $metrics "new cells $added, [format %.1f $area] um2"
puts $metrics "antenna nets $antenna_nets"
close $metrics
