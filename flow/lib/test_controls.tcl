# static test controls: scan_mode and scan_en cross the whole die to every partition and to the
# top's own registers. Case analysis holds them in the sign-off's modes, and repair leaves a net
# under case analysis alone, so each gets a tree of its own here, built to a slew target below
# the limit, in place of chance buffering.

proc control_sink_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] -> x y
    return [list [microns $x] [microns $y]]
}

proc control_port_net {port_name} {
    return [get_nets [[[[ord::get_db_block] findBTerm $port_name] getNet] getName]]
}

proc control_port_xy {port_name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    return [list [microns $x] [microns $y]]
}

# groups of at most the fanout limit, no wider than the span, by halving the longer side
proc control_groups {loads fanout span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && $width + $height <= $span} {
        return [list $loads]
    }
    if {[llength $loads] == 1} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [control_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
        [control_groups [lrange $sorted $half end] $fanout $span]]
}

proc control_centre {group} {
    set x 0.0
    set y 0.0
    foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# the port's loads behind any buffers that synthesis or repair left on the net
proc control_loads {port_name} {
    set loads {}
    set buffers {}
    set queue [list [control_port_net $port_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match sg13g2_buf_* $cell]} {
                lappend buffers [get_full_name [get_cells -of_objects $pin]]
                lappend queue [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $buffers]
}

proc test_control_tree {port_name} {
    lassign [control_loads $port_name] pins buffers
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }

    set loads {}
    foreach pin $pins {
        lappend loads [list $pin {*}[control_sink_xy $pin]]
    }
    set net [get_full_name [control_port_net $port_name]]
    set level 0
    set span $::test_control_span
    while {[llength $loads] > 1} {
        set groups [control_groups $loads $::test_control_fanout $span]
        if {[llength $groups] == [llength $loads]} {
            set span [expr {2 * $span}]
            continue
        }
        set next {}
        set index 0
        foreach group $groups {
            lassign [control_centre $group] x y
            set name ${port_name}_tree_${level}_$index
            set load_pins {}
            foreach load $group {
                lappend load_pins [lindex $load 0]
            }
            set cell [lindex $::test_control_buffers [expr {min($level, [llength $::test_control_buffers] - 1)}]]
            insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -load_pins_on_diff_nets \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            # insert_buffer may number the name it is given, so the buffer is found by its load
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
            lappend next [list [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] $x $y]
            incr index
        }
        utl::report "$port_name: level $level, [llength $loads] loads in $index groups within [format %.0f $span] um"
        set loads $next
        incr level
        # each level above the leaves spans twice as far, up to four times the leaves' span
        set span [expr {$::test_control_span * min(4, 1 << $level)}]
    }

    # a run of repeaters from the port to the root, so that no stage drives a long wire
    lassign [lindex $loads 0] root_pin root_x root_y
    lassign [control_port_xy $port_name] port_x port_y
    set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set count [expr {int(ceil($length / $::test_control_repeater_spacing))}]
    set cell [lindex $::test_control_buffers end]
    for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
        set x [expr {$port_x + ($root_x - $port_x) * $step / double($count)}]
        set y [expr {$port_y + ($root_y - $port_y) * $step / double($count)}]
        set name ${port_name}_run_$step
        insert_buffer -buffer_cell $cell -net $net -load_pins [list $root_pin] -load_pins_on_diff_nets \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == output"]
        set root_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    utl::report [format "%s: %d repeaters over %.0f um from the port to the root" $port_name $count $length]
}

# worst slew on a control's nets, with its case analysis lifted for the measure
proc control_worst_slew {port_name} {
    set worst 0.0
    set where ""
    set queue [list [control_port_net $port_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return [list $worst $where]
}

proc report_test_controls {stage} {
    set handle [open [report_file ${stage}_test_controls.txt] w]
    foreach port_name $::test_control_ports {
        lassign [control_loads $port_name] pins buffers
        lassign [control_worst_slew $port_name] worst where
        set verdict [expr {$worst <= $::test_control_slew ? "PASS" : "FAIL"}]
        puts $handle [format "%s: %d loads, %d buffers, worst slew %.3f ns at %s, target %.2f ns: %s" \
            $port_name [llength $pins] [llength $buffers] $worst $where $::test_control_slew $verdict]
    }
    close $handle
}
