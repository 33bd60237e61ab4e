proc memories {} {
    return [instances_of $::block_memories]
}

# channel number and role (waveform or walk) of a memory, from its place in the hierarchy
proc memory_role {inst} {
    if {![regexp {u_channel(\d+)/u_(capture|edge)/} [$inst getName] -> channel unit]} {
        error "memory [$inst getName] belongs to no channel"
    }
    return [list $channel [expr {$unit eq "capture" ? "waveform" : "walk"}]]
}

# outline: the core holds the cells and memories at the starting utilization, and its width makes
# four partitions, their channels and the top's strip a die three times as wide as high
proc block_outline {} {
    set cell_area 0.0
    set memory_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set memory_area [expr {$memory_area + [master_area $master]}]
        } else {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set core_area [expr {($cell_area + $memory_area) / $::floorplan_utilization}]

    lassign $::floorplan_core_margin margin_x margin_y
    set ratio $::floorplan_die_ratio
    set count $::floorplan_partitions
    set linear [expr {2 * $count * $margin_x + ($count - 1) * $::floorplan_channel \
        - $ratio * (2 * $margin_y + $::floorplan_top_strip)}]
    set width [expr {(-$linear + sqrt($linear * $linear + 4 * $count * $ratio * $core_area)) / (2 * $count)}]

    # the memories that stand flush with the north edge, one at each corner, leave the north gap
    # between them for clk_core and the top's pins
    set north_width 0.0
    foreach inst [memories] {
        if {[memory_row $inst] == 0} {
            set north_width [expr {$north_width + [microns [[$inst getMaster] getWidth]]}]
        }
    }
    set width [expr {max($width, $north_width + $::floorplan_min_north_gap)}]
    set width [snap_up $width [expr {2 * $::tech_site_width}]]
    set height [snap_up [expr {$core_area / $width}] $::tech_row_height]

    set die_width [expr {$width + 2 * $margin_x}]
    set die_height [expr {$height + 2 * $margin_y}]
    utl::report [format "outline: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $memory_area $width $height $die_width $die_height]
    initialize_floorplan -site $::tech_site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
    make_block_tracks
}

# side and row of a memory: with one channel its waveform memory takes the west corner and its walk
# memory the east one; with two, each channel has a side, waveform memory above walk memory
proc memory_column {inst} {
    lassign [memory_role $inst] channel role
    if {[channel_count] == 1} {
        return [expr {$role eq "waveform" ? "west" : "east"}]
    }
    return [expr {$channel == 0 ? "west" : "east"}]
}

proc memory_row {inst} {
    lassign [memory_role $inst] channel role
    if {[channel_count] == 1 || $role eq "waveform"} {
        return 0
    }
    return 1
}

# memories: flush with the north edge against the side edges, pins facing south, a second row
# below the first with a pin channel between them, the east side mirrored
proc block_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set left [microns [$core xMin]]
    set right [microns [$core xMax]]
    set top [microns [$core yMax]]

    set row_bottom {}
    foreach inst [lsort -command compare_row [memories]] {
        set side [memory_column $inst]
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {[memory_row $inst] == 0} {
            set y [expr {$top - $height}]
        } else {
            set y [snap_down [expr {[dict get $row_bottom $side] - $::floorplan_memory_channel - $height}] $::tech_row_height]
        }
        dict set row_bottom $side $y
        if {$side eq "west"} {
            set x $left
            set orientation R0
        } else {
            set x [expr {$right - $width}]
            set orientation MY
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }

    # rows end 2 um short of each memory: the Metal1 rails follow the rows, and over a memory they
    # would short to its own Metal1
    cut_rows -halo_width_x 2 -halo_width_y 2
}

proc compare_row {a b} {
    return [expr {[memory_row $a] - [memory_row $b]}]
}

proc channel_count {} {
    return [expr {[llength [get_ports {adc_data[*]}]] / 24}]
}

# the stretch of the south edge under a channel that its converter pins take
proc adc_span {channel} {
    set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]
    set share [expr {$die_width / [channel_count]}]
    set margin [expr {(1 - $::floorplan_adc_span) / 2 * $share}]
    return [list [expr {$channel * $share + $margin}] [expr {($channel + 1) * $share - $margin}]]
}

# pins: converters on the south edge under their channel, the top's strip on the north edge
# with clk_core at its centre, the ring in on the west and out on the east, below the memories
proc block_pins {} {
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set die_width [microns [$die xMax]]
    set half [expr {$die_width / 2}]

    for {set channel 0} {$channel < [channel_count]} {incr channel} {
        set bits [bus_bits adc_data [expr {24 * $channel}] [expr {24 * $channel + 23}]]
        if {$channel % 2} {
            set bits [lreverse $bits]
        }
        spread_pins $bits south {*}[adc_span $channel]
    }

    set gap_left 0.0
    set gap_right $die_width
    set west_bottom [microns [$die yMax]]
    set east_bottom [microns [$die yMax]]
    foreach inst [memories] {
        set box [$inst getBBox]
        if {[microns [$box xMax]] < $half} {
            set west_bottom [expr {min($west_bottom, [microns [$box yMin]])}]
            if {[memory_row $inst] == 0} {
                set gap_left [microns [$box xMax]]
            }
        } else {
            set east_bottom [expr {min($east_bottom, [microns [$box yMin]])}]
            if {[memory_row $inst] == 0} {
                set gap_right [microns [$box xMin]]
            }
        }
    }

    # clk_core enters at the middle of the north gap, which the memories leave off the die's centre
    set clock_middle [expr {($gap_left + $gap_right) / 2}]
    set clock_x [snap_down $clock_middle [lindex [dict get $::tech_tracks [lindex $::block_pin_layers 0]] 1]]
    place_pin -pin_name clk_core -layer [lindex $::block_pin_layers 0] \
        -location [list $clock_x [microns [$die yMax]]] -pin_size {0.2 0.8} -force_to_die_boundary

    # the other north pins share the free stretches either side of clk_core by their lengths
    set north [concat [port_names shot_*] [port_names rpt_*]]
    set west_length [expr {$clock_middle - 5 - ($gap_left + 10)}]
    set east_length [expr {$gap_right - 10 - ($clock_middle + 5)}]
    set split [expr {int(round([llength $north] * $west_length / ($west_length + $east_length)))}]
    spread_pins [lrange $north 0 [expr {$split - 1}]] north [expr {$gap_left + 10}] [expr {$clock_middle - 5}]
    spread_pins [lrange $north $split end] north [expr {$clock_middle + 5}] [expr {$gap_right - 10}]

    set west [concat {rst_core_n rst_ring_n clk_ring scan_en scan_mode} \
        [port_names scan_in*] [port_names scan_out*] [port_names ring_in_*]]
    set low [microns [[$db_block getCoreArea] yMin]]
    spread_pins $west west $low [expr {$west_bottom - 20}]
    spread_pins [port_names ring_out_*] east $low [expr {$east_bottom - 20}]
}

# rows kept free for hold delay cells: beside the converter input registers, and in the pin
# channel of every memory, released before hold repair
proc block_keepouts {} {
    set ::hold_keepouts {}
    set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
    for {set channel 0} {$channel < [channel_count]} {incr channel} {
        lassign [adc_span $channel] left right
        set rows [expr {int(ceil(2 * 24 * [hold_cell_area] / (($right - $left) * $::tech_row_height)))}]
        keepout adc$channel $left $core_bottom $right [expr {$core_bottom + $rows * $::tech_row_height}]
    }

    foreach inst [memories] {
        lassign [memory_role $inst] channel role
        memory_pin_keepout $inst $role$channel
    }
    save_keepouts
}

# power grid: Metal1 rails under TopMetal1 straps and pins, and Metal5 straps over every memory
# across its Metal4 supply pins. Metal5 runs parallel to the rails, so over the cells it would only
# block the rails' via stacks.
proc block_power_grid {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins $::grid_top_layer
    add_pdn_stripe -grid core -layer $::tech_rail_layer -width $::tech_rail_width -followpins
    add_pdn_stripe -grid core -layer $::grid_top_layer -width $::grid_strap_width -pitch $::grid_strap_pitch \
        -offset [expr {$::grid_strap_pitch / 2}]
    add_pdn_connect -grid core -layers [list $::tech_rail_layer $::grid_top_layer]

    define_pdn_grid -name memories -macro -cells $::block_memories -grid_over_boundary \
        -voltage_domains CORE -halo {2 2 2 2}
    add_pdn_stripe -grid memories -layer Metal5 -width $::grid_metal5_width -pitch $::grid_memory_metal5_pitch \
        -offset $::grid_memory_metal5_offset
    add_pdn_connect -grid memories -layers {Metal4 Metal5}
    add_pdn_connect -grid memories -layers [list Metal5 $::grid_top_layer]

    pdngen
}
