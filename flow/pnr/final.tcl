# ============================================================================
# final.tcl
# Extraction, final timing, GDS and its metal fill
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage patch
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ============================================================================
# Supply connections
# ============================================================================

global_connect

# An empty special wire goes into the DEF as a bare '+ ROUTED', after which
# KLayout's reader left out the wires that followed it: the top's grid
# stages left four, and every TopMetal1 stripe of the top was missing from
# its GDS (96 pieces, with VDD and VSS in three pieces each at LVS; scratch
# sign-off of eco-2). They are dropped before the DEF is written.
set empty 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        if {[llength [$swire getWires]] == 0} {
            odb::dbSWire_destroy $swire
            incr empty
        }
    }
}
puts "PNR: $empty empty special wires dropped"
proc write_final {} {
    write_stage final
    write_def $::pnr_dir/final.def
    write_verilog $::pnr_dir/final.v
}

# Extraction took every RECT patch of the router's out of the top's wires
# (72,462 in patch.odb, none in final.odb, final-14), and sign-off found
# 9,860 pieces under the minimum area on Metal2 to Metal4. The top is
# therefore written before extraction. The partition's patches, written by
# the patch stage, stand through it (44,854 before and after, final-10).
if {$level eq "vbf_top"} {
    write_final
}

# ============================================================================
# Extraction and timing
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef

sta::redirect_file_begin $report_dir/final.timing.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
sta::redirect_file_end
puts "PNR: final: setup [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns, hold tns [format %.3f [sta::total_negative_slack -min]] ns"
report_design_area

if {$level ne "vbf_top"} {
    write_final
}

# ============================================================================
# GDS
# ============================================================================

# The technology file names every LEF by absolute path, since KLayout reads
# relative ones from the DEF's folder and drops the vias without an error.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macro_names {
    lappend lefs [view_file lef $macro.lef]
    lappend gds_files [view_file gds $macro.gds]
}
if {$level eq "vbf_top"} {
    lappend lefs $::env(ABSTRACT_DIR)/vbf_partition.lef
    lappend gds_files $::env(PARTITION_GDS)
}

set channel [open $platform/sg13g2.lyt r]
set tech [read $channel]
close $channel
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set lyt $pnr_dir/klayout.lyt
set channel [open $lyt w]
puts -nonewline $channel $tech
close $channel

# BITKIT cells of the SRAMs are empty in the kit's own GDS, which the merge
# would count as missing: eight of the dual-port SRAM in the partition, and
# four more of the top's single-port table.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_[12]P_BITKIT_.*}
set start [clock seconds]
exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$pnr_dir/final.def \
    -rd "in_files=[join $gds_files { }]" \
    -rd seal_file= \
    -rd out_file=$pnr_dir/final.gds \
    -rd tech_file=$lyt \
    -rd layer_map=$platform/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "PNR: GDS took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Metal fill
# ============================================================================

# Fill keeps out of a block's outline on every layer that the block
# obstructs (the SRAMs on Metal1 to Metal4, a partition in the top on Metal1
# to Metal5), where the block's own metal and fill stand.
set fill_blockages $pnr_dir/fill_blockages.txt
set channel [open $fill_blockages w]
foreach inst [block_insts] {
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {![$obstruction isVia]} {
            lappend layers [[$obstruction getTechLayer] getName]
        }
    }
    set box [$inst getBBox]
    foreach layer [lsort -unique $layers] {
        puts $channel "$layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
close $channel

set start [clock seconds]
set die [$block getDieArea]
exec klayout -b -r [file dirname [info script]]/metal_fill.py \
    -rd gds=$pnr_dir/final.gds \
    -rd "die=[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]" \
    -rd blockages=$fill_blockages >@ stdout 2>@ stderr
puts "PNR: fill took [expr {[clock seconds] - $start}] s"

save_image -width 2000 $report_dir/final.png
