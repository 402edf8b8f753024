# ============================================================================
# frozen_check.tcl
# Ports, pins, outline and clock nets of two top databases
# ============================================================================
#
# Stands in for sign-off's frozen check of the mend stage, which stops on
# the start database's empty special wires. Writes one line per port, per
# outline and per clock net of each database and fails on any difference.
# Reads FROZEN_START, FROZEN_FINAL and FROZEN_OUT from the environment.

proc describe {path out} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set lines {}

    # Outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    lappend lines "outline die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    lappend lines "outline core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

    # Ports and pin shapes
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        lappend lines "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort $shapes]"
    }

    # Clock nets with their cells and places
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        incr clocks
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend terms "port [$bterm getName]"
        }
        lappend lines "clock [$net getName] [lsort $terms]"
    }
    if {$clocks == 0} {
        error "frozen: $path has no clock net"
    }
    set channel [open $out w]
    puts $channel [join [lsort $lines] \n]
    close $channel
    odb::dbDatabase_destroy $db
    return [llength $lines]
}

file mkdir $::env(FROZEN_OUT)
set start_lines [describe $::env(FROZEN_START) $::env(FROZEN_OUT)/start.txt]
set final_lines [describe $::env(FROZEN_FINAL) $::env(FROZEN_OUT)/final.txt]
puts "frozen: start $start_lines lines, final $final_lines lines"
if {[catch {exec diff $::env(FROZEN_OUT)/start.txt $::env(FROZEN_OUT)/final.txt} differences]} {
    set count [llength [split $differences \n]]
    puts [join [lrange [split $differences \n] 0 19] \n]
    puts "frozen: FAIL, $count lines of difference between $::env(FROZEN_START) and $::env(FROZEN_FINAL)"
    exit 1
}
puts "frozen: PASS, ports, pin shapes, outline and clock nets equal"
