proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ports on tracks: a list of names spread evenly over a span of one edge
proc spread_pins {names edge from to} {
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    lassign $::block_pin_layers vertical_layer horizontal_layer
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {south north}} {
            set position [snap_down $position [lindex [dict get $::tech_tracks $vertical_layer] 1]]
            set y [expr {$edge eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
            place_pin -pin_name $name -layer $vertical_layer -location [list $position $y] \
                -pin_size {0.2 0.8} -force_to_die_boundary
        } else {
            set position [snap_down $position [lindex [dict get $::tech_tracks $horizontal_layer] 3]]
            set x [expr {$edge eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
            place_pin -pin_name $name -layer $horizontal_layer -location [list $x $position] \
                -pin_size {0.8 0.2} -force_to_die_boundary
        }
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc bus_bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc hold_cell_area {} {
    set area 0.0
    foreach cell $::tech_hold_buffers {
        set area [expr {max($area, [master_area [[ord::get_db] findMaster $cell]])}]
    }
    return $area
}

proc driven_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set constant 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in \
                    [list [lindex $::tech_tie_high 0] [lindex $::tech_tie_low 0]]} {
                set constant 1
            }
        }
        if {!$constant} {
            incr count
        }
    }
    return $count
}

proc keepout {name x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
    lappend ::hold_keepouts [list $name $x1 $y1 $x2 $y2]
}

proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}

# keep-out under a memory's pin edge, two hold delay cells deep for each of its driven inputs
proc memory_pin_keepout {inst name} {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set rows [expr {int(ceil(2 * [driven_inputs $inst] * [hold_cell_area] / (($x2 - $x1) * $::tech_row_height)))}]
    keepout $name $x1 [expr {$bottom - $rows * $::tech_row_height}] $x2 $bottom
}

proc save_keepouts {} {
    odb::dbStringProperty_create [ord::get_db_block] hold_keepouts $::hold_keepouts
    foreach keepout $::hold_keepouts {
        utl::report "keep-out [lindex $keepout 0]: [lrange $keepout 1 end]"
    }
}
