source flow/mer_top/floorplan.tcl
source flow/lib/spare_mix.tcl
source flow/mer8_top/spares.tcl

# outline: as the four-channel top's, with the strip above the partitions at least as high as the
# report buffers and the horizontal tracks that the nets crossing under them need
proc block_outline {} {
    set strip_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::block_hardened} {
            set strip_area [expr {$strip_area + [master_area $master]}]
        }
    }
    set strip_area [expr {$strip_area / $::floorplan_utilization}]

    set partition [lindex [partitions] 0]
    set partition_width [microns [[$partition getMaster] getWidth]]
    set partition_height [microns [[$partition getMaster] getHeight]]
    set count [llength [partitions]]
    set row_width [expr {$count * $partition_width + ($count - 1) * [channel_width]}]

    set buffer_height [microns [[[lindex [memories] 0] getMaster] getHeight]]
    set crossings [tcl::mathfunc::max [buffer_crossings 0] [buffer_crossings 1]]
    set crossing_height [expr {$buffer_height + $crossings / [crossing_tracks_per_micron]}]

    lassign $::floorplan_core_margin margin_x margin_y
    set width [expr {$row_width + 2 * $::floorplan_partition_margin}]
    for {set step 0} {$step < 50} {incr step} {
        set cell_height [expr {$::floorplan_partition_margin + $strip_area / $width}]
        set height [expr {$partition_height + $::floorplan_partition_margin + max($cell_height, $crossing_height)}]
        set width [expr {max($width, $::floorplan_die_ratio * ($height + 2 * $margin_y) - 2 * $margin_x)}]
    }
    set width [snap_up $width [expr {2 * $::tech_site_width}]]
    set height [snap_up [expr {($width + 2 * $margin_x) / $::floorplan_die_ratio - 2 * $margin_y}] $::tech_row_height]
    set strip_height [expr {$height - $partition_height - $::floorplan_partition_margin}]

    set die_width [expr {$width + 2 * $margin_x}]
    set die_height [expr {$height + 2 * $margin_y}]
    utl::report [format "outline: strip %.0f um2 at %.0f%% needs %.2f um, %d nets crossing under a report buffer need %.2f um, the die ratio gives %.2f um" \
        $strip_area [expr {100 * $::floorplan_utilization}] $cell_height $crossings $crossing_height $strip_height]
    utl::report [format "outline: partitions %d of %.2f x %.2f um, die %.2f x %.2f um" \
        $count $partition_width $partition_height $die_width $die_height]
    initialize_floorplan -site $::tech_site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    make_block_tracks
}

# nets that pass the inner end of a report buffer: those joining the partitions, port registers and
# ring master on its outer side, and the buffer itself, to the rest of the top
proc buffer_crossings {index} {
    set outer [expr {$index == 0 ? {0 1} : {2 3}}]
    set patterns [list "*u_buffer$index/*"]
    foreach partition $outer {
        lappend patterns u_part$partition u_port$partition/*
    }
    lappend patterns [expr {$index == 0 ? "u_ring_master/*" : "u_sequencer/*"}]

    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set inside 0
        set outside 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                    break
                }
            }
            if {$matched} {
                incr inside
            } else {
                incr outside
            }
        }
        if {$inside && $outside} {
            incr count
        }
    }
    return $count
}

# horizontal tracks per um of strip height, after the global router's reserves
proc crossing_tracks_per_micron {} {
    set tracks 0.0
    foreach layer $::floorplan_crossing_layers {
        set pitch [lindex [dict get $::tech_tracks $layer] 3]
        set reserve [dict get $::route_layer_adjustments $layer]
        set tracks [expr {$tracks + (1 - $reserve) / $pitch}]
    }
    return $tracks
}

# partitions west to east along the south edge, as in the four-channel top, and the report
# buffers flush with the north edge at a fixed gap centred on the middle channel
proc block_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set bottom [expr {[microns [$core yMin]] + $::floorplan_partition_margin}]
    set top [microns [$core yMax]]
    set centre [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]

    set master [[lindex [partitions] 0] getMaster]
    set partition_width [microns [$master getWidth]]
    set count [llength [partitions]]
    set row_width [expr {$count * $partition_width + ($count - 1) * [channel_width]}]
    set x [snap_down [expr {$centre - $row_width / 2}] $::tech_site_width]
    foreach inst [partitions] {
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $partition_width + [channel_width]}]
    }

    set middle [expr {$count / 2}]
    set channel_centre [expr {([microns [[[lindex [partitions] [expr {$middle - 1}]] getBBox] xMax]] + \
        [microns [[[lindex [partitions] $middle] getBBox] xMin]]) / 2}]
    set buffers [lsort -dictionary -command compare_names [memories]]
    set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
    set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
    set y [expr {$top - $buffer_height}]
    place_macro -macro_name [[lindex $buffers 0] getName] \
        -location [list [snap_down [expr {$channel_centre - $::floorplan_buffer_gap / 2 - $buffer_width}] $::tech_site_width] $y] \
        -orientation R0 -exact
    place_macro -macro_name [[lindex $buffers 1] getName] \
        -location [list [snap_up [expr {$channel_centre + $::floorplan_buffer_gap / 2}] $::tech_site_width] $y] \
        -orientation MY -exact
    foreach inst $buffers {
        $inst setPlacementStatus FIRM
    }
    utl::report [format "report buffers: gap %.2f um, from x %.2f to %.2f um" \
        [microns [expr {[[[lindex $buffers 1] getBBox] xMin] - [[[lindex $buffers 0] getBBox] xMax]}]] \
        [microns [[[lindex $buffers 0] getBBox] xMax]] [microns [[[lindex $buffers 1] getBBox] xMin]]]

    # rows end 2 um short of each partition and 2.5 um short of each memory, as in the four-channel
    # top, for the rails and NW.b1 under the memories
    cut_rows -halo_width_x 2 -halo_width_y 2.5
}

# the strip above the partitions
proc strip_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set bottom [$core yMin]
    foreach inst [partitions] {
        set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
    return [list [$core xMin] $bottom [$core xMax] [$core yMax]]
}

# the span of a partition's north pins on the die
proc north_pin_span {inst} {
    set master [$inst getMaster]
    set origin [lindex [$inst getLocation] 0]
    set left [$master getWidth]
    set right 0
    foreach mterm [$master getMTerms] {
        set box [$mterm getBBox]
        if {[$mterm getSigType] ne "SIGNAL" || [$box yMax] < [$master getHeight] - 1000} continue
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    return [list [expr {$origin + $left}] [expr {$origin + $right}]]
}

proc region_members {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match */u_buffer* [$inst getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# regions of the strip, each as large as its cells need at the region density, since the global
# placer keeps every other cell out of a region as well
proc placement_regions {} {
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]
    lassign [strip_box] left bottom right top
    set clearance [expr {round($::floorplan_buffer_clearance * $dbu)}]
    set buffers [lsort -dictionary -command compare_names [memories]]

    # the global placer counts fixed area of the whole die inside each region, 29,850 um2 where the
    # die had 23,890 um2 of placement blockages (scratch run, where the sequencer's region came out
    # at 117% without it), so each region is given half as much again as the blockages besides
    # its own cells' area
    set blocked 0.0
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        set blocked [expr {$blocked + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
    }

    foreach {name patterns side} $::floorplan_regions {
        set members [region_members $patterns]
        if {![llength $members]} {
            error "region $name: no instance matches $patterns"
        }
        set area 0.0
        foreach inst $members {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
        set needed [expr {$area / $::floorplan_region_density + 1.5 * $blocked}]
        set width [expr {round($needed / [microns [expr {$top - $bottom}]] * $dbu)}]
        switch [lindex $side 0] {
            gap {
                set box [list [expr {[[[lindex $buffers 0] getBBox] xMax] + $clearance}] $bottom \
                    [expr {[[[lindex $buffers 1] getBBox] xMin] - $clearance}] $top]
            }
            east {
                set box [list [expr {$right - $width}] $bottom $right $top]
            }
            above {
                set partition [lindex [partitions] [lindex $side 1]]
                lassign [north_pin_span $partition] x1 x2
                foreach region [$db_block getRegions] {
                    foreach other [$region getBoundaries] {
                        if {[$other xMin] < $x2 && $x1 < [$other xMax]} {
                            if {$x1 + $x2 < [$other xMin] + [$other xMax]} {
                                set x2 [$other xMin]
                            } else {
                                set x1 [$other xMax]
                            }
                        }
                    }
                }
                set height [expr {round($needed / [microns [expr {$x2 - $x1}]] * $dbu)}]
                set box [list $x1 $bottom $x2 [expr {min($top, $bottom + $height)}]]
            }
        }
        set region [odb::dbRegion_create $db_block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
        lassign $box x1 y1 x2 y2
        utl::report [format "region %s: %d cells, %.0f um2, x %.2f to %.2f, y %.2f to %.2f um" $name [llength $members] \
            $area [microns $x1] [microns $x2] [microns $y1] [microns $y2]]
    }
}

# pins of the four-channel top, with the first partition's scan ports moved down beside its own
# scan pins: spread up to the strip, as there, the upper ones stood beside the blockage that keeps
# the strip west of that partition free, and with the partition pressed to the 15 um edge strip
# by the die's width the port buffer of scan_out[3] found no row within reach (DPL-0036)
rename block_pins four_channel_pins
proc block_pins {} {
    four_channel_pins
    set first [lindex [partitions] 0]
    set scan_top 0
    foreach mterm [[$first getMaster] getMTerms] {
        if {[string match scan_* [$mterm getName]]} {
            set scan_top [expr {max($scan_top, [[$mterm getBBox] yMax])}]
        }
    }
    spread_pins [concat [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]] west \
        [microns [[[ord::get_db_block] getCoreArea] yMin]] [microns [expr {[[$first getBBox] yMin] + $scan_top}]]
}

# keep-outs of the four-channel top, then the regions and the spare clusters
rename block_keepouts four_channel_keepouts
proc block_keepouts {} {
    four_channel_keepouts
    placement_regions
    spare_clusters
}

# spare clusters: release 1.2's mix at the centres of a grid over the strip, less those near a
# memory, a partition or a blockage; each cluster is placed, fixed and tied before global
# placement, and its registers are sinks of the core tree like any other register
proc spare_clusters {} {
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]
    set halo [expr {round($::spare_halo * $dbu)}]
    lassign [strip_box] left bottom right top
    set bottom [expr {$bottom + $halo}]

    set blocked {}
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    lassign $::spare_grid columns rows
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}]
            set y [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]
            set free 1
            foreach box $blocked {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set free 0
                }
            }
            if {$free} {
                spare_cluster $index $x $y
                incr index
            }
        }
    }
    if {!$index} {
        error "spares: no grid place lies outside the memories, partitions and blockages"
    }
    utl::report "spares: $index clusters of the mix in a $columns by $rows grid"
}

proc spare_cluster {index x y} {
    set db [ord::get_db]
    set db_block [ord::get_db_block]
    set prefix [format spare_c%02d $index]
    set clock [$db_block findNet clk_core]
    set low {}
    set high {}
    set cells {}
    foreach {kind master_name count} $::spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $db_block [$db findMaster $master_name] ${prefix}_$kind$copy]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin in $::spare_clock_pins} {
                    $iterm connect $clock
                } elseif {$pin in $::spare_high_pins} {
                    lappend high $iterm
                } else {
                    lappend low $iterm
                }
            }
        }
    }
    foreach {level pins} [list low $low high $high] {
        lassign [dict get {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}} $level] master_name output
        for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
            set name ${prefix}_tie$level[expr {$first / $::spare_tie_fanout}]
            set tie [odb::dbInst_create $db_block [$db findMaster $master_name] $name]
            lappend cells $tie
            set net [odb::dbNet_create $db_block ${name}_net]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
        }
    }
    place_cluster $cells $x $y
}

# a cluster's cells side by side from its place, in rows of at most 40 um upwards
proc place_cluster {cells x y} {
    set db_block [ord::get_db_block]
    set site [expr {round($::tech_site_width * [$db_block getDbUnitsPerMicron])}]
    set row_height [expr {round($::tech_row_height * [$db_block getDbUnitsPerMicron])}]
    set limit [expr {round(40 * [$db_block getDbUnitsPerMicron])}]
    set row [row_at $x $y]
    set origin [[$row getBBox] xMin]
    set start [expr {$origin + ($x - $origin) / $site * $site}]
    set cursor $start
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width - $start > $limit} {
            set row [row_at $x [expr {[[$row getBBox] yMin] + $row_height}]]
            set cursor $start
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $width}]
    }
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "spares: no row at [microns $x], [microns $y] um"
}

# the four-channel top's grid, then the spare clusters held: repair leaves their gates and ties
# alone, once the grid has joined their supplies, since global_connect passes over a don't-touch
# cell. A register under don't-touch would stop the tree builder (ODB-0370), so the registers stay
# free.
rename block_power_grid four_channel_power_grid
proc block_power_grid {} {
    four_channel_power_grid
    set registers [dict values $::scan_flop_map]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c* [$inst getName]] && [[$inst getMaster] getName] ni $registers} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_c* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# the regions hold their cells through global placement alone, which the scan chains follow in the
# same stage. The detailed placer keeps every cell that is not in a region's group out of the region,
# and the repair and port buffers of the cells inside are in no group: with the regions kept, it
# left 436 of them unplaced (DPL-0036, scratch run). They therefore go before the chains are
# stitched, and the cells stay where global placement put them. The blockage west of the first
# partition goes with them: it keeps the ring logic out of that strip, which global placement
# decides, while the ring trunk's buffers and the partition's antenna diodes belong there, and
# with the blockage 847 um high the detailed placer found no row within reach for them (DPL-0036
# in the clock stage).
rename scan_stitch stitch_chains
proc scan_stitch {chains max_length} {
    set db_block [ord::get_db_block]
    foreach region [$db_block getRegions] {
        utl::report "region [$region getName] released after global placement"
        odb::dbRegion_destroy $region
    }
    set first_left [[[lindex [partitions] 0] getBBox] xMin]
    foreach blockage [$db_block getBlockages] {
        if {[[$blockage getBBox] xMax] <= $first_left} {
            utl::report "blockage west of the first partition released after global placement"
            odb::dbBlockage_destroy $blockage
        }
    }
    return [stitch_chains $chains $max_length]
}

# the spare registers stay off the scan chains
proc scan_flops {} {
    set masters [dict values $::scan_flop_map]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters && ![string match spare_c* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
