# ============================================================================
# common.tcl
# Shared settings and library loading for the PnR stages
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

set level       $::env(PNR_LEVEL)
set pnr_dir     $::env(PNR_DIR)
set report_dir  $pnr_dir/reports
set platform    $::env(PLATFORM_DIR)
set sram_dir    $::env(SRAM_DIR)
file mkdir $report_dir

# Runs repeat exactly only at a fixed thread count.
set threads     [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
set_thread_count $threads

# Placement grid and routing pitches (tracks 0.48 x 0.42 on Metal1 to Metal5)
set site_width          0.48
set row_height          3.78
set vertical_pitch      0.48
set horizontal_pitch    0.42
set macro_halo          10.0
set utilization_target  0.52

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set macro_names {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# The platform copy may or may not carry the SRAMs, so the kit's own views are the fallback.
proc view_file {subdir name} {
    foreach dir [list $::platform/$subdir $::sram_dir/$subdir] {
        if {[file exists $dir/$name]} {
            return $dir/$name
        }
    }
    error "PNR: $name not found under $::platform/$subdir or $::sram_dir/$subdir"
}

proc read_views {{corners {slow fast}}} {
    global level platform macro_names
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macro_names {
        read_lef [view_file lef $macro.lef]
    }
    if {$level eq "vbf_top"} {
        read_lef $::env(ABSTRACT_DIR)/vbf_partition.lef
    }

    set cell_corner(slow)  slow_1p08V_125C
    set cell_corner(typ)   typ_1p20V_25C
    set cell_corner(fast)  fast_1p32V_m40C
    set sram_corner(slow)  slow_1p08V_125C
    set sram_corner(typ)   typ_1p20V_25C
    set sram_corner(fast)  fast_1p32V_m55C

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
        foreach macro $macro_names {
            read_liberty -corner $corner [view_file lib ${macro}_$sram_corner($corner).lib]
        }
        if {$level eq "vbf_top"} {
            read_liberty -corner $corner $::env(ABSTRACT_DIR)/vbf_partition_$corner.lib
        }
    }
}

proc read_stage {stage {corners {slow fast}}} {
    read_views $corners
    read_db $::pnr_dir/$stage.odb
}

proc load_constraints {} {
    read_sdc $::env(SDC_FUNC)
    source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Routing layers and tracks
# ----------------------------------------------------------------------------

proc set_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch $::vertical_pitch \
            -y_offset 0 -y_pitch $::horizontal_pitch
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
}

proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2-Metal5 0.3
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc write_stage {stage} {
    write_db $::pnr_dir/$stage.odb
    puts "PNR: wrote $::pnr_dir/$stage.odb"
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------

# Regions follow the placed blocks, so the floorplan and placement stages set
# the same constraints.  Returns side, region and pin names for each edge.
proc constrain_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set halo [dbu $::macro_halo]
    set pitch [dbu $::vertical_pitch]
    set signal_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_pins [$bterm getName]
        }
    }

    if {$::level eq "vbf_partition"} {
        set left [$die xMin]
        set right [$die xMax]
        foreach inst [block_insts] {
            set box [$inst getBBox]
            if {[$box yMin] != [$die yMin]} {
                continue
            }
            if {[$box xMin] == [$die xMin]} {
                set left [expr {max($left, [$box xMax] + $halo)}]
            } else {
                set right [expr {min($right, [$box xMin] - $halo)}]
            }
        }
        set left  [expr {(($left + $pitch - 1) / $pitch) * $pitch}]
        set right [expr {($right / $pitch) * $pitch}]
        set region bottom:[um $left]-[um $right]
        set_io_pin_constraint -pin_names $signal_pins -region $region
        return [list south $region $signal_pins]
    }

    set spine_low [$die yMax]
    set spine_high [$die yMin]
    set channel_low [$die xMax]
    set channel_high [$die xMin]
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] ne "vbf_partition"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == [$die yMin]} {
            set spine_low [expr {min($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {max($spine_high, [$box yMin])}]
        }
        if {[$box xMin] == [$die xMin]} {
            set channel_low [expr {min($channel_low, [$box xMax])}]
        } else {
            set channel_high [expr {max($channel_high, [$box xMin])}]
        }
    }
    # Pins keep the halo's distance from the partitions, whose obstructions
    # reach slightly past their outlines.
    set spine [um [expr {$spine_low + $halo}]]-[um [expr {$spine_high - $halo}]]
    set mouth [um [expr {$channel_low + $halo}]]-[um [expr {$channel_high - $halo}]]
    set sides [list \
        west  left:$spine  {ingest_* raw_in_* clk_ingest rst_ingest_n scan_in* scan_en test_mode} \
        east  right:$spine {voxel_* partial_* raw_out_* scan_out*} \
        north top:$mouth   {apb_* irq clk_apb clk_core rst_core_n rst_apb_n}]

    set result {}
    set claimed {}
    foreach {side region patterns} $sides {
        set names {}
        foreach name $signal_pins {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region $region
        lappend claimed {*}$names
        lappend result $side $region $names
    }
    foreach name $signal_pins {
        if {$name ni $claimed} {
            error "PNR: top port $name belongs to no interface edge"
        }
    }
    return $result
}

# The 86 north pins of the top fill the channel mouth only at one track apart.
# The partition's pins are spread apart over the whole edge between its
# banks, since packed at one track they crowded its east end and overflowed
# global routing there.
#
# Once the grid exists, pins keep clear of the TopMetal1 stripes, whose via
# stacks down to the Metal1 rails at the edge shorted Metal2 pins placed
# under them: the partition's south edge, and the top's channel mouth on the
# north edge. Three tracks apart, the partition's pins still fit between the
# stripes.
proc place_io {} {
    set block [ord::get_db_block]
    if {$::level eq "vbf_partition"} {
        set spacing 3
        set edge bottom
    } else {
        set spacing 1
        set edge top
    }
    set margin [dbu 1.0]
    set exclude {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
                    continue
                }
                lappend exclude -exclude \
                    $edge:[um [expr {[$sbox xMin] - $margin}]]-[um [expr {[$sbox xMax] + $margin}]]
            }
        }
    }
    puts "PNR: [expr {[llength $exclude] / 2}] pin exclusions under TopMetal1 stripes on the $edge edge"
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance $spacing -min_distance_in_tracks \
        {*}$exclude
}

# ----------------------------------------------------------------------------
# Global-route capacity of the top
# ----------------------------------------------------------------------------

# The spine carries long east-west buses (seed, raw capture, sums) on Metal3
# and Metal5, and with Metal3 cut by half it overflowed 65,347 times. Full
# capacity in the north channel and its mouth (region adjustments) made the
# totals meaningless and raised the overflow from 303 to 1,952.
proc set_top_routing_capacity {} {
    set_global_routing_layer_adjustment Metal2 0.50
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.10
}
