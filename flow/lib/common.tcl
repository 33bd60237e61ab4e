set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/tech/sg13g2.tcl
source flow/tech/sg13g2_correlated.tcl
source flow/$block/setup.tcl

source flow/lib/scan.tcl
source flow/lib/geometry.tcl
source flow/$block/floorplan.tcl
source flow/$block/clock.tcl
source flow/$block/eco.tcl
source flow/lib/eco.tcl

proc stage_db {name} {
    return [file join $::build_dir $name.odb]
}

proc report_file {name} {
    file mkdir [file join $::build_dir reports]
    return [file join $::build_dir reports $name]
}

set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# a hardened block's views and final netlist come from the folder that the Makefile names, which
# for the top is release 1.0's partition, and from the block's own build folder otherwise
proc hardened_dir {name} {
    if {[info exists ::env(HARDENED_DIR)]} {
        return $::env(HARDENED_DIR)
    }
    return [file join build $name]
}

proc read_libraries {{corners {slow fast}}} {
    read_lef $::tech_lef
    read_lef $::tech_cell_lef
    foreach macro $::block_memories {
        read_lef [file join $::tech_sram_dir lef $macro.lef]
    }
    foreach hardened $::block_hardened {
        read_lef [file join [hardened_dir $hardened] views $hardened.lef]
    }

    define_corners {*}$corners
    set ::loaded_corners $corners
    foreach corner $corners {
        read_liberty -corner $corner [file join $::tech_liberty_dir sg13g2_stdcell_[dict get $::tech_corners $corner].lib]
        foreach macro $::block_memories {
            read_liberty -corner $corner [file join $::tech_sram_dir lib ${macro}_[dict get $::tech_sram_corners $corner].lib]
        }
        foreach hardened $::block_hardened {
            read_liberty -corner $corner [file join [hardened_dir $hardened] views ${hardened}_$corner.lib]
        }
    }
}

proc load_stage {name {corners {slow fast}}} {
    read_libraries $corners
    read_db [stage_db $name]
    apply_tech_settings
}

proc save_stage {name} {
    write_db [stage_db $name]
}

# don't-use cells, wire estimates and layer ranges
proc apply_tech_settings {} {
    foreach cell [concat $::tech_dont_use $::tech_hold_buffers] {
        set found [get_lib_cells -quiet */$cell]
        if {[llength $found]} {
            set_dont_use $found
        }
    }

    # the estimate is set a corner at a time, which leaves the technology's own resistances alone,
    # with the capacitance 12% higher at the slow corner and lower at the fast one, as sign-off
    # extracts them from the kit's nominal rules. The wire values of placement and of repair's new
    # wires are taken from the plain per-layer values.
    set_layer_estimate placement
    foreach corner $::loaded_corners {
        foreach {via resistance} $::tech_via_rc {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -layers $::block_signal_rc_layers
        set_wire_rc -corner $corner -clock -layers $::block_clock_rc_layers
    }

    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal [join $::block_signal_layers -] -clock [join $::block_clock_layers -]
    }
}

# per-layer capacitance of the estimate, a corner at a time. On global routes the estimator lays
# each pin a wire of its own on the layer above the pin, from the pin to its gcell's centre, besides
# the route from gcell centre to gcell centre, which already reaches the pin's gcell: on r11's
# partition that put 66% more Metal2 under the estimate than was routed, 16% more wire in all. The
# global-route estimate therefore takes each layer's capacitance times the layer's routed length
# over the length that the estimator lays on it (tech_global_route_cap_factor, made by
# make rc-correlate-write); resistance is left alone, since the surplus lies in the pins' own
# stubs and not on the path to other pins. Placement keeps the plain values.
proc set_layer_estimate {parasitics} {
    set factors {}
    if {$parasitics eq "global_routing" && [info exists ::tech_global_route_cap_factor]} {
        set factors $::tech_global_route_cap_factor
    }
    foreach corner $::loaded_corners {
        set scale [dict get $::corner_capacitance_scale $corner]
        foreach {layer resistance capacitance} $::tech_layer_rc {
            set factor [expr {[dict exists $factors $layer] ? [dict get $factors $layer] : 1.0}]
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale * $factor}]
        }
    }
}

# the estimate on global routes, as the global-route stage and the checks take it; the layer values
# stay set for the stage's repairs, which estimate the nets that they change again
proc estimate_global_route_parasitics {} {
    set_layer_estimate global_routing
    estimate_parasitics -global_routing
}

# earlier runs set the estimate on the technology itself, which every saved database then kept:
# the kit's resistances are put back before the final database is written
proc restore_kit_resistance {} {
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $::tech_lef
    foreach layer [[$lef_db getTech] getLayers] {
        set target [[ord::get_db_tech] findLayer [$layer getName]]
        if {$target ne "NULL"} {
            $target setResistance [$layer getResistance]
        }
    }
    odb::dbDatabase_destroy $lef_db
}

proc make_block_tracks {} {
    dict for {layer grid} $::tech_tracks {
        lassign $grid x_offset x_pitch y_offset y_pitch
        if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
            make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
        }
    }
}

# a constraint whose object query matches nothing stops the flow
proc read_constraints {} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::unchecked_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::unchecked_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query matches nothing: COMMAND $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc [file join constraints $::block.func.sdc]} message]
    foreach command $commands {
        rename ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

# every endpoint must be timed
proc check_constrained {stage} {
    set report [report_file ${stage}_check_setup.txt]
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "check_setup is not clean after $stage, see $report"
    }
}

proc report_stage_timing {stage {parasitics placement}} {
    estimate_parasitics -$parasitics
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set handle [open [report_file ${stage}_timing.txt] w]
    puts $handle [format "%s: setup wns %.3f ns, tns %.3f ns, worst hold slack %.3f ns ([join $::loaded_corners { and }] corners)" \
        $stage [expr {min($wns, 0.0)}] $tns $hold]
    puts $handle [format "%s: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" $stage $cells \
        $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $handle
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > [report_file ${stage}_setup_paths.txt]
    report_checks -path_delay max -group_path_count 200 -format end -digits 3 > [report_file ${stage}_setup_endpoints.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.txt]
}

# memories inside the core, on the manufacturing grid, apart from each other and fixed
proc check_macros {} {
    set db_block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$db_block getCoreArea]
    set boxes {}
    set errors {}
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend errors "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $errors]} {
        error "illegal macro placement: [join $errors {; }]"
    }
}

# every supply pin on a net of its kind, and each supply net a connected grid
proc check_supplies {} {
    set errors {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $errors]} {
        error "unconnected supply pins ([llength $errors]): [lrange $errors 0 9]"
    }
    foreach net {VDD VSS} {
        set report [report_file power_grid_$net.txt]
        if {[catch {check_power_grid -net $net -error_file $report} message]} {
            error "supply net $net fails check_power_grid: $message"
        }
    }
}
