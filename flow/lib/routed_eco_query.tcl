set margin $::env(ROUTED_ECO_MARGIN)
set edits_path $::env(ROUTED_ECO_EDITS)
set report_path $::env(ROUTED_ECO_REPORT)
set lines {}
set edits {}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc line {args} {
    lappend ::lines [join $args]
}

# the kit names each cell's drive strength in its last field
proc drive {cell} {
    if {![regexp {_(\d+)$} $cell -> strength]} {
        return 0
    }
    return $strength
}

proc larger_sizes {inst} {
    set cell [get_property $inst ref_name]
    set stem [regsub {_\d+$} $cell {}]
    set found {}
    foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$cell] 0]] {
        set name [get_name $equivalent]
        if {[regsub {_\d+$} $name {}] ne $stem || $name in [concat $::tech_dont_use $::tech_hold_buffers]} continue
        if {[drive $name] > [drive $cell]} {
            lappend found $name
        }
    }
    return [lsort -command {apply {{a b} {expr {[drive $a] - [drive $b]}}}} $found]
}

proc input_driver {inst} {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        error "[get_full_name $inst]: [llength $drivers] drivers on its input net [get_full_name $net]"
    }
    return [lindex $drivers 0]
}

proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "unparsed slack figure $value"
    }
    return $value
}

# {slack endpoint} of each endpoint within the margin, worst first
proc within_margin {} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::margin -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [slack_value [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]]
    }
    return $found
}

proc worst_slack {side} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        error "no $side path timed"
    }
    return [slack_value [get_property $path_end slack]]
}

# {name strength position} of the top's buffers on a path; a path object does not outlive an edit
proc path_buffers {path_end} {
    set found {}
    set position 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        incr position
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        if {[owner $inst] ne "top" || ![[lindex [get_lib_cells */[get_property $inst ref_name]] 0] is_buffer]} continue
        lappend found [list [get_full_name $inst] [drive [get_property $inst ref_name]] $position]
    }
    return $found
}

# each size is judged by the slack at the driver of the buffer's input, the worst of every path
# that the buffer's delay or its input load can change; a larger size must gain 1 ps
proc size_buffer {name endpoint slack} {
    set inst [get_cells $name]
    set present [get_property $inst ref_name]
    set driver [input_driver $inst]
    set best $present
    set best_slack [slack_value [get_property $driver slack_max]]
    set start_slack $best_slack
    set tried {}
    foreach size [larger_sizes $inst] {
        replace_cell $inst $size
        set size_slack [slack_value [get_property $driver slack_max]]
        lappend tried "[regsub {^sg13g2_} $size {}] [fmt $size_slack]"
        if {$size_slack > $best_slack + 0.001} {
            set best $size
            set best_slack $size_slack
        }
    }
    replace_cell $inst $best
    line [format "  %-36s %7s  %-22s %-28s %s" $endpoint [fmt $slack] $name "$present -> $best" \
        "[fmt $start_slack] -> [fmt $best_slack] ([join $tried {, }])"]
    if {$best ne $present} {
        lappend ::edits [list $name $present $best]
    }
}

set failed [catch {
    source tests/timing/flat_design.tcl
    if {[llength $failures]} {
        error "flat timing loaded with [llength $failures] failures"
    }
    sta::make_equiv_cells [[lindex [get_lib_cells */$tech_min_buffer] 0] liberty_library]

    line "Flat timing of $top_netlist ($top_spef) with [llength $copies] copies of $part_netlist ($part_spef),"
    line "$mode mode, $corner corner, setup margin [fmt $margin] ns"
    set before [within_margin]
    set setup_before [worst_slack max]
    line ""
    line "Before: worst setup slack [fmt $setup_before] ns, [llength $before] endpoints within the margin"
    foreach row $before {
        line [format "  %7s %s" [fmt [lindex $row 0]] [lindex $row 1]]
    }

    # the worst path within the margin first: its buffers a strength at a time, weakest first, each
    # from the endpoint back, since a buffer's best size depends on the input load of the next
    line ""
    line "Buffers sized (slack in ns at the driver of each buffer's input, before -> after)"
    set handled {}
    while 1 {
        set path_end [lindex [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} break
        set slack [slack_value [get_property $path_end slack]]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set candidates {}
        foreach row [path_buffers $path_end] {
            set name [lindex $row 0]
            if {$name ni $handled && [llength [larger_sizes [get_cells $name]]]} {
                lappend candidates $row
            }
        }
        if {![llength $candidates]} {
            fail "$endpoint at [fmt $slack] ns: no buffer on its worst path is left to size"
            break
        }
        set candidates [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $candidates]]
        set weakest [lindex $candidates 0 1]
        foreach row [lsearch -all -inline -integer -index 1 $candidates $weakest] {
            lappend handled [lindex $row 0]
            size_buffer [lindex $row 0] $endpoint $slack
        }
    }
    if {![llength $handled]} {
        line "  none"
    }

    set after [within_margin]
    set setup_after [worst_slack max]
    set hold_after [worst_slack min]
    line ""
    line "After, on the input's routes: worst setup slack [fmt $setup_after] ns, [llength $after] endpoints within the margin,"
    line "worst hold slack [fmt $hold_after] ns"
    foreach row $after {
        line [format "  %7s %s" [fmt [lindex $row 0]] [lindex $row 1]]
    }
} message]

if {$failed} {
    fail "stopped: $message"
}
file mkdir [file dirname $report_path]
if {[llength $failures]} {
    line ""
    line "Failures"
    foreach text $failures {
        line "  $text"
    }
}
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle

# the stage reads the edits from here, and only from a query that ended cleanly
if {![llength $failures]} {
    set handle [open $edits_path w]
    puts $handle "before [fmt $setup_before] [llength $before]"
    foreach edit $edits {
        puts $handle "size [join $edit]"
    }
    puts $handle "after [fmt $setup_after] [llength $after]"
    puts $handle "end [llength $edits]"
    close $handle
}
if {[llength $failures]} {
    puts "routed ECO query: FAIL ([llength $failures] failures), see $report_path"
} else {
    puts "routed ECO query: [llength $edits] buffers sized, setup slack [fmt $setup_before] -> [fmt $setup_after] ns"
}
exit [expr {[llength $failures] ? 1 : 0}]
