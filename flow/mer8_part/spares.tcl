# a cluster's two registers take one clock each, straight from the clock port, so that the tree
# takes them as its own sinks and a metal-only change finds a register of either domain in every
# cluster
set spare_register_clocks {clk_core clk_ring}

# clusters on a grid of six columns and seven rows over the core. A place on a memory, within
# 10 um of one or on a keep-out moves to the nearest free spot, which puts the north row's outer
# places in the pin channels under the waveform memories.
set spare_grid {6 7}
set spare_halo 10.0

# the project's check holds every register within this distance of a cluster's nearest cell
set spare_max_distance 220.0

proc spare_cell {name master x y orientation} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name of $master"
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# x spans of the rows, by the row's bottom edge
proc row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $spans
}

proc row_orientation {spans x1 x2 y} {
    if {![dict exists $spans $y]} {
        return ""
    }
    foreach span [dict get $spans $y] {
        lassign $span left right orientation
        if {$x1 >= $left && $x2 <= $right} {
            return $orientation
        }
    }
    return ""
}

proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other left bottom right top
        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
            return 1
        }
    }
    return 0
}

proc place_spare_clusters {} {
    set db_block [ord::get_db_block]
    set core [$db_block getCoreArea]
    set dbu [$db_block getDbUnitsPerMicron]
    set site [expr {round($::tech_site_width * $dbu)}]
    set row_height [expr {round($::tech_row_height * $dbu)}]

    # the cluster's cells in two rows of about equal width
    set cells {}
    set low_pins 0
    set high_pins 0
    foreach {kind master count} $::spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells $kind$copy $master
            foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] in $::spare_clock_pins} continue
                if {[$mterm getName] in $::spare_high_pins} {
                    incr high_pins
                } else {
                    incr low_pins
                }
            }
        }
    }
    for {set low_ties 0} {$low_ties * $::spare_tie_fanout < $low_pins} {incr low_ties} {
        lappend cells tielow$low_ties [lindex $::tech_tie_low 0]
    }
    for {set high_ties 0} {$high_ties * $::spare_tie_fanout < $high_pins} {incr high_ties} {
        lappend cells tiehigh$high_ties [lindex $::tech_tie_high 0]
    }
    set total 0
    foreach {kind master} $cells {
        incr total [[[ord::get_db] findMaster $master] getWidth]
    }
    set width 0
    set rows {{} {}}
    set row 0
    foreach {kind master} $cells {
        if {$row == 0 && $width >= $total / 2} {
            set row 1
            set width 0
        }
        lset rows $row [concat [lindex $rows $row] [list $kind $master]]
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set footprint_width 0
    foreach row_cells $rows {
        set row_width 0
        foreach {kind master} $row_cells {
            incr row_width [[[ord::get_db] findMaster $master] getWidth]
        }
        set footprint_width [expr {max($footprint_width, $row_width)}]
    }
    set footprint_height [expr {2 * $row_height}]

    # memories with their halo and the keep-outs are closed to clusters
    set keepouts {}
    foreach blockage [$db_block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round($::spare_halo * $dbu)}]
    set blocked $keepouts
    foreach inst [memories] {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    # offsets from a grid place, nearest first, to find the free spot
    set reach [expr {300 * $dbu}]
    set offsets {}
    for {set dx [expr {-$reach / $site / 10 * $site * 10}]} {$dx <= $reach} {incr dx [expr {10 * $site}]} {
        for {set dy [expr {-$reach / $row_height * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
            if {abs($dx) + abs($dy) <= $reach} {
                lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
            }
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set spans [row_spans]
    set core_left [$core xMin]
    set core_bottom [$core yMin]
    lassign $::spare_grid columns grid_rows
    set clusters {}
    set moved 0
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_left + [$core dx] * (2 * $column + 1) / (2 * $columns) - $footprint_width / 2}]
            set y [expr {$core_bottom + [$core dy] * (2 * $grid_row + 1) / (2 * $grid_rows) - $row_height}]
            set x [expr {$core_left + ($x - $core_left) / $site * $site}]
            set y [expr {$core_bottom + ($y - $core_bottom) / $row_height * $row_height}]
            set found ""
            foreach offset $offsets {
                lassign $offset distance dx dy
                set left [expr {$x + $dx}]
                set bottom [expr {$y + $dy}]
                set box [list $left $bottom [expr {$left + $footprint_width}] [expr {$bottom + $footprint_height}]]
                if {[overlaps $box $blocked]} continue
                set orientations [list [row_orientation $spans $left [lindex $box 2] $bottom] \
                    [row_orientation $spans $left [lindex $box 2] [expr {$bottom + $row_height}]]]
                if {"" in $orientations} continue
                set found [list $box $orientations $distance]
                break
            }
            if {$found eq ""} {
                error "spares: no free spot within 300 um of grid place $column, $grid_row"
            }
            lassign $found box orientations distance
            if {$distance > 0} {
                incr moved
            }
            lappend blocked $box
            lappend clusters [list $box $orientations]
        }
    }

    # the cells of each cluster, every input but the registers' clocks tied, the clocks on their
    # ports' nets
    set index 0
    foreach cluster $clusters {
        lassign $cluster box orientations
        lassign $box left bottom
        set prefix [format spare_c%02d $index]
        set low {}
        set high {}
        set registers 0
        for {set row 0} {$row < 2} {incr row} {
            set x $left
            set y [expr {$bottom + $row * $row_height}]
            foreach {kind master} [lindex $rows $row] {
                set inst [spare_cell ${prefix}_$kind $master $x $y [lindex $orientations $row]]
                incr x [[$inst getMaster] getWidth]
                if {[string match tie* $kind]} {
                    lappend ties([string range $kind 3 end-1]) $inst
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$pin in $::spare_clock_pins} {
                        $iterm connect [port_net [lindex $::spare_register_clocks $registers]]
                        incr registers
                    } elseif {$pin in $::spare_high_pins} {
                        lappend high $iterm
                    } else {
                        lappend low $iterm
                    }
                }
            }
        }
        foreach {level pins} [list low $low high $high] {
            set count 0
            foreach tie $ties($level) {
                set net [odb::dbNet_create $db_block [$tie getName]_net]
                [$tie findITerm [lindex [dict get [list low $::tech_tie_low high $::tech_tie_high] $level] 1]] connect $net
                foreach iterm [lrange $pins $count [expr {$count + $::spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                incr count $::spare_tie_fanout
            }
        }
        array unset ties
        incr index
    }

    # supplies first, since global_connect passes over a don't-touch cell. The registers stay
    # free for the tree, which moves their clock pins to its leaves.
    global_connect
    foreach inst [$db_block getInsts] {
        if {[string match spare_c* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$db_block getNets] {
        if {[string match spare_c* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    # every row site within reach of a cluster
    set centres [lmap cluster $clusters {
        lassign [lindex $cluster 0] x1 y1 x2 y2
        list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    }]
    set farthest 0
    set farthest_site {}
    set step [expr {20 * $site}]
    dict for {y row_list} $spans {
        foreach span $row_list {
            lassign $span left right
            for {set x $left} {$x < $right} {incr x $step} {
                if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepouts]} continue
                set nearest ""
                foreach centre $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($y + $row_height / 2 - [lindex $centre 1])}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest > $farthest} {
                    set farthest $nearest
                    set farthest_site [list $x $y]
                }
            }
        }
    }

    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [master_area $master]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_c* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set handle [open [report_file spares.txt] w]
    puts $handle "clusters: [llength $clusters], $moved moved off their grid places"
    puts $handle "mix: [join [lmap {kind master count} $::spare_mix {string cat "$count $master"}] {, }]"
    puts $handle "ties: $low_ties low and $high_ties high a cluster, for $low_pins and $high_pins pins"
    puts $handle [format "footprint: %.2f x %.2f um, cells in two rows" [microns $footprint_width] [microns $footprint_height]]
    puts $handle [format "spare cell area: %.1f um2 of %.1f um2 (%.2f%%)" $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]
    puts $handle "register clocks: [join $::spare_register_clocks {, }]"
    puts $handle [format "farthest row site from a cluster's centre: %.1f um at %.2f, %.2f (limit %.1f um)" \
        [microns $farthest] [microns [lindex $farthest_site 0]] [microns [lindex $farthest_site 1]] $::spare_max_distance]
    set index 0
    foreach cluster $clusters {
        lassign [lindex $cluster 0] x1 y1 x2 y2
        puts $handle [format "cluster %02d: x %.2f to %.2f, y %.2f to %.2f" $index [microns $x1] [microns $x2] [microns $y1] [microns $y2]]
        incr index
    }
    close $handle
    utl::report [format "spares: %d clusters, %.2f%% of the cell area, farthest row site %.1f um from a cluster" \
        [llength $clusters] [expr {100 * $spare_area / $cell_area}] [microns $farthest]]
    if {[microns $farthest] > $::spare_max_distance} {
        error [format "spares: row site at %.2f, %.2f lies %.1f um from the nearest cluster, over %.1f um" \
            [microns [lindex $farthest_site 0]] [microns [lindex $farthest_site 1]] [microns $farthest] $::spare_max_distance]
    }
}
